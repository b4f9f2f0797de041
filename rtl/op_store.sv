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
  logic [OP_BITS-1:0] access_data;
  logic access_clk;

  // SRAM PINS
  logic sram_enable;
  logic sram_write;
  logic sram_read;
  logic [BANK_ADDR_BITS-1:0] sram_address;
  logic [OP_BITS-1:0] sram_read_data;

  // PORT CHOICE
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
      end
    end
  end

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
  always_ff @(posedge clk) begin
    read_data <= sram_read_data;
  end

  // ASSERTIONS
  one_access_per_slot: assert property (@(posedge clk) disable iff (!rst_n)
    !(fetch_read && port_access));
  grant_one_hot: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(port_grant));
  grant_requested: assert property (@(posedge clk) disable iff (!rst_n) (port_grant & ~port_req) == '0);

  for (genvar port = 0; port < PORTS; port++) begin : g_starving
    starving_served: assert property (@(posedge clk) disable iff (!rst_n)
      !(starving[port] && $past(starving[port], 1) && $past(starving[port], 2)));
  end

endmodule
