// Register file, operand alignment and MAC lanes from RD to WB.
module datapath #(
  parameter int THREADS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic dec_valid,
  input  galium_pkg::kind_t dec_kind,
  input  logic [$clog2(THREADS)-1:0] dec_thread,
  input  logic [1:0] dec_read_reg0,
  input  logic [1:0] dec_read_reg1,
  input  logic [1:0] dec_read_reg2,
  input  logic [1:0] dec_window_offset,
  input  logic dec_coef_vector,
  input  logic [1:0] dec_coef_element,
  input  logic dec_load,
  input  logic [1:0] dec_load_reg,
  input  logic [2:0] dec_load_bank,
  input  logic [4:0] dec_shift,
  input  logic dec_clear,
  input  logic [1:0] dec_dest_reg,
  input  logic [63:0] coef_data0,
  input  logic [63:0] coef_data1,
  input  logic [63:0] state_data0,
  input  logic [63:0] state_data1,
  input  logic [63:0] frame_data,
  output logic [63:0] store_data,
  output logic write_through
);

  import galium_pkg::*;

  localparam int THREAD_BITS = $clog2(THREADS);

  // DEC
  logic dec_mac;
  logic dec_writeback;
  logic dec_store;
  logic dec_loading;

  // RD
  logic rd_clk;
  logic rd_mac;
  logic rd_writeback;
  logic rd_store;
  logic rd_load;
  logic [THREAD_BITS-1:0] rd_thread;
  logic [1:0] rd_window_offset;
  logic rd_coef_vector;
  logic [1:0] rd_coef_element;
  logic [1:0] rd_load_reg;
  logic [2:0] rd_load_bank;
  logic [4:0] rd_shift;
  logic rd_clear;
  logic [1:0] rd_dest_reg;
  logic [2:0][63:0] read_data;

  // OPA
  logic opa_clk;
  logic window_clk;
  logic store_clk;
  logic opa_mac;
  logic opa_writeback;
  logic opa_load;
  logic [THREAD_BITS-1:0] opa_thread;
  logic [1:0] opa_window_offset;
  logic opa_coef_vector;
  logic [1:0] opa_coef_element;
  logic [1:0] opa_load_reg;
  logic [DATA_BANKS-1:0] opa_load_source;
  logic [4:0] opa_shift;
  logic opa_clear;
  logic [1:0] opa_dest_reg;
  logic [63:0] opa_window_low;
  logic [47:0] opa_window_high;
  logic [6:0][15:0] window_samples;
  logic [63:0] coef_word;
  logic [3:0][15:0] opa_sample;
  logic [3:0][15:0] opa_coef;
  logic [63:0] load_data;

  // MUL1
  logic mul1_clk;
  logic mul1_mac;
  logic mul1_writeback;
  logic [THREAD_BITS-1:0] mul1_thread;
  logic [4:0] mul1_shift;
  logic mul1_clear;
  logic [1:0] mul1_dest_reg;

  // MUL2
  logic mul2_clk;
  logic mul2_mac;
  logic mul2_writeback;
  logic [THREAD_BITS-1:0] mul2_thread;
  logic [4:0] mul2_shift;
  logic mul2_clear;
  logic [1:0] mul2_dest_reg;

  // ACC
  logic acc_clk;
  logic acc_mac;
  logic acc_writeback;
  logic [THREAD_BITS-1:0] acc_thread;
  logic [1:0] acc_dest_reg;

  // WB
  logic wb_clk;
  logic wb_writeback;
  logic [THREAD_BITS-1:0] wb_thread;
  logic [1:0] wb_dest_reg;
  logic [3:0][15:0] wb_result;

  // DEC DECODE
  assign dec_mac = dec_valid && (dec_kind == KIND_MAC);
  assign dec_writeback = dec_valid && (dec_kind == KIND_WB);
  assign dec_store = dec_valid && (dec_kind == KIND_ST);
  assign dec_loading = dec_valid && dec_load;

  // RD STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_mac <= 1'b0;
      rd_writeback <= 1'b0;
      rd_store <= 1'b0;
      rd_load <= 1'b0;
    end else begin
      rd_mac <= dec_mac;
      rd_writeback <= dec_writeback;
      rd_store <= dec_store;
      rd_load <= dec_loading;
    end
  end

  clock_gate u_rd_gate (
    .clk(clk),
    .enable(dec_mac || dec_writeback || dec_loading),
    .test_enable(test_enable),
    .gated_clk(rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_thread <= dec_thread;
    rd_window_offset <= dec_window_offset;
    rd_coef_vector <= dec_coef_vector;
    rd_coef_element <= dec_coef_element;
    rd_load_reg <= dec_load_reg;
    rd_load_bank <= dec_load_bank;
    rd_shift <= dec_shift;
    rd_clear <= dec_clear;
    rd_dest_reg <= dec_dest_reg;
  end

  // REGISTER FILE
  regfile #(
    .THREADS(THREADS)
  ) u_regfile (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .read_enable({dec_store, dec_mac, dec_mac}),
    .read_thread(dec_thread),
    .read_reg({dec_read_reg2, dec_read_reg1, dec_read_reg0}),
    .read_data(read_data),
    .read_bypass(write_through),
    .write_enable({opa_load, wb_writeback}),
    .write_thread({opa_thread, wb_thread}),
    .write_reg({opa_load_reg, wb_dest_reg}),
    .write_data({load_data, wb_result})
  );

  // OPA STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opa_mac <= 1'b0;
      opa_writeback <= 1'b0;
      opa_load <= 1'b0;
    end else begin
      opa_mac <= rd_mac;
      opa_writeback <= rd_writeback;
      opa_load <= rd_load;
    end
  end

  clock_gate u_opa_gate (
    .clk(clk),
    .enable(rd_mac || rd_writeback || rd_load),
    .test_enable(test_enable),
    .gated_clk(opa_clk)
  );

  always_ff @(posedge opa_clk) begin
    opa_thread <= rd_thread;
    opa_window_offset <= rd_window_offset;
    opa_coef_vector <= rd_coef_vector;
    opa_coef_element <= rd_coef_element;
    opa_load_reg <= rd_load_reg;
    opa_shift <= rd_shift;
    opa_clear <= rd_clear;
    opa_dest_reg <= rd_dest_reg;
    for (int bank = 0; bank < DATA_BANKS; bank++) begin
      opa_load_source[bank] <= rd_load && (rd_load_bank == 3'(bank));
    end
  end

  // Sample 7 of the window is never used, since the offset is at most 3.
  clock_gate u_window_gate (
    .clk(clk),
    .enable(rd_mac),
    .test_enable(test_enable),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    opa_window_low <= read_data[0];
    opa_window_high <= read_data[1][47:0];
  end

  clock_gate u_store_gate (
    .clk(clk),
    .enable(rd_store),
    .test_enable(test_enable),
    .gated_clk(store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_data <= read_data[2];
  end

  // OPA WINDOW
  assign window_samples = {opa_window_high, opa_window_low};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      opa_sample[lane] = window_samples[lane + int'(opa_window_offset)];
    end
  end

  // OPA COEFFICIENT
  assign coef_word = opa_thread[0] ? coef_data1 : coef_data0;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (opa_coef_vector) begin
        opa_coef[lane] = coef_word[lane*16 +: 16];
      end else begin
        opa_coef[lane] = coef_word[int'(opa_coef_element)*16 +: 16];
      end
    end
  end

  // OPA LOAD DATA
  assign load_data = ({64{opa_load_source[BANK_COEF0]}} & coef_data0)
                   | ({64{opa_load_source[BANK_COEF1]}} & coef_data1)
                   | ({64{opa_load_source[BANK_STATE0]}} & state_data0)
                   | ({64{opa_load_source[BANK_STATE1]}} & state_data1)
                   | ({64{opa_load_source[BANK_FRAME]}} & frame_data);

  // MUL1 STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul1_mac <= 1'b0;
      mul1_writeback <= 1'b0;
    end else begin
      mul1_mac <= opa_mac;
      mul1_writeback <= opa_writeback;
    end
  end

  clock_gate u_mul1_gate (
    .clk(clk),
    .enable(opa_mac || opa_writeback),
    .test_enable(test_enable),
    .gated_clk(mul1_clk)
  );

  always_ff @(posedge mul1_clk) begin
    mul1_thread <= opa_thread;
    mul1_shift <= opa_shift;
    mul1_clear <= opa_clear;
    mul1_dest_reg <= opa_dest_reg;
  end

  // MUL2 STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul2_mac <= 1'b0;
      mul2_writeback <= 1'b0;
    end else begin
      mul2_mac <= mul1_mac;
      mul2_writeback <= mul1_writeback;
    end
  end

  clock_gate u_mul2_gate (
    .clk(clk),
    .enable(mul1_mac || mul1_writeback),
    .test_enable(test_enable),
    .gated_clk(mul2_clk)
  );

  always_ff @(posedge mul2_clk) begin
    mul2_thread <= mul1_thread;
    mul2_shift <= mul1_shift;
    mul2_clear <= mul1_clear;
    mul2_dest_reg <= mul1_dest_reg;
  end

  // ACC STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_mac <= 1'b0;
      acc_writeback <= 1'b0;
    end else begin
      acc_mac <= mul2_mac;
      acc_writeback <= mul2_writeback;
    end
  end

  clock_gate u_acc_gate (
    .clk(clk),
    .enable(mul2_writeback),
    .test_enable(test_enable),
    .gated_clk(acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_thread <= mul2_thread;
    acc_dest_reg <= mul2_dest_reg;
  end

  // WB STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_writeback <= 1'b0;
    end else begin
      wb_writeback <= acc_writeback;
    end
  end

  clock_gate u_wb_gate (
    .clk(clk),
    .enable(acc_writeback),
    .test_enable(test_enable),
    .gated_clk(wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_thread <= acc_thread;
    wb_dest_reg <= acc_dest_reg;
  end

  // MAC LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane #(
      .THREADS(THREADS)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .opa_mac(opa_mac),
      .opa_sample(opa_sample[lane]),
      .opa_coef(opa_coef[lane]),
      .mul1_mac(mul1_mac),
      .mul2_mac(mul2_mac),
      .mul2_writeback(mul2_writeback),
      .mul2_thread(mul2_thread),
      .mul2_shift(mul2_shift),
      .mul2_clear(mul2_clear),
      .acc_mac(acc_mac),
      .acc_writeback(acc_writeback),
      .wb_result(wb_result[lane])
    );
  end

endmodule
