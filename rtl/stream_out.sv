// Output stream port that reads finished output halves from the frame buffer.
module stream_out #(
  parameter int THREADS = 8
) (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         core_reset_async_n,
  input  logic         test_enable,

  // OUTPUT STREAM
  output logic [63:0]  m_axis_tdata,
  output logic [3:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // FRAME TRACKER
  input  logic         half_ready,
  input  logic [3:0]   ready_band,
  input  logic         ready_half,
  output logic         half_sent,
  output logic [3:0]   sent_band,
  output logic         sent_half,

  // FRAME BUFFER READ REQUEST
  output logic         frame_req,
  output logic         frame_write,
  output logic [7:0]   frame_address,
  output logic [63:0]  frame_write_data,
  output logic [63:0]  frame_bit_mask,
  input  logic         frame_grant,
  input  logic [63:0]  frame_read_data
);

  localparam int QUEUE_DEPTH = 2 * THREADS;
  localparam int QUEUE_POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int QUEUE_COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int DEPTH = 4;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // READY HALF QUEUE
  logic [3:0]                    queue_band [QUEUE_DEPTH];
  logic                          queue_half [QUEUE_DEPTH];
  logic [QUEUE_POINTER_BITS-1:0] queue_write_pointer;
  logic [QUEUE_POINTER_BITS-1:0] queue_read_pointer;
  logic [QUEUE_COUNT_BITS-1:0]   queue_count;
  logic                          queue_valid;
  logic                          queue_pop;
  logic                          queue_clk;

  assign queue_valid = queue_count != '0;

  // One gate serves the whole queue, because an entry has too few flops to
  // pay for a gate of its own. The entry select stays at D.
  clock_gate u_queue_gate (
    .clk(clk),
    .enable(half_ready),
    .test_enable(test_enable),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_band[queue_write_pointer] <= ready_band;
    queue_half[queue_write_pointer] <= ready_half;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (half_ready) begin
        if (queue_write_pointer == QUEUE_POINTER_BITS'(QUEUE_DEPTH - 1)) begin
          queue_write_pointer <= '0;
        end else begin
          queue_write_pointer <= queue_write_pointer + 1'b1;
        end
      end
      if (queue_pop) begin
        if (queue_read_pointer == QUEUE_POINTER_BITS'(QUEUE_DEPTH - 1)) begin
          queue_read_pointer <= '0;
        end else begin
          queue_read_pointer <= queue_read_pointer + 1'b1;
        end
      end
      queue_count <= queue_count + QUEUE_COUNT_BITS'(half_ready) - QUEUE_COUNT_BITS'(queue_pop);
    end
  end

  // READ REQUESTS
  // Each request reserves a place in the word FIFO before it is presented,
  // so read data never arrives at a full FIFO.
  logic                  read_active;   // a half is being read
  logic [3:0]            read_band;
  logic                  read_half;
  logic [1:0]            read_word;     // word presented, or next to present
  logic [COUNT_BITS-1:0] reserved;      // words requested and not yet in the output register
  logic                  reserve_room;
  logic                  request_free;
  logic                  word_granted;
  logic                  more_words;
  logic                  request_start;
  logic                  data_pop;

  assign reserve_room = reserved < COUNT_BITS'(DEPTH);
  assign request_free = !frame_req || frame_grant;
  assign word_granted = frame_req && frame_grant;
  assign more_words = read_active && !(word_granted && read_word == 2'd3);
  assign queue_pop = request_free && !more_words && queue_valid;
  assign request_start = request_free && (more_words || queue_valid) && reserve_room;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      read_active <= 1'b0;
      read_word <= 2'd0;
      frame_req <= 1'b0;
    end else if (request_free) begin
      frame_req <= request_start;
      if (more_words) begin
        if (word_granted) begin
          read_word <= read_word + 2'd1;
        end
      end else begin
        read_active <= queue_valid;
        read_word <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      read_band <= queue_band[queue_read_pointer];
      read_half <= queue_half[queue_read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + COUNT_BITS'(request_start) - COUNT_BITS'(data_pop);
    end
  end

  assign frame_address = {read_band, 1'b1, read_half, read_word};
  assign frame_write = 1'b0;
  assign frame_write_data = '0;
  assign frame_bit_mask = '0;

  // READ DATA TIMING
  // Read data is in the bank's capture register three cycles after the grant.
  logic [2:0] return_valid;
  logic [3:0] return_band [3];
  logic       return_half [3];
  logic       return_last [3];
  logic       return_clk;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      return_valid <= 3'd0;
    end else begin
      return_valid <= {return_valid[1:0], word_granted};
    end
  end

  // The tags shift only while a request is presented or a word is in the
  // first two stages, which covers every word that reaches the FIFO. The
  // request stands in for the grant, which comes late.
  clock_gate u_return_gate (
    .clk(clk),
    .enable(frame_req || return_valid[1:0] != 2'd0),
    .test_enable(test_enable),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_band[0] <= read_band;
    return_half[0] <= read_half;
    return_last[0] <= read_word == 2'd3;
    for (int stage = 1; stage < 3; stage++) begin
      return_band[stage] <= return_band[stage - 1];
      return_half[stage] <= return_half[stage - 1];
      return_last[stage] <= return_last[stage - 1];
    end
  end

  // WORD FIFO
  logic [63:0]             entry_data [DEPTH];
  logic [3:0]              entry_band [DEPTH];
  logic                    entry_half [DEPTH];
  logic                    entry_last [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   fifo_count;
  logic                    fifo_write;

  assign fifo_write = return_valid[2];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] fifo_data;
    logic [3:0]  fifo_band;
    logic        fifo_half;
    logic        fifo_last;

    clock_gate u_gate (
      .clk(clk),
      .enable(fifo_write && write_pointer == POINTER_BITS'(entry)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo_data <= frame_read_data;
      fifo_band <= return_band[2];
      fifo_half <= return_half[2];
      fifo_last <= return_last[2];
    end

    assign entry_data[entry] = fifo_data;
    assign entry_band[entry] = fifo_band;
    assign entry_half[entry] = fifo_half;
    assign entry_last[entry] = fifo_last;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (data_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + COUNT_BITS'(fifo_write) - COUNT_BITS'(data_pop);
    end
  end

  // OUTPUT REGISTER
  // m_axis_tready is used unregistered here. It only enables this register
  // and the FIFO pop, since a registered tready would drop or repeat a beat.
  logic output_half;

  assign data_pop = (m_axis_tready || !m_axis_tvalid) && fifo_count != '0;

  always_ff @(posedge clk or negedge core_reset_async_n) begin
    if (!core_reset_async_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (!core_reset_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (m_axis_tready || !m_axis_tvalid) begin
      m_axis_tvalid <= fifo_count != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (data_pop) begin
      m_axis_tdata <= entry_data[read_pointer];
      output_half <= entry_half[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      m_axis_tuser <= 4'd0;
      m_axis_tlast <= 1'b0;
    end else if (data_pop) begin
      m_axis_tuser <= entry_band[read_pointer];
      m_axis_tlast <= entry_last[read_pointer];
    end
  end

  // HALF SENT
  logic last_accepted;

  assign last_accepted = m_axis_tvalid && m_axis_tready && m_axis_tlast;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      half_sent <= 1'b0;
      sent_band <= 4'd0;
      sent_half <= 1'b0;
    end else begin
      half_sent <= last_accepted;
      if (last_accepted) begin
        sent_band <= m_axis_tuser;
        sent_half <= output_half;
      end
    end
  end

  // ASSERTIONS
  // Written without implication operators so that every simulator of the
  // flow can read them.
  m_axis_tvalid_held: assert property (@(posedge clk) disable iff (!core_reset_n || !core_reset_async_n)
    !$past(core_reset_n && m_axis_tvalid && !m_axis_tready) || m_axis_tvalid);
  m_axis_payload_stable: assert property (@(posedge clk) disable iff (!core_reset_n || !core_reset_async_n)
    !$past(core_reset_n && m_axis_tvalid && !m_axis_tready)
      || ($stable(m_axis_tdata) && $stable(m_axis_tuser) && $stable(m_axis_tlast)));
  ready_queue_no_overflow: assert property (@(posedge clk) disable iff (!core_reset_n)
    !half_ready || queue_count < QUEUE_COUNT_BITS'(QUEUE_DEPTH) || queue_pop);
  word_fifo_no_overflow: assert property (@(posedge clk) disable iff (!core_reset_n)
    !fifo_write || fifo_count < COUNT_BITS'(DEPTH) || data_pop);
  frame_request_held: assert property (@(posedge clk) disable iff (!core_reset_n)
    !$past(core_reset_n && frame_req && !frame_grant) || (frame_req && $stable(frame_address)));

endmodule
