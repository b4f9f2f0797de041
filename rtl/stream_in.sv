// Input stream port that parses frames and writes them into the frame buffer.
module stream_in #(
  parameter int THREADS = 8
) (
  input  logic                clk,
  input  logic                core_reset_n,
  input  logic                core_reset_async_n,
  input  logic                test_enable,

  // INPUT STREAM
  input  logic [63:0]         s_axis_tdata,
  input  logic [3:0]          s_axis_tuser,
  input  logic                s_axis_tlast,
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,

  // FRAME TRACKER
  input  logic [THREADS-1:0]  band_open,
  input  logic [THREADS-1:0]  band_slot_free,
  input  logic [THREADS-1:0]  band_write_slot,
  output logic                frame_written,
  output logic [3:0]          frame_band,
  output logic                frame_discarded,

  // FRAME BUFFER WRITE REQUEST
  output logic                frame_req,
  output logic                frame_write,
  output logic [7:0]          frame_address,
  output logic [63:0]         frame_write_data,
  output logic [63:0]         frame_bit_mask,
  input  logic                frame_grant
);

  localparam int DEPTH = 4;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // PIN REGISTERS
  logic [63:0] pin_data;
  logic [3:0]  pin_band;
  logic        pin_last;
  logic        pin_valid;
  logic        pin_ready;  // tready of the cycle the pin registers sampled
  logic        beat_in;

  always_ff @(posedge clk) begin
    pin_data <= s_axis_tdata;
    pin_band <= s_axis_tuser;
    pin_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= s_axis_tvalid;
      pin_ready <= s_axis_tready;
    end
  end

  assign beat_in = pin_valid && pin_ready;

  // SKID FIFO
  logic [63:0]             entry_data [DEPTH];
  logic [3:0]              entry_band [DEPTH];
  logic                    entry_last [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   fifo_count;
  logic                    fifo_pop;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] fifo_data;
    logic [3:0]  fifo_band;
    logic        fifo_last;

    clock_gate u_gate (
      .clk(clk),
      .enable(beat_in && write_pointer == POINTER_BITS'(entry)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo_data <= pin_data;
      fifo_band <= pin_band;
      fifo_last <= pin_last;
    end

    assign entry_data[entry] = fifo_data;
    assign entry_band[entry] = fifo_band;
    assign entry_last[entry] = fifo_last;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (beat_in) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + COUNT_BITS'(beat_in) - COUNT_BITS'(fifo_pop);
    end
  end

  // READY
  // The registered tready leaves two beats in flight when it falls, the one
  // in the pin registers and the one the source may hand over at this edge,
  // so room for both is kept. A pop in this cycle is not counted, which keeps
  // the grant off this path.
  logic [COUNT_BITS:0] fifo_claim;

  assign fifo_claim = fifo_count + (COUNT_BITS + 1)'(beat_in) + (COUNT_BITS + 1)'(s_axis_tready);

  always_ff @(posedge clk or negedge core_reset_async_n) begin
    if (!core_reset_async_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= core_reset_n && (fifo_claim < (COUNT_BITS + 1)'(DEPTH));
    end
  end

  // FRAME PARSING
  logic [63:0] head_data;
  logic [3:0]  head_band;
  logic        head_last;
  logic        head_valid;
  logic [15:0] open_by_band;
  logic [15:0] free_by_band;
  logic [15:0] slot_by_band;
  logic        head_first;
  logic        head_open;
  logic        head_drop;
  logic        head_end;
  logic        head_wait;
  logic        head_write;
  logic [7:0]  head_address;
  logic        end_pending;
  logic        request_free;

  logic [2:0]  beat_index;    // beats of the frame taken so far, 4 once past the fourth
  logic        frame_drop;    // frame discarded since its first beat
  logic [3:0]  current_band;
  logic        current_slot;
  logic        request_end;   // presented word ends a valid frame
  logic [3:0]  request_band;
  logic        written_delayed;

  assign head_data = entry_data[read_pointer];
  assign head_band = entry_band[read_pointer];
  assign head_last = entry_last[read_pointer];
  assign head_valid = fifo_count != '0;

  assign open_by_band = 16'(band_open);
  assign free_by_band = 16'(band_slot_free);
  assign slot_by_band = 16'(band_write_slot);

  assign head_first = beat_index == 3'd0;
  assign head_open = open_by_band[head_band];
  assign head_drop = head_first ? !head_open : (frame_drop || beat_index[2]);
  assign head_end = head_last && beat_index == 3'd3 && !frame_drop;

  // A first beat waits until two cycles after the previous frame_written, so
  // that the tracker's free flag and write slot already count that frame even
  // when they come from a register.
  assign end_pending = (frame_req && request_end) || frame_written || written_delayed;
  assign head_wait = head_first && head_open && (!free_by_band[head_band] || end_pending);

  assign request_free = !frame_req || frame_grant;
  assign fifo_pop = head_valid && !head_wait && (head_drop || request_free);
  assign head_write = head_valid && !head_wait && !head_drop;

  // A frame is discarded when its TLAST beat leaves the head without ending a
  // valid frame, whatever it waited for.
  assign frame_discarded = fifo_pop && head_last && !head_end;

  assign head_address = head_first ? {head_band, 1'b0, slot_by_band[head_band], 2'd0}
                                    : {current_band, 1'b0, current_slot, beat_index[1:0]};

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      beat_index <= 3'd0;
      frame_drop <= 1'b0;
    end else if (fifo_pop) begin
      if (head_first) begin
        frame_drop <= !head_open;
      end
      if (head_last) begin
        beat_index <= 3'd0;
      end else if (!beat_index[2]) begin
        beat_index <= beat_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop && head_first) begin
      current_band <= head_band;
      current_slot <= slot_by_band[head_band];
    end
  end

  // WRITE REQUEST
  logic request_clk;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      frame_req <= 1'b0;
      request_end <= 1'b0;
    end else if (request_free) begin
      frame_req <= head_write;
      request_end <= head_write && head_end;
    end
  end

  clock_gate u_request_gate (
    .clk(clk),
    .enable(request_free && head_write),
    .test_enable(test_enable),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    frame_address <= head_address;
    frame_write_data <= head_data;
    request_band <= head_first ? head_band : current_band;
  end

  assign frame_write = 1'b1;
  assign frame_bit_mask = '1;

  // FRAME WRITTEN
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      frame_written <= 1'b0;
      frame_band <= 4'd0;
      written_delayed <= 1'b0;
    end else begin
      frame_written <= frame_req && frame_grant && request_end;
      written_delayed <= frame_written;
      if (frame_req && frame_grant && request_end) begin
        frame_band <= request_band;
      end
    end
  end

  // ASSERTIONS
  // Written without implication operators so that every simulator of the
  // flow can read them.
  environment_s_axis_tvalid_held: assert property (@(posedge clk) disable iff (!core_reset_n)
    !$past(core_reset_n && s_axis_tvalid && !s_axis_tready) || s_axis_tvalid);
  environment_s_axis_payload_stable: assert property (@(posedge clk) disable iff (!core_reset_n)
    !$past(core_reset_n && s_axis_tvalid && !s_axis_tready)
      || ($stable(s_axis_tdata) && $stable(s_axis_tuser) && $stable(s_axis_tlast)));
  fifo_no_overflow: assert property (@(posedge clk) disable iff (!core_reset_n)
    !beat_in || fifo_count < COUNT_BITS'(DEPTH) || fifo_pop);
  frame_request_held: assert property (@(posedge clk) disable iff (!core_reset_n)
    !$past(core_reset_n && frame_req && !frame_grant)
      || (frame_req && $stable(frame_address) && $stable(frame_write_data)));

  first_beat_waits_for_slot: cover property (@(posedge clk) disable iff (!core_reset_n)
    head_valid && head_first && head_open && !free_by_band[head_band]);

endmodule
