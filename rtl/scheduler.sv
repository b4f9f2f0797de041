// Thread scheduler: wake-up, op registers and the SEL stage pick with its bank check.
module scheduler
  import galium_pkg::*;
#(
  parameter int THREADS = 8,
  localparam int THREAD_BITS = $clog2(THREADS),
  localparam int PC_BITS = $clog2(op_region_words(THREADS))
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // frame tracker
  input  logic [THREADS-1:0] frame_pending,
  output logic [THREADS-1:0] wake,
  output logic [THREADS-1:0] eof,

  // decode
  input  logic [THREADS-1:0] window_offset_one,
  output logic issue_valid,
  output logic [THREAD_BITS-1:0] issue_thread,
  output logic [THREADS-1:0] issue_select,
  output logic [OP_BITS-1:0] issue_op,
  output logic [DATA_BANKS-1:0] issue_reads,  // banks read in DEC

  // bank slots
  input  logic [DATA_BANKS-1:0] bank_reserved,
  output logic [DATA_BANKS-1:0] bank_slot_taken,

  // op list
  input  logic op_list_reserved,
  output logic op_list_slot_taken,
  output logic fetch_read,
  output logic [BANK_ADDR_BITS-1:0] fetch_address,
  output logic wake_fetch_request,
  output logic [BANK_ADDR_BITS-1:0] wake_fetch_address,
  input  logic wake_fetch_grant,
  input  logic [OP_BITS-1:0] op_read_data,

  // status and events
  output logic [THREADS-1:0] thread_active,
  output logic issue_event,
  output logic bank_conflict_event,
  output logic thread_wake_event
);

  localparam int HISTORY = ISSUE_SPACING - 2;

  // THREAD STATE
  logic [THREADS-1:0] active;
  logic [THREADS-1:0] op_valid;
  logic [OP_BITS-1:0] op_register [THREADS];
  logic [PC_BITS-1:0] pc [THREADS];
  logic [4:0] repeat_count [THREADS];

  // PRECOMPUTED NEEDS
  logic [DATA_BANKS-1:0] read_banks [THREADS];  // slot c+1
  logic [DATA_BANKS-1:0] write_banks [THREADS];  // slot c+3
  logic [THREADS-1:0] needs_fetch;
  logic [THREADS-1:0] is_eof;
  logic [THREADS-1:0] candidate;
  logic [THREADS-1:0] cooled;

  // SELECTION
  logic [THREADS-1:0] blocked;
  logic [THREADS-1:0] eligible;
  logic [THREADS-1:0] eligible_after;
  logic [THREADS-1:0] search;
  logic [THREADS-1:0] pick;
  logic [THREADS-1:0] after_last;
  logic [THREADS-1:0] issued_history [HISTORY-1];  // after issue_select
  logic [THREADS-1:0] recent;  // issued in this or the last HISTORY cycles
  logic [DATA_BANKS-1:0] booked_next;  // slot c+1 holds a booked write
  logic [DATA_BANKS-1:0] booked_later;  // slot c+2 holds a booked write
  logic [DATA_BANKS-1:0] booked_read;
  logic [DATA_BANKS-1:0] pick_reads;
  logic [DATA_BANKS-1:0] pick_writes;
  logic pick_fetch;

  // OP FETCH TRACKING
  logic wake_request;
  logic [THREAD_BITS-1:0] wake_thread;
  logic wake_slot;
  logic [THREADS-1:0] wake_pick;
  logic [THREADS-1:0] wake_candidates;
  logic slot_fetch;
  logic [THREAD_BITS-1:0] slot_thread;
  logic fetch_out;  // SRAM output stage
  logic [THREAD_BITS-1:0] fetch_out_thread;
  logic fetch_capture;  // capture register stage
  logic [THREAD_BITS-1:0] fetch_capture_thread;

  // NEEDS OF EACH THREAD'S NEXT ISSUE
  for (genvar t = 0; t < THREADS; t++) begin : g_needs
    logic [3:0] opcode;
    logic [4:0] count_minus_one;
    logic last_issue;
    logic read_coef;
    logic read_state;
    logic read_frame;
    logic write_state;
    logic write_frame;

    always_comb begin
      opcode = op_register[t][31:28];
      count_minus_one = 5'd0;
      if (opcode == OP_MAC || opcode == OP_CPY) begin
        count_minus_one = op_register[t][27:23];
      end
      last_issue = (repeat_count[t] == count_minus_one);

      read_coef = 1'b0;
      read_state = 1'b0;
      read_frame = 1'b0;
      write_state = 1'b0;
      write_frame = 1'b0;
      case (opcode)
        OP_MAC: begin
          read_coef = 1'b1;
          read_state = op_register[t][22] && window_offset_one[t];
        end
        OP_WB: begin
          read_state = op_register[t][19];
        end
        OP_ST: begin
          read_state = op_register[t][19];
          write_frame = (op_register[t][25:24] == 2'd0);
          write_state = (op_register[t][25:24] == 2'd1);
        end
        OP_LD: begin
          read_state = (op_register[t][25:24] == 2'd0);
          read_frame = (op_register[t][25:24] == 2'd1);
          read_coef = (op_register[t][25:24] == 2'd2);
        end
        OP_CPY: begin
          read_frame = 1'b1;
          write_state = 1'b1;
        end
        default: begin
        end
      endcase
    end

    // Needs are registered one cycle after the op register, so a thread
    // becomes a candidate only from the cycle after its op arrived.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_banks[t] <= '0;
        write_banks[t] <= '0;
        needs_fetch[t] <= 1'b0;
        is_eof[t] <= 1'b0;
        candidate[t] <= 1'b0;
      end else begin
        read_banks[t] <= '0;
        read_banks[t][(t % 2 == 0) ? BANK_COEF0 : BANK_COEF1] <= read_coef;
        read_banks[t][(t % 2 == 0) ? BANK_STATE0 : BANK_STATE1] <= read_state;
        read_banks[t][BANK_FRAME] <= read_frame;
        write_banks[t] <= '0;
        write_banks[t][(t % 2 == 0) ? BANK_STATE0 : BANK_STATE1] <= write_state;
        write_banks[t][BANK_FRAME] <= write_frame;
        needs_fetch[t] <= last_issue && opcode != OP_EOF;
        is_eof[t] <= (opcode == OP_EOF);
        candidate[t] <= active[t] && op_valid[t];
      end
    end
  end

  // SEL: BANK CHECK
  assign booked_read = booked_next | bank_reserved;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      blocked[t] = (|(read_banks[t] & booked_read))
                 || (|(write_banks[t] & bank_reserved))
                 || (needs_fetch[t] && op_list_reserved);
    end
  end

  assign eligible = candidate & cooled & ~blocked;
  assign eligible_after = eligible & after_last;

  // SEL: ROUND ROBIN
  // The search starts after the last issued thread and wraps to thread 0.
  assign search = (|eligible_after) ? eligible_after : eligible;

  always_comb begin
    logic earlier;
    earlier = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      pick[t] = search[t] && !earlier;
      earlier = earlier || search[t];
    end
  end

  // SEL: BOOKING
  always_comb begin
    pick_reads = '0;
    pick_writes = '0;
    pick_fetch = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      if (pick[t]) begin
        pick_reads = pick_reads | read_banks[t];
        pick_writes = pick_writes | write_banks[t];
        pick_fetch = pick_fetch | needs_fetch[t];
      end
    end
  end

  assign bank_slot_taken = booked_next | pick_reads;
  assign op_list_slot_taken = pick_fetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      booked_next <= '0;
      booked_later <= '0;
    end else begin
      booked_next <= booked_later;
      booked_later <= pick_writes;
    end
  end

  // SEL: REGISTERED SELECTION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_select <= '0;
      issue_reads <= '0;
      issue_thread <= '0;
      after_last <= '0;
      eof <= '0;
    end else begin
      issue_valid <= |pick;
      issue_select <= pick;
      issue_reads <= pick_reads;
      for (int t = 0; t < THREADS; t++) begin
        if (pick[t]) begin
          issue_thread <= THREAD_BITS'(t);
        end
      end
      if (|pick) begin
        for (int t = 0; t < THREADS; t++) begin
          after_last[t] <= |(pick & ((THREADS'(1) << t) - THREADS'(1)));
        end
      end
      eof <= pick & is_eof;
    end
  end

  // ISSUE SPACING
  always_comb begin
    recent = pick | issue_select;
    for (int stage = 0; stage < HISTORY - 1; stage++) begin
      recent = recent | issued_history[stage];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < HISTORY - 1; stage++) begin
        issued_history[stage] <= '0;
      end
      cooled <= '0;
    end else begin
      issued_history[0] <= issue_select;
      for (int stage = 1; stage < HISTORY - 1; stage++) begin
        issued_history[stage] <= issued_history[stage-1];
      end
      cooled <= ~recent;
    end
  end

  // ISSUE FETCH
  // The op in DEC is still in its op register, because the next op of that
  // thread is written only at the end of the capture stage two cycles later.
  always_comb begin
    issue_op = '0;
    fetch_address = '0;
    fetch_read = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      if (issue_select[t]) begin
        issue_op = issue_op | op_register[t];
        fetch_address = fetch_address | BANK_ADDR_BITS'({THREAD_BITS'(t), PC_BITS'(pc[t] + 1'b1)});
        fetch_read = fetch_read | needs_fetch[t];
      end
    end
  end

  // WAKE
  assign wake_candidates = ~active & ~eof & frame_pending;

  // One thread wakes at a time, the lowest first, and only while no wake
  // fetch is waiting for its slot.
  always_comb begin
    logic earlier;
    earlier = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      wake_pick[t] = wake_candidates[t] && !wake_request && !earlier;
      earlier = earlier || wake_candidates[t];
    end
  end

  assign wake_fetch_request = wake_request;
  assign wake_fetch_address = BANK_ADDR_BITS'({wake_thread, PC_BITS'(0)});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_request <= 1'b0;
      wake_thread <= '0;
      wake_slot <= 1'b0;
      wake <= '0;
    end else begin
      wake <= wake_pick;
      wake_slot <= wake_request && wake_fetch_grant;
      if (wake_request && wake_fetch_grant) begin
        wake_request <= 1'b0;
      end
      for (int t = 0; t < THREADS; t++) begin
        if (wake_pick[t]) begin
          wake_request <= 1'b1;
          wake_thread <= THREAD_BITS'(t);
        end
      end
    end
  end

  // OP LIST SLOT TO CAPTURE REGISTER
  assign slot_fetch = (issue_valid && fetch_read) || wake_slot;
  assign slot_thread = wake_slot ? wake_thread : issue_thread;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_out <= 1'b0;
      fetch_out_thread <= '0;
      fetch_capture <= 1'b0;
      fetch_capture_thread <= '0;
    end else begin
      fetch_out <= slot_fetch;
      fetch_out_thread <= slot_thread;
      fetch_capture <= fetch_out;
      fetch_capture_thread <= fetch_out_thread;
    end
  end

  // PER-THREAD STATE
  // PC and repeat count change only at a wake-up or an issue, so they are
  // clocked only then. They share one gate for all threads, because
  // synthesis maps an array to flops only when all its elements share one
  // clock. The gate stays open during the core reset so that the clear is
  // taken.
  logic count_clk;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(issue_valid || (wake_pick != '0) || !rst_n),
    .test_enable(test_enable),
    .gated_clk(count_clk)
  );

  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    logic load_op;
    logic op_clk;
    logic [OP_BITS-1:0] op_word;

    assign load_op = fetch_capture && fetch_capture_thread == THREAD_BITS'(t);

    clock_gate u_op_gate (
      .clk(clk),
      .enable(load_op),
      .test_enable(test_enable),
      .gated_clk(op_clk)
    );

    always_ff @(posedge op_clk) begin
      op_word <= op_read_data;
    end

    assign op_register[t] = op_word;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active[t] <= 1'b0;
        op_valid[t] <= 1'b0;
      end else begin
        if (wake_pick[t]) begin
          active[t] <= 1'b1;
        end else if (pick[t] && is_eof[t]) begin
          active[t] <= 1'b0;
        end

        if (wake_pick[t]) begin
          op_valid[t] <= 1'b0;
        end else if (load_op) begin
          op_valid[t] <= 1'b1;
        end else if (issue_select[t] && (needs_fetch[t] || is_eof[t])) begin
          op_valid[t] <= 1'b0;
        end
      end
    end

    always_ff @(posedge count_clk) begin
      if (!rst_n || wake_pick[t]) begin
        pc[t] <= '0;
        repeat_count[t] <= '0;
      end else if (issue_select[t] && !load_op) begin
        if (needs_fetch[t]) begin
          pc[t] <= pc[t] + 1'b1;
          repeat_count[t] <= '0;
        end else if (is_eof[t]) begin
          repeat_count[t] <= '0;
        end else begin
          repeat_count[t] <= repeat_count[t] + 1'b1;
        end
      end
    end
  end

  // STATUS AND EVENTS
  // Active and issue are both registered so that the counters see them in
  // the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      thread_active <= '0;
      issue_event <= 1'b0;
      bank_conflict_event <= 1'b0;
      thread_wake_event <= 1'b0;
    end else begin
      thread_active <= active;
      issue_event <= |pick;
      bank_conflict_event <= |(candidate & cooled & blocked);
      thread_wake_event <= |wake_pick;
    end
  end

  // ASSERTIONS AND COVERS
  bank_conflict: cover property (@(posedge clk) disable iff (!rst_n) |(candidate & cooled & blocked));
  thread_wake: cover property (@(posedge clk) disable iff (!rst_n) |wake_pick);

  pick_one_hot: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(pick));

  for (genvar t = 0; t < THREADS; t++) begin : g_thread_checks
    issue_has_op: assert property (@(posedge clk) disable iff (!rst_n) !pick[t] || (active[t] && op_valid[t]));
    for (genvar distance = 1; distance < ISSUE_SPACING; distance++) begin : g_spacing
      issue_spacing: assert property (@(posedge clk) disable iff (!rst_n) !(pick[t] && $past(pick[t], distance)));
    end
  end

endmodule
