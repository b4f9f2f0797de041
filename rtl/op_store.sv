// Op list: issue fetches, wake fetches and host accesses on one 256x32 SRAM.
module op_store
  import galium_pkg::*;
#(
  parameter int PORTS = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // issue fetch, slot of DEC
  input  logic fetch_read,
  input  logic [BANK_ADDR_BITS-1:0] fetch_address,

  // slot booking
  input  logic slot_taken,  // next slot used by an issue fetch
  output logic reserved,

  // port requesters
  input  logic [PORTS-1:0] port_req,
  input  logic [PORTS-1:0] port_write,
  input  logic [PORTS-1:0][BANK_ADDR_BITS-1:0] port_address,
  input  logic [PORTS-1:0][OP_BITS-1:0] port_write_data,
  output logic [PORTS-1:0] port_grant,

  output logic [OP_BITS-1:0] read_data
);

  // GRANTED PORT ACCESS
  logic port_access;
  logic access_write;
  logic [BANK_ADDR_BITS-1:0] access_address;
  logic [OP_BITS-1:0] access_data;

  // SRAM PINS
  logic sram_enable;
  logic sram_write;
  logic sram_read;
  logic [BANK_ADDR_BITS-1:0] sram_address;
  logic [OP_BITS-1:0] sram_read_data;

  // PORTS
  port_arbiter #(
    .PORTS(PORTS),
    .DATA_BITS(OP_BITS),
    .HELD_CYCLES(2)
  ) u_ports (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .slot_taken(slot_taken),
    .reserved(reserved),
    .port_req(port_req),
    .port_write(port_write),
    .port_address(port_address),
    .port_data(port_write_data),
    .port_grant(port_grant),
    .access(port_access),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data)
  );

  // SRAM PIN MULTIPLEXER
  assign sram_enable = fetch_read || port_access;
  assign sram_write = port_access && access_write;
  assign sram_read = fetch_read || (port_access && !access_write);
  assign sram_address = fetch_read ? fetch_address : access_address;

  sram_256x32 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .read(sram_read),
    .address(sram_address),
    .write_data(access_data),
    .bit_mask('1),
    .read_data(sram_read_data)
  );

  // READ CAPTURE
  // Gated like the bank capture registers, open at the end of every cycle
  // that follows a read, with its D straight from the SRAM pins.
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
    !(fetch_read && port_access));
  read_or_write: assert property (@(posedge clk) disable iff (!rst_n) !(sram_read && sram_write));
  enable_held: assert property (@(posedge clk) disable iff (!rst_n)
    !sram_enable
      || (fetch_read && $past(slot_taken))
      || (port_access && $past((port_grant & port_req) != '0)));

endmodule
