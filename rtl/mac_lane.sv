// One multiply-accumulate lane with its accumulators and writeback rounding.
module mac_lane #(
  parameter int THREADS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // OPA
  input  logic opa_mac,
  input  logic [15:0] opa_sample,
  input  logic [15:0] opa_coef,

  // MUL1
  input  logic mul1_mac,

  // MUL2
  input  logic mul2_mac,
  input  logic mul2_writeback,
  input  logic [$clog2(THREADS)-1:0] mul2_thread,
  input  logic [4:0] mul2_shift,
  input  logic mul2_clear,

  // ACC
  input  logic acc_mac,
  input  logic acc_writeback,

  // WB
  output logic [15:0] wb_result
);

  localparam int ACC_BITS = galium_pkg::ACC_BITS;
  localparam int PRODUCT_BITS = 32;

  // Sum of the constants that replace the sign extension of the eight
  // Booth rows: -(2^16 + 2^18 + ... + 2^30) modulo 2^32.
  localparam logic [PRODUCT_BITS-1:0] SIGN_CONSTANT = 32'hAAAB_0000;

  logic mul1_clk;
  logic mul2_clk;
  logic acc_clk;
  logic wb_clk;

  logic [15:0] mul1_sample;
  logic [15:0] mul1_coef;
  logic [16:0] coef_extended;
  logic [7:0] negative;
  logic [8:0][PRODUCT_BITS-1:0] partial;
  logic [PRODUCT_BITS-1:0] negate_row;
  logic [1:0][PRODUCT_BITS-1:0] level1_a;
  logic [1:0][PRODUCT_BITS-1:0] level1_b;
  logic [1:0][PRODUCT_BITS-1:0] level1_c;
  logic [1:0][PRODUCT_BITS-1:0] level2_a;
  logic [1:0][PRODUCT_BITS-1:0] level2_b;
  logic [1:0][PRODUCT_BITS-1:0] level3;
  logic [1:0][PRODUCT_BITS-1:0] level4;

  logic [PRODUCT_BITS-1:0] mul2_sum;
  logic [PRODUCT_BITS-1:0] mul2_carry;

  logic [PRODUCT_BITS-1:0] acc_product;
  logic [THREADS-1:0] acc_select;
  logic [4:0] acc_shift;
  logic acc_clear;
  logic [ACC_BITS-1:0] acc_value;
  logic [ACC_BITS-1:0] acc_sum;
  logic acc_write;

  logic [15:0] shifted;
  logic [31:0] low_bits;
  logic [31:0] sticky_mask;
  logic round_bit;
  logic sticky;
  logic round_up;
  logic [ACC_BITS-17:0] saturate_mask;
  logic overflow;
  logic [15:0] rounded;

  function automatic logic [1:0][PRODUCT_BITS-1:0] compress(
    input logic [PRODUCT_BITS-1:0] a,
    input logic [PRODUCT_BITS-1:0] b,
    input logic [PRODUCT_BITS-1:0] c
  );
    logic [1:0][PRODUCT_BITS-1:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // OPERAND REGISTERS
  clock_gate u_mul1_gate (
    .clk(clk),
    .enable(opa_mac),
    .test_enable(test_enable),
    .gated_clk(mul1_clk)
  );

  always_ff @(posedge mul1_clk) begin
    mul1_sample <= opa_sample;
    mul1_coef <= opa_coef;
  end

  // MUL1 BOOTH PARTIAL PRODUCTS
  // Radix-4 digits of the coefficient select multiples of the sample. Each
  // row carries its sign as an inverted top bit, and the negate bits and
  // the sign constant share the ninth row.
  assign coef_extended = {mul1_coef, 1'b0};

  for (genvar digit = 0; digit < 8; digit++) begin : g_booth
    logic [2:0] triplet;
    logic one;
    logic two;
    logic [16:0] magnitude;
    logic [16:0] row;

    assign triplet = coef_extended[2*digit +: 3];
    assign negative[digit] = triplet[2];
    assign one = triplet[1] ^ triplet[0];
    assign two = (triplet == 3'b011) || (triplet == 3'b100);
    assign magnitude = one ? {mul1_sample[15], mul1_sample} : (two ? {mul1_sample, 1'b0} : 17'd0);
    assign row = magnitude ^ {17{negative[digit]}};
    assign partial[digit] = PRODUCT_BITS'({~row[16], row[15:0]}) << (2 * digit);
  end

  always_comb begin
    negate_row = '0;
    for (int digit = 0; digit < 8; digit++) begin
      negate_row[2*digit] = negative[digit];
    end
  end

  assign partial[8] = SIGN_CONSTANT | negate_row;

  // MUL1 COMPRESSION
  assign level1_a = compress(partial[0], partial[1], partial[2]);
  assign level1_b = compress(partial[3], partial[4], partial[5]);
  assign level1_c = compress(partial[6], partial[7], partial[8]);
  assign level2_a = compress(level1_a[0], level1_a[1], level1_b[0]);
  assign level2_b = compress(level1_b[1], level1_c[0], level1_c[1]);
  assign level3 = compress(level2_a[0], level2_a[1], level2_b[0]);
  assign level4 = compress(level3[0], level3[1], level2_b[1]);

  clock_gate u_mul2_gate (
    .clk(clk),
    .enable(mul1_mac),
    .test_enable(test_enable),
    .gated_clk(mul2_clk)
  );

  always_ff @(posedge mul2_clk) begin
    mul2_sum <= level4[0];
    mul2_carry <= level4[1];
  end

  // MUL2 FINAL ADDER
  // Every lane registers its own ACC control, with the thread one-hot, so
  // the accumulator read and the shift do not fan out across the datapath
  // band in ACC.
  clock_gate u_acc_gate (
    .clk(clk),
    .enable(mul2_mac || mul2_writeback),
    .test_enable(test_enable),
    .gated_clk(acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_product <= mul2_sum + mul2_carry;
    acc_select <= THREADS'(1) << mul2_thread;
    acc_shift <= mul2_shift;
    acc_clear <= mul2_clear;
  end

  // ACC ACCUMULATE
  assign acc_sum = acc_value + {{(ACC_BITS - PRODUCT_BITS){acc_product[PRODUCT_BITS-1]}}, acc_product};
  assign acc_write = acc_mac || (acc_writeback && acc_clear);

  acc_file #(
    .THREADS(THREADS)
  ) u_acc_file (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .select(acc_select),
    .write_enable(acc_write),
    .write_data(acc_mac ? acc_sum : '0),
    .read_data(acc_value)
  );

  // ACC SHIFT AND ROUND
  assign shifted = 16'($signed(acc_value) >>> acc_shift);

  always_comb begin
    for (int position = 0; position < 32; position++) begin
      sticky_mask[position] = (position + 1) < int'(acc_shift);
    end
  end

  assign low_bits = acc_value[31:0];
  assign round_bit = (acc_shift != 5'd0) && low_bits[acc_shift - 5'd1];
  assign sticky = |(low_bits & sticky_mask);
  assign round_up = round_bit && (sticky || shifted[0]);

  // ACC SATURATE
  // Overflow is decided on the accumulator in parallel with the shifter. The
  // increment stays 16 bits wide because rounding can only push 32767 out of
  // range, and 32767 is already the saturated result.
  always_comb begin
    for (int position = 15; position < ACC_BITS - 1; position++) begin
      saturate_mask[position-15] = position >= 15 + int'(acc_shift);
    end
  end

  assign overflow = |((acc_value[ACC_BITS-2:15] ^ {(ACC_BITS - 16){acc_value[ACC_BITS-1]}}) & saturate_mask);

  always_comb begin
    if (overflow) begin
      rounded = acc_value[ACC_BITS-1] ? 16'h8000 : 16'h7FFF;
    end else if (round_up && (shifted != 16'h7FFF)) begin
      rounded = shifted + 16'd1;
    end else begin
      rounded = shifted;
    end
  end

  // WB RESULT
  clock_gate u_wb_gate (
    .clk(clk),
    .enable(acc_writeback),
    .test_enable(test_enable),
    .gated_clk(wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_result <= rounded;
  end

endmodule
