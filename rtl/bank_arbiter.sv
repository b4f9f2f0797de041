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

  // GRANTED PORT ACCESS
  logic port_access;
  logic access_write;
  logic [BANK_ADDR_BITS-1:0] access_address;
  logic [WORD_BITS-1:0] access_data;
  logic [1:0] access_halves;
  logic [PORTS-1:0][WORD_BITS+1:0] port_fields;  // ports write whole 32-bit halves

  // SRAM PINS
  logic sram_enable;
  logic sram_write;
  logic sram_read;
  logic [BANK_ADDR_BITS-1:0] sram_address;
  logic [WORD_BITS-1:0] sram_write_data;
  logic [WORD_BITS-1:0] sram_bit_mask;
  logic [WORD_BITS-1:0] sram_read_data;

  // PORTS
  for (genvar port = 0; port < PORTS; port++) begin : g_fields
    assign port_fields[port] = {port_bit_mask[port][32], port_bit_mask[port][0], port_write_data[port]};
  end

  port_arbiter #(
    .PORTS(PORTS),
    .DATA_BITS(WORD_BITS + 2),
    .HELD_CYCLES(4)
  ) u_ports (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .slot_taken(slot_taken),
    .reserved(reserved),
    .port_req(port_req),
    .port_write(port_write),
    .port_address(port_address),
    .port_data(port_fields),
    .port_grant(port_grant),
    .access(port_access),
    .access_write(access_write),
    .access_address(access_address),
    .access_data({access_halves, access_data})
  );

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
  // The macro's clock to data leaves no room for logic in front of this
  // register, so its D comes straight from the SRAM pins and the clock gate
  // is its load enable. The gate opens at the end of every cycle that
  // follows a read. The macro holds its output between reads, so the word
  // held here equals what a load in every cycle would give.
  logic read_done;  // SRAM read sampled at the last edge
  logic capture_clk;

  always_ff @(posedge clk) begin
    read_done <= sram_read;
  end

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_done),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= sram_read_data;
  end

  // ASSERTIONS
  one_access_per_slot: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({pipe_read, pipe_write, port_access}));
  read_or_write: assert property (@(posedge clk) disable iff (!rst_n) !(sram_read && sram_write));
  enable_held: assert property (@(posedge clk) disable iff (!rst_n)
    !sram_enable
      || ((pipe_read || pipe_write) && $past(slot_taken))
      || (port_access && $past((port_grant & port_req) != '0)));
  for (genvar port = 0; port < PORTS; port++) begin : g_mask
    mask_by_halves: assert property (@(posedge clk) disable iff (!rst_n)
      !(port_req[port] && port_write[port])
        || port_bit_mask[port] == {{32{port_bit_mask[port][32]}}, {32{port_bit_mask[port][0]}}});
  end

endmodule
