// Per-thread 40-bit accumulators of one lane.
module acc_file #(
  parameter int THREADS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic [THREADS-1:0] select,                   // one-hot thread
  input  logic write_enable,
  input  logic [galium_pkg::ACC_BITS-1:0] write_data,
  output logic [galium_pkg::ACC_BITS-1:0] read_data
);

  localparam int ACC_BITS = galium_pkg::ACC_BITS;

  logic [ACC_BITS-1:0] entry_data [THREADS];

  for (genvar entry = 0; entry < THREADS; entry++) begin : g_entry
    logic entry_clk;
    logic entry_write;
    logic [ACC_BITS-1:0] value;

    assign entry_write = write_enable && select[entry];

    // The clock runs during reset so that the synchronous clear is taken
    clock_gate u_gate (
      .clk(clk),
      .enable(entry_write || !rst_n),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= write_data;
      end
    end

    assign entry_data[entry] = value;
  end

  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < THREADS; entry++) begin
      read_data = read_data | ({ACC_BITS{select[entry]}} & entry_data[entry]);
    end
  end

endmodule
