// DEC stage: op decode, per-thread pointers and bank address generation.
module decode
  import galium_pkg::*;
#(
  parameter int THREADS = 8,
  localparam int THREAD_BITS = $clog2(THREADS),
  localparam int REGION_BITS = $clog2(bank_region_words(THREADS))
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // scheduler
  input  logic issue_valid,
  input  logic [THREAD_BITS-1:0] issue_thread,
  input  logic [THREADS-1:0] issue_select,
  input  logic [OP_BITS-1:0] issue_op,
  input  logic [DATA_BANKS-1:0] issue_reads,
  input  logic [THREADS-1:0] wake,
  output logic [THREADS-1:0] window_offset_one,

  // frame tracker
  input  logic [THREADS-1:0] current_input_slot,
  input  logic [THREADS-1:0] current_output_half,

  // bank reads in the DEC slot
  output logic [1:0] coef_read,
  output logic [BANK_ADDR_BITS-1:0] coef_read_address,
  output logic [1:0] state_read,
  output logic [BANK_ADDR_BITS-1:0] state_read_address,
  output logic frame_read,
  output logic [BANK_ADDR_BITS-1:0] frame_read_address,

  // bank writes in the OPA slot
  output logic [1:0] state_write,
  output logic state_write_copy,
  output logic [BANK_ADDR_BITS-1:0] state_write_address,
  output logic frame_write,
  output logic [BANK_ADDR_BITS-1:0] frame_write_address,

  // datapath
  output logic dec_valid,
  output kind_t dec_kind,
  output logic [THREAD_BITS-1:0] dec_thread,
  output logic [1:0] dec_read_reg0,
  output logic [1:0] dec_read_reg1,
  output logic [1:0] dec_read_reg2,
  output logic [1:0] dec_window_offset,
  output logic dec_coef_vector,
  output logic [1:0] dec_coef_element,
  output logic dec_load,
  output logic [1:0] dec_load_reg,
  output logic [2:0] dec_load_bank,
  output logic [4:0] dec_shift,
  output logic dec_clear,
  output logic [1:0] dec_dest_reg
);

  localparam int PAIR_BITS = BANK_ADDR_BITS - REGION_BITS;

  // POINTER FILE
  logic [7:0] coef_pointer [THREADS];  // CP
  logic [3:0] window_pointer [THREADS];  // WP
  logic [REGION_BITS-1:0] state_pointer [THREADS];  // SP
  logic [REGION_BITS-1:0] history_pointer [THREADS];  // HP
  logic [1:0] input_word [THREADS];  // IW
  logic [1:0] output_word [THREADS];  // OW

  // SELECTED THREAD
  logic [7:0] cp;
  logic [3:0] wp;
  logic [REGION_BITS-1:0] sp;
  logic [REGION_BITS-1:0] hp;
  logic [1:0] iw;
  logic [1:0] ow;
  logic input_slot;
  logic output_half;
  logic parity;
  logic [PAIR_BITS-1:0] pair;

  // NEXT POINTERS
  logic [7:0] cp_next;
  logic [3:0] wp_next;
  logic [REGION_BITS-1:0] sp_next;
  logic [REGION_BITS-1:0] hp_next;
  logic [1:0] iw_next;
  logic [1:0] ow_next;

  // OP FIELDS
  logic [3:0] opcode;
  logic mac_load;
  logic [7:0] coef_step;
  logic state_load;
  logic coef_load;
  logic frame_load;
  logic store_frame;
  logic store_state;

  // RD STAGE WRITE
  logic [1:0] rd_state_write;
  logic rd_state_write_copy;
  logic [BANK_ADDR_BITS-1:0] rd_state_write_address;
  logic rd_frame_write;
  logic [BANK_ADDR_BITS-1:0] rd_frame_write_address;

  for (genvar t = 0; t < THREADS; t++) begin : g_offset
    assign window_offset_one[t] = (window_pointer[t][1:0] == 2'd1);
  end

  // POINTER READ
  always_comb begin
    cp = '0;
    wp = '0;
    sp = '0;
    hp = '0;
    iw = '0;
    ow = '0;
    input_slot = 1'b0;
    output_half = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      if (issue_select[t]) begin
        cp = cp | coef_pointer[t];
        wp = wp | window_pointer[t];
        sp = sp | state_pointer[t];
        hp = hp | history_pointer[t];
        iw = iw | input_word[t];
        ow = ow | output_word[t];
        input_slot = input_slot | current_input_slot[t];
        output_half = output_half | current_output_half[t];
      end
    end
  end

  assign parity = issue_thread[0];
  assign pair = PAIR_BITS'(issue_thread >> 1);

  // DECODE
  assign opcode = issue_op[31:28];

  always_comb begin
    mac_load = 1'b0;
    coef_load = 1'b0;
    state_load = 1'b0;
    frame_load = 1'b0;
    store_frame = 1'b0;
    store_state = 1'b0;
    dec_kind = KIND_OTHER;
    dec_load = 1'b0;
    dec_load_reg = issue_op[18:17];
    dec_load_bank = parity ? BANK_STATE1 : BANK_STATE0;

    cp_next = cp;
    wp_next = wp;
    sp_next = sp;
    hp_next = hp;
    iw_next = iw;
    ow_next = ow;

    coef_step = issue_op[21] ? 8'd4 : 8'd1;

    case (opcode)
      OP_MAC: begin
        dec_kind = KIND_MAC;
        coef_load = 1'b1;
        mac_load = issue_op[22] && (wp[1:0] == 2'd1);
        state_load = mac_load;
        dec_load = mac_load;
        dec_load_reg = wp[3:2] + 2'd2;
        wp_next = wp + {3'd0, issue_op[18]};
        if (issue_op[20:19] == 2'd1) begin
          cp_next = cp + coef_step;
        end else if (issue_op[20:19] == 2'd2) begin
          cp_next = cp - coef_step;
        end
      end
      OP_WB: begin
        dec_kind = KIND_WB;
        state_load = issue_op[19];
        dec_load = issue_op[19];
      end
      OP_ST: begin
        dec_kind = KIND_ST;
        state_load = issue_op[19];
        dec_load = issue_op[19];
        store_frame = (issue_op[25:24] == 2'd0);
        store_state = (issue_op[25:24] == 2'd1);
        if (store_frame) begin
          ow_next = ow + 2'd1;
        end
        if (store_state) begin
          hp_next = hp + 1'b1;
        end
      end
      OP_LD: begin
        dec_kind = KIND_LD;
        dec_load_reg = issue_op[27:26];
        dec_load = (issue_op[25:24] != 2'd3);
        state_load = (issue_op[25:24] == 2'd0);
        frame_load = (issue_op[25:24] == 2'd1);
        coef_load = (issue_op[25:24] == 2'd2);
        if (frame_load) begin
          dec_load_bank = BANK_FRAME;
          iw_next = iw + 2'd1;
        end
        if (coef_load) begin
          dec_load_bank = parity ? BANK_COEF1 : BANK_COEF0;
        end
      end
      OP_CPY: begin
        dec_kind = KIND_CPY;
        frame_load = 1'b1;
        store_state = 1'b1;
        iw_next = iw + 2'd1;
        hp_next = hp + 1'b1;
      end
      OP_SETP: begin
        if (issue_op[27]) begin
          cp_next = issue_op[24:17];
        end
        if (issue_op[26]) begin
          wp_next = issue_op[16:13];
        end
        if (issue_op[25]) begin
          sp_next = hp + REGION_BITS'(issue_op[12:7]);
        end
      end
      default: begin
      end
    endcase

    if (state_load) begin
      sp_next = sp_next + 1'b1;
    end
  end

  // DATAPATH CONTROL
  assign dec_valid = issue_valid && (dec_kind != KIND_OTHER);
  assign dec_thread = issue_thread;
  assign dec_read_reg0 = wp[3:2];
  assign dec_read_reg1 = wp[3:2] + 2'd1;
  assign dec_read_reg2 = issue_op[27:26];
  assign dec_window_offset = wp[1:0];
  assign dec_coef_vector = issue_op[21];
  assign dec_coef_element = cp[1:0];
  assign dec_shift = issue_op[25:21];
  assign dec_clear = issue_op[20];
  assign dec_dest_reg = issue_op[27:26];

  // BANK READS
  // The addresses go straight to the SRAM pins in this cycle. The read
  // enables are the banks that SEL booked, registered there, because decoding
  // them from the selected op word put eight gates and the width of the die
  // in front of the SRAM pins.
  assign coef_read[0] = issue_reads[BANK_COEF0];
  assign coef_read[1] = issue_reads[BANK_COEF1];
  assign coef_read_address = {pair, cp[REGION_BITS+1:2]};
  assign state_read[0] = issue_reads[BANK_STATE0];
  assign state_read[1] = issue_reads[BANK_STATE1];
  assign state_read_address = {pair, sp};
  assign frame_read = issue_reads[BANK_FRAME];
  assign frame_read_address = {4'(issue_thread), 1'b0, input_slot, iw};

  // BANK WRITES TO RD AND OPA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_state_write <= '0;
      rd_state_write_copy <= 1'b0;
      rd_state_write_address <= '0;
      rd_frame_write <= 1'b0;
      rd_frame_write_address <= '0;
      state_write <= '0;
      state_write_copy <= 1'b0;
      state_write_address <= '0;
      frame_write <= 1'b0;
      frame_write_address <= '0;
    end else begin
      rd_state_write[0] <= issue_valid && store_state && !parity;
      rd_state_write[1] <= issue_valid && store_state && parity;
      rd_state_write_copy <= (opcode == OP_CPY);
      rd_state_write_address <= {pair, hp};
      rd_frame_write <= issue_valid && store_frame;
      rd_frame_write_address <= {4'(issue_thread), 1'b1, output_half, ow};
      state_write <= rd_state_write;
      state_write_copy <= rd_state_write_copy;
      state_write_address <= rd_state_write_address;
      frame_write <= rd_frame_write;
      frame_write_address <= rd_frame_write_address;
    end
  end

  // POINTER UPDATE
  // The pointer file is clocked only in cycles with an issue, and the word
  // counters also at a wake-up. Each array has one gate for all threads,
  // because synthesis maps an array to flops only when all its elements
  // share one clock. Both gates stay open during the core reset so that the
  // clear is taken.
  logic pointer_clk;
  logic word_clk;

  clock_gate u_pointer_gate (
    .clk(clk),
    .enable(issue_valid || !rst_n),
    .test_enable(test_enable),
    .gated_clk(pointer_clk)
  );

  clock_gate u_word_gate (
    .clk(clk),
    .enable(issue_valid || (wake != '0) || !rst_n),
    .test_enable(test_enable),
    .gated_clk(word_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      for (int t = 0; t < THREADS; t++) begin
        coef_pointer[t] <= '0;
        window_pointer[t] <= '0;
        state_pointer[t] <= '0;
        history_pointer[t] <= '0;
      end
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (issue_valid && issue_select[t]) begin
          coef_pointer[t] <= cp_next;
          window_pointer[t] <= wp_next;
          state_pointer[t] <= sp_next;
          history_pointer[t] <= hp_next;
        end
      end
    end
  end

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      for (int t = 0; t < THREADS; t++) begin
        input_word[t] <= '0;
        output_word[t] <= '0;
      end
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (issue_valid && issue_select[t]) begin
          input_word[t] <= iw_next;
          output_word[t] <= ow_next;
        end
        if (wake[t]) begin
          input_word[t] <= '0;
          output_word[t] <= '0;
        end
      end
    end
  end

  // ASSERTIONS
  select_matches_thread: assert property (@(posedge clk) disable iff (!rst_n)
    !issue_valid || issue_select == (THREADS'(1) << issue_thread));
  no_wake_in_decode: assert property (@(posedge clk) disable iff (!rst_n)
    (wake & issue_select) == '0);
  booked_reads_decoded: assert property (@(posedge clk) disable iff (!rst_n)
    issue_reads == {issue_valid && frame_load, issue_valid && state_load && parity,
                    issue_valid && state_load && !parity, issue_valid && coef_load && parity,
                    issue_valid && coef_load && !parity});

endmodule
