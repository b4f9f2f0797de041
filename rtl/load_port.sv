// DMA load port that writes 32-bit beats into the coefficient and state banks.
module load_port (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         core_reset_async_n,
  input  logic         test_enable,

  // DMA BEATS
  input  logic [31:0]  ld_data,
  input  logic         ld_valid,
  output logic         ld_ready,

  // DESCRIPTOR
  input  logic         load_start,
  input  logic [1:0]   load_bank,      // 0 coef 0, 1 coef 1, 2 state 0, 3 state 1
  input  logic [7:0]   load_first,
  input  logic [7:0]   load_count,     // words minus one
  output logic         load_busy,
  output logic [8:0]   load_remaining,

  // COEFFICIENT BANK 0 WRITE REQUEST
  output logic         coef0_req,
  output logic         coef0_write,
  output logic [7:0]   coef0_address,
  output logic [63:0]  coef0_write_data,
  output logic [63:0]  coef0_bit_mask,
  input  logic         coef0_grant,

  // COEFFICIENT BANK 1 WRITE REQUEST
  output logic         coef1_req,
  output logic         coef1_write,
  output logic [7:0]   coef1_address,
  output logic [63:0]  coef1_write_data,
  output logic [63:0]  coef1_bit_mask,
  input  logic         coef1_grant,

  // STATE BANK 0 WRITE REQUEST
  output logic         state0_req,
  output logic         state0_write,
  output logic [7:0]   state0_address,
  output logic [63:0]  state0_write_data,
  output logic [63:0]  state0_bit_mask,
  input  logic         state0_grant,

  // STATE BANK 1 WRITE REQUEST
  output logic         state1_req,
  output logic         state1_write,
  output logic [7:0]   state1_address,
  output logic [63:0]  state1_write_data,
  output logic [63:0]  state1_bit_mask,
  input  logic         state1_grant
);

  localparam int DEPTH = 4;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // PIN REGISTERS
  logic [31:0] pin_data;
  logic        pin_valid;
  logic        pin_ready;  // ld_ready of the cycle the pin registers sampled
  logic        beat_in;

  always_ff @(posedge clk) begin
    pin_data <= ld_data;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= ld_valid;
      pin_ready <= ld_ready;
    end
  end

  assign beat_in = pin_valid && pin_ready;

  // BEAT FIFO
  logic [31:0]             entry_data [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   fifo_count;
  logic                    fifo_pop;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [31:0] fifo_data;

    clock_gate u_gate (
      .clk(clk),
      .enable(beat_in && write_pointer == POINTER_BITS'(entry)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo_data <= pin_data;
    end

    assign entry_data[entry] = fifo_data;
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

  // DESCRIPTOR STATE
  logic       start;
  logic [9:0] beats_open;   // beats of the load not yet in the pin registers
  logic [9:0] beats_next;
  logic [1:0] bank;
  logic [7:0] next_word;
  logic       next_high;    // next beat goes to the high half
  logic       request_granted;
  logic       request_high;
  logic [3:0] request_valid;   // one bit per bank
  logic       descriptor_clk;

  assign start = load_start && !load_busy;
  assign beats_next = beats_open - 10'(beat_in);
  assign load_busy = load_remaining != 9'd0;

  // The FIFO and request flags stand in for the pop and the grant, which
  // come late. The fields keep their own enables at D.
  clock_gate u_descriptor_gate (
    .clk(clk),
    .enable(!core_reset_n || load_start || beat_in || fifo_count != '0 || request_valid != 4'd0),
    .test_enable(test_enable),
    .gated_clk(descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    if (!core_reset_n) begin
      load_remaining <= 9'd0;
      beats_open <= 10'd0;
      next_word <= 8'd0;
      next_high <= 1'b0;
    end else if (start) begin
      load_remaining <= 9'(load_count) + 9'd1;
      beats_open <= {load_count, 1'b1} + 10'd1;
      next_word <= load_first;
      next_high <= 1'b0;
    end else begin
      beats_open <= beats_next;
      if (request_granted && request_high) begin
        load_remaining <= load_remaining - 9'd1;
      end
      if (fifo_pop) begin
        next_high <= !next_high;
        if (next_high) begin
          next_word <= next_word + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bank <= load_bank;
    end
  end

  // READY
  // Two beats may be in flight when ld_ready falls, so ready needs room for
  // both in the FIFO and more than one beat of the load still to come.
  logic [COUNT_BITS:0] fifo_claim;

  assign fifo_claim = fifo_count + (COUNT_BITS + 1)'(beat_in) + (COUNT_BITS + 1)'(ld_ready);

  always_ff @(posedge clk or negedge core_reset_async_n) begin
    if (!core_reset_async_n) begin
      ld_ready <= 1'b0;
    end else begin
      ld_ready <= core_reset_n && beats_next > 10'(ld_ready) && fifo_claim < (COUNT_BITS + 1)'(DEPTH);
    end
  end

  // WRITE REQUEST
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        request_free;
  logic [3:0]  bank_grant;
  logic        request_clk;

  assign bank_grant = {state1_grant, state0_grant, coef1_grant, coef0_grant};
  assign request_granted = |(request_valid & bank_grant);
  assign request_free = request_valid == 4'd0 || request_granted;
  assign fifo_pop = fifo_count != '0 && request_free;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      request_valid <= 4'd0;
    end else if (request_free) begin
      request_valid <= fifo_pop ? 4'(1 << bank) : 4'd0;
    end
  end

  clock_gate u_request_gate (
    .clk(clk),
    .enable(fifo_pop),
    .test_enable(test_enable),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= next_word;
    request_data <= entry_data[read_pointer];
    request_high <= next_high;
  end

  // BANK PORTS
  assign coef0_req = request_valid[0];
  assign coef1_req = request_valid[1];
  assign state0_req = request_valid[2];
  assign state1_req = request_valid[3];

  assign coef0_write = 1'b1;
  assign coef1_write = 1'b1;
  assign state0_write = 1'b1;
  assign state1_write = 1'b1;

  assign coef0_address = request_address;
  assign coef1_address = request_address;
  assign state0_address = request_address;
  assign state1_address = request_address;

  assign coef0_write_data = {request_data, request_data};
  assign coef1_write_data = {request_data, request_data};
  assign state0_write_data = {request_data, request_data};
  assign state1_write_data = {request_data, request_data};

  assign coef0_bit_mask = {{32{request_high}}, {32{!request_high}}};
  assign coef1_bit_mask = {{32{request_high}}, {32{!request_high}}};
  assign state0_bit_mask = {{32{request_high}}, {32{!request_high}}};
  assign state1_bit_mask = {{32{request_high}}, {32{!request_high}}};

  // ASSERTIONS
  // Written without implication operators so that every simulator of the
  // flow can read them.
  beat_only_while_busy: assert property (@(posedge clk) disable iff (!core_reset_n)
    !beat_in || (load_busy && beats_open != 10'd0));
  fifo_no_overflow: assert property (@(posedge clk) disable iff (!core_reset_n)
    !beat_in || fifo_count < COUNT_BITS'(DEPTH) || fifo_pop);
  write_request_held: assert property (@(posedge clk) disable iff (!core_reset_n)
    !$past(core_reset_n && request_valid != 4'd0 && !request_granted)
      || ($stable(request_valid) && $stable(request_address) && $stable(request_data) && $stable(request_high)));
  one_bank_requested: assert property (@(posedge clk) disable iff (!core_reset_n)
    $onehot0(request_valid));

endmodule
