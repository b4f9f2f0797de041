// One 64-bit bank: pipeline slots, port requesters in free slots and the read capture register.
module bank_arbiter
  import galium_pkg::*;
#(
  parameter int PORTS = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // pipeline read, slot of DEC
  input  logic pipe_read,
  input  logic [BANK_ADDR_BITS-1:0] pipe_read_address,

  // pipeline write, slot of OPA
  input  logic pipe_write,
  input  logic pipe_write_copy,
  input  logic [BANK_ADDR_BITS-1:0] pipe_write_address,
  input  logic [WORD_BITS-1:0] store_data,
  input  logic [WORD_BITS-1:0] copy_data,

  // slot booking
  input  logic slot_taken,  // next slot used by the pipeline
  output logic reserved,

  // port requesters
  input  logic [PORTS-1:0] port_req,
  input  logic [PORTS-1:0] port_write,
  input  logic [PORTS-1:0][BANK_ADDR_BITS-1:0] port_address,
  input  logic [PORTS-1:0][WORD_BITS-1:0] port_write_data,
  input  logic [PORTS-1:0][WORD_BITS-1:0] port_bit_mask,
  output logic [PORTS-1:0] port_grant,

  output logic [WORD_BITS-1:0] read_data
);

  localparam int WAIT_BITS = $clog2(PORT_WAIT_LIMIT);

  // ARBITRATION STATE
  logic [PORTS-1:0] after_last;
  logic [PORTS-1:0] starving;  // waited the limit, served next
  logic [PORTS-1:0] contenders;
  logic [PORTS-1:0] contenders_after;
  logic [PORTS-1:0] search;
  logic [PORTS-1:0] choice;
  logic [WAIT_BITS-1:0] wait_count [PORTS];

  // REGISTERED GRANT
  logic port_access;
  logic access_write;
  logic [BANK_ADDR_BITS-1:0] access_address;
  logic [WORD_BITS-1:0] access_data;
  logic [1:0] access_halves;
  logic [PORTS-1:0][1:0] port_halves;  // ports write whole 32-bit halves
  logic access_clk;

  // SRAM PINS
  logic sram_enable;
  logic sram_write;
  logic sram_read;
  logic [BANK_ADDR_BITS-1:0] sram_address;
  logic [WORD_BITS-1:0] sram_write_data;
  logic [WORD_BITS-1:0] sram_bit_mask;
  logic [WORD_BITS-1:0] sram_read_data;

  // PORT CHOICE
  // A port that has waited the limit goes first and holds off new pipeline
  // bookings of this bank until it is served.
  assign reserved = |starving;
  assign contenders = reserved ? starving : port_req;
  assign contenders_after = contenders & after_last;
  assign search = (|contenders_after) ? contenders_after : contenders;

  always_comb begin
    logic earlier;
    earlier = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      choice[port] = search[port] && !earlier;
      earlier = earlier || search[port];
    end
  end

  assign port_grant = slot_taken ? '0 : choice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
      starving <= '0;
      for (int port = 0; port < PORTS; port++) begin
        wait_count[port] <= '0;
      end
    end else begin
      if (|port_grant) begin
        for (int port = 0; port < PORTS; port++) begin
          after_last[port] <= |(port_grant & ((PORTS'(1) << port) - PORTS'(1)));
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        if (port_grant[port] || !port_req[port]) begin
          wait_count[port] <= '0;
          starving[port] <= 1'b0;
        end else if (!starving[port]) begin
          wait_count[port] <= wait_count[port] + 1'b1;
          starving[port] <= (wait_count[port] == WAIT_BITS'(PORT_WAIT_LIMIT - 1));
        end
      end
    end
  end

  // GRANTED REQUEST
  // The requester may change its fields after the grant, so they are held
  // here for the slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_access <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
    end else begin
      port_access <= |port_grant;
      for (int port = 0; port < PORTS; port++) begin
        if (port_grant[port]) begin
          access_write <= port_write[port];
          access_address <= port_address[port];
        end
      end
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_halves
    assign port_halves[port] = {port_bit_mask[port][32], port_bit_mask[port][0]};
  end

  clock_gate u_access_gate (
    .clk(clk),
    .enable(|port_grant),
    .test_enable(test_enable),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (port_grant[port]) begin
        access_data <= port_write_data[port];
        access_halves <= port_halves[port];
      end
    end
  end

  // SRAM PIN MULTIPLEXER
  assign sram_enable = pipe_read || pipe_write || port_access;
  assign sram_write = pipe_write || (port_access && access_write);
  assign sram_read = pipe_read || (port_access && !access_write);

  always_comb begin
    if (pipe_read) begin
      sram_address = pipe_read_address;
    end else if (pipe_write) begin
      sram_address = pipe_write_address;
    end else begin
      sram_address = access_address;
    end
  end

  always_comb begin
    if (pipe_write) begin
      sram_write_data = pipe_write_copy ? copy_data : store_data;
      sram_bit_mask = '1;
    end else begin
      sram_write_data = access_data;
      sram_bit_mask = {{32{access_halves[1]}}, {32{access_halves[0]}}};
    end
  end

  sram_256x64 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .read(sram_read),
    .address(sram_address),
    .write_data(sram_write_data),
    .bit_mask(sram_bit_mask),
    .read_data(sram_read_data)
  );

  // READ CAPTURE
  // Loaded every cycle straight from the SRAM pins, because the macro's
  // clock to data leaves no room for logic in front of this register.
  always_ff @(posedge clk) begin
    read_data <= sram_read_data;
  end

  // ASSERTIONS
  one_access_per_slot: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({pipe_read, pipe_write, port_access}));
  grant_one_hot: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(port_grant));
  grant_requested: assert property (@(posedge clk) disable iff (!rst_n) (port_grant & ~port_req) == '0);

  for (genvar port = 0; port < PORTS; port++) begin : g_starving
    starving_served: assert property (@(posedge clk) disable iff (!rst_n)
      !(starving[port] && $past(starving[port], 1) && $past(starving[port], 2)
        && $past(starving[port], 3) && $past(starving[port], 4)));
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_mask
    mask_by_halves: assert property (@(posedge clk) disable iff (!rst_n)
      !(port_req[port] && port_write[port])
        || port_bit_mask[port] == {{32{port_bit_mask[port][32]}}, {32{port_bit_mask[port][0]}}});
  end

endmodule
