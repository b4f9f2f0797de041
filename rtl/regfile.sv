// Vector register file with three read ports and two write ports.
module regfile #(
  parameter int THREADS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // READ PORTS
  input  logic [2:0] read_enable,                     // in DEC
  input  logic [$clog2(THREADS)-1:0] read_thread,
  input  logic [2:0][1:0] read_reg,
  output logic [2:0][63:0] read_data,                 // in RD
  output logic read_bypass,                           // an enabled read in RD meets a write of its row

  // WRITE PORTS
  input  logic [1:0] write_enable,
  input  logic [1:0][$clog2(THREADS)-1:0] write_thread,
  input  logic [1:0][1:0] write_reg,
  input  logic [1:0][63:0] write_data
);

  localparam int ROWS = THREADS * galium_pkg::REGS_PER_THREAD;
  localparam int ROW_BITS = $clog2(THREADS) + 2;
  localparam int SLICES = galium_pkg::LANES;
  localparam int SLICE_BITS = galium_pkg::SAMPLE_BITS;

  logic [63:0] row_data [ROWS];
  logic [1:0][ROW_BITS-1:0] write_row;
  logic [2:0] read_active;
  logic [2:0][1:0] read_hit;
  logic [2:0] read_written;

  // WRITE PORTS
  for (genvar port = 0; port < 2; port++) begin : g_write_row
    assign write_row[port] = {write_thread[port], write_reg[port]};
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [1:0] row_write;
    logic row_clk;
    logic [63:0] value;

    assign row_write[0] = write_enable[0] && (write_row[0] == ROW_BITS'(row));
    assign row_write[1] = write_enable[1] && (write_row[1] == ROW_BITS'(row));

    clock_gate u_gate (
      .clk(clk),
      .enable(row_write[0] || row_write[1]),
      .test_enable(test_enable),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      value <= row_write[0] ? write_data[0] : write_data[1];
    end

    assign row_data[row] = value;
  end

  // READ SELECTS
  // Each lane slice has its own copy of the one-hot select behind its own
  // clock gate, so no select flop drives more than 16 bit slices and
  // synthesis cannot merge the copies.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= '0;
    end else begin
      read_active <= read_enable;
    end
  end

  for (genvar port = 0; port < 3; port++) begin : g_read
    logic [ROW_BITS-1:0] next_row;
    logic [ROW_BITS-1:0] read_row;
    logic [SLICES-1:0] select_clk;

    assign next_row = {read_thread, read_reg[port]};

    // The window never reaches sample 7, so port 1 has no lane 3 slice.
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      if (port != 1 || slice != SLICES - 1) begin : g_built
        logic [ROWS-1:0] select;
        logic [SLICE_BITS-1:0] array_data;
        logic [SLICE_BITS-1:0] slice_data;

        clock_gate u_select_gate (
          .clk(clk),
          .enable(read_enable[port]),
          .test_enable(test_enable),
          .gated_clk(select_clk[slice])
        );

        always_ff @(posedge select_clk[slice]) begin
          select <= ROWS'(1) << next_row;
        end

        // AND-OR selection
        always_comb begin
          array_data = '0;
          for (int row = 0; row < ROWS; row++) begin
            array_data = array_data | ({SLICE_BITS{select[row]}} & row_data[row][slice*SLICE_BITS +: SLICE_BITS]);
          end
        end

        // Write-through
        always_comb begin
          if (read_hit[port][0]) begin
            slice_data = write_data[0][slice*SLICE_BITS +: SLICE_BITS];
          end else if (read_hit[port][1]) begin
            slice_data = write_data[1][slice*SLICE_BITS +: SLICE_BITS];
          end else begin
            slice_data = array_data;
          end
        end

        assign read_data[port][slice*SLICE_BITS +: SLICE_BITS] = slice_data;
      end else begin : g_unused
        assign read_data[port][slice*SLICE_BITS +: SLICE_BITS] = '0;
        assign select_clk[slice] = 1'b0;
      end
    end

    always_ff @(posedge select_clk[0]) begin
      read_row <= next_row;
    end

    assign read_hit[port][0] = write_enable[0] && (write_row[0] == read_row);
    assign read_hit[port][1] = write_enable[1] && (write_row[1] == read_row);
    assign read_written[port] = read_hit[port][0] || read_hit[port][1];
  end

  assign read_bypass = |(read_active & read_written);

  // ASSERTIONS
  write_ports_distinct: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_enable[0] && write_enable[1] && write_thread[0] == write_thread[1]));

  write_through: cover property (@(posedge clk) disable iff (!rst_n) read_bypass);

endmodule
