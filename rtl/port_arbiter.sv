// Port requesters of one SRAM in the slots that the pipeline leaves free.
module port_arbiter
  import galium_pkg::*;
#(
  parameter int PORTS = 2,
  parameter int DATA_BITS = 64,
  parameter int HELD_CYCLES = 2  // 2 or 4: cycles that booked slots can still hold off a starving port
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // slot booking
  input  logic slot_taken,  // next slot used by the pipeline
  output logic reserved,

  // port requesters
  input  logic [PORTS-1:0] port_req,
  input  logic [PORTS-1:0] port_write,
  input  logic [PORTS-1:0][BANK_ADDR_BITS-1:0] port_address,
  input  logic [PORTS-1:0][DATA_BITS-1:0] port_data,
  output logic [PORTS-1:0] port_grant,

  // granted access in the slot after the grant
  output logic access,
  output logic access_write,
  output logic [BANK_ADDR_BITS-1:0] access_address,
  output logic [DATA_BITS-1:0] access_data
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

  // CHOSEN REQUEST
  logic chosen_write;
  logic [BANK_ADDR_BITS-1:0] chosen_address;
  logic [DATA_BITS-1:0] chosen_data;
  logic granted;
  logic access_clk;

  // PORT CHOICE
  // A port that has waited the limit goes first and holds off new pipeline
  // bookings of this memory until it is served.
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
  assign granted = |choice && !slot_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
      starving <= '0;
      for (int port = 0; port < PORTS; port++) begin
        wait_count[port] <= '0;
      end
    end else begin
      if (granted) begin
        for (int port = 0; port < PORTS; port++) begin
          after_last[port] <= |(choice & ((PORTS'(1) << port) - PORTS'(1)));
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
  // here for the slot. They are picked by the port choice, which is known
  // early. The slot booking comes late from SEL and only enables the load,
  // so it drives a few enables and no 64-bit multiplexer.
  always_comb begin
    chosen_write = 1'b0;
    chosen_address = '0;
    chosen_data = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (choice[port]) begin
        chosen_write = port_write[port];
        chosen_address = port_address[port];
        chosen_data = port_data[port];
      end
    end
  end

  // The write flag is loaded in every cycle, not held like the rest. Held, it
  // equals after_last (a two-port memory whose first port only writes) or
  // the mask halves (the frame buffer), and synthesis merges the registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
    end else begin
      access <= granted;
      access_write <= granted && chosen_write;
      if (granted) begin
        access_address <= chosen_address;
      end
    end
  end

  clock_gate u_access_gate (
    .clk(clk),
    .enable(granted),
    .test_enable(test_enable),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_data <= chosen_data;
  end

  // ASSERTIONS
  grant_one_hot: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(port_grant));
  grant_requested: assert property (@(posedge clk) disable iff (!rst_n) (port_grant & ~port_req) == '0);

  for (genvar port = 0; port < PORTS; port++) begin : g_starving
    starving_served: assert property (@(posedge clk) disable iff (!rst_n)
      !(starving[port] && $past(starving[port], 1) && $past(starving[port], 2)
        && (HELD_CYCLES < 3 || ($past(starving[port], 3) && $past(starving[port], 4)))));
    for (genvar cycle = 1; cycle <= PORT_WAIT_LIMIT; cycle++) begin : g_wait
      reserve_after_wait: assert property (@(posedge clk) disable iff (!rst_n)
        !(starving[port] && !$past(starving[port])) || $past(port_req[port] && !port_grant[port], cycle));
    end
  end

endmodule
