// Core-clock side of the register port with the control, status and counter registers.
module core_regs #(
  parameter int THREADS = 8
) (
  input  logic                clk,
  input  logic                core_reset_n,
  input  logic                test_enable,

  // CROSSING FROM CLK_CFG
  input  logic                cross_request,
  input  logic                cross_write,
  input  logic [15:0]         cross_address,
  input  logic [31:0]         cross_write_data,
  output logic                cross_acknowledge,
  output logic [31:0]         cross_read_data,
  output logic                irq_level,

  // CONTROL
  output logic [THREADS-1:0]  thread_enable,
  input  logic [THREADS-1:0]  thread_active,
  input  logic                issue,
  input  logic [THREADS-1:0]  eof,
  input  logic                event_bank_conflict,
  input  logic                event_write_through,
  input  logic                event_thread_wake,
  input  logic                event_frame_discarded,

  // LOAD PORT
  output logic                load_start,
  output logic [1:0]          load_bank,
  output logic [7:0]          load_first,
  output logic [7:0]          load_count,
  input  logic                load_busy,
  input  logic [8:0]          load_remaining,

  // COEFFICIENT BANK 0 READ REQUEST
  output logic                coef0_req,
  output logic                coef0_write,
  output logic [7:0]          coef0_address,
  output logic [63:0]         coef0_write_data,
  output logic [63:0]         coef0_bit_mask,
  input  logic                coef0_grant,
  input  logic [63:0]         coef0_read_data,

  // COEFFICIENT BANK 1 READ REQUEST
  output logic                coef1_req,
  output logic                coef1_write,
  output logic [7:0]          coef1_address,
  output logic [63:0]         coef1_write_data,
  output logic [63:0]         coef1_bit_mask,
  input  logic                coef1_grant,
  input  logic [63:0]         coef1_read_data,

  // STATE BANK 0 READ REQUEST
  output logic                state0_req,
  output logic                state0_write,
  output logic [7:0]          state0_address,
  output logic [63:0]         state0_write_data,
  output logic [63:0]         state0_bit_mask,
  input  logic                state0_grant,
  input  logic [63:0]         state0_read_data,

  // STATE BANK 1 READ REQUEST
  output logic                state1_req,
  output logic                state1_write,
  output logic [7:0]          state1_address,
  output logic [63:0]         state1_write_data,
  output logic [63:0]         state1_bit_mask,
  input  logic                state1_grant,
  input  logic [63:0]         state1_read_data,

  // FRAME BUFFER READ REQUEST
  output logic                frame_req,
  output logic                frame_write,
  output logic [7:0]          frame_address,
  output logic [63:0]         frame_write_data,
  output logic [63:0]         frame_bit_mask,
  input  logic                frame_grant,
  input  logic [63:0]         frame_read_data,

  // OP LIST REQUEST
  output logic                ops_req,
  output logic                ops_write,
  output logic [7:0]          ops_address,
  output logic [31:0]         ops_write_data,
  input  logic                ops_grant,
  input  logic [31:0]         ops_read_data
);

  localparam int READY_THREADS = 6;

  // REQUEST SYNCHRONIZER
  // Its clear is tied off. The handshake behind it is held idle by the
  // synchronous core reset, and clk_core logic takes no asynchronous clear
  // apart from the port handshake outputs.
  logic request_sync;

  sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(cross_request),
    .q(request_sync)
  );

  // REQUEST COPY
  logic [15:0] request_address;
  logic        request_write;
  logic [31:0] request_write_data;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ACCESS,
    BANK_REQUEST,
    BANK_WAIT,
    BANK_CAPTURE,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   request_clk;

  clock_gate u_request_gate (
    .clk(clk),
    .enable(state == IDLE && request_sync && !cross_acknowledge),
    .test_enable(test_enable),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= cross_address;
    request_write <= cross_write;
    request_write_data <= cross_write_data;
  end

  // ADDRESS DECODE
  // The address is decoded into registered one-hot selects in the cycle after
  // the copy, because the read selection spans the banks' capture registers
  // across the die and missed setup when decoded in the access cycle.
  logic       register_hit;
  logic       ops_hit;
  logic       bank_hit;
  logic [2:0] bank_id;

  assign register_hit = request_address[15:4] == 12'h010 && request_address[3:0] <= 4'hC;
  assign ops_hit = request_address[15:8] == 8'h10;
  assign bank_id = request_address[11:9];
  assign bank_hit = request_address[15:12] == 4'h2 && bank_id <= 3'd4;

  logic [12:0] register_select;  // one-hot register index
  logic        ops_select;
  logic [4:0]  bank_select;      // one-hot bank, banks with reads only
  logic        bank_half;
  logic        direct;           // finishes in the access cycle
  logic        select_clk;

  clock_gate u_select_gate (
    .clk(clk),
    .enable(state == DECODE),
    .test_enable(test_enable),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    register_select <= register_hit ? 13'(1 << request_address[3:0]) : 13'd0;
    ops_select <= ops_hit;
    bank_select <= (bank_hit && !request_write) ? 5'(1 << bank_id) : 5'd0;
    bank_half <= request_address[0];
    direct <= !ops_hit && !(bank_hit && !request_write);
  end

  localparam logic [3:0] REG_CONTROL = 4'h0;
  localparam logic [3:0] REG_THREAD_ENABLE = 4'h1;
  localparam logic [3:0] REG_FRAME_DONE = 4'h2;
  localparam logic [3:0] REG_IRQ_ENABLE = 4'h3;
  localparam logic [3:0] REG_LOAD_CONTROL = 4'h4;
  localparam logic [3:0] REG_LOAD_STATUS = 4'h5;
  localparam logic [3:0] REG_PERF_READY_CYCLES = 4'h6;
  localparam logic [3:0] REG_PERF_ISSUED = 4'h7;
  localparam logic [3:0] REG_THREAD_ACTIVE = 4'h8;
  localparam logic [3:0] REG_EVENT_BANK_CONFLICT = 4'h9;
  localparam logic [3:0] REG_EVENT_WRITE_THROUGH = 4'hA;
  localparam logic [3:0] REG_EVENT_WAKE = 4'hB;
  localparam logic [3:0] REG_EVENT_FRAME_DISCARDED = 4'hC;

  // CONTROL INPUT REGISTERS
  logic [THREADS-1:0] active;
  logic               issued;
  logic [THREADS-1:0] frame_end;
  logic               bank_conflict;
  logic               write_through;
  logic               thread_wake;
  logic               frame_discarded;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      active <= '0;
      issued <= 1'b0;
      frame_end <= '0;
      bank_conflict <= 1'b0;
      write_through <= 1'b0;
      thread_wake <= 1'b0;
      frame_discarded <= 1'b0;
    end else begin
      active <= thread_active;
      issued <= issue;
      frame_end <= eof;
      bank_conflict <= event_bank_conflict;
      write_through <= event_write_through;
      thread_wake <= event_thread_wake;
      frame_discarded <= event_frame_discarded;
    end
  end

  // REGISTER WRITES
  logic [12:0] register_write;
  logic        counter_clear;
  logic        load_accept;

  assign register_write = (state == ACCESS && request_write) ? register_select : 13'd0;
  assign counter_clear = register_write[REG_CONTROL] && request_write_data[0];
  assign load_accept = register_write[REG_LOAD_CONTROL] && !load_busy && !request_write_data[2];

  logic [THREADS-1:0] frame_done;
  logic [THREADS-1:0] irq_enable;
  logic [THREADS-1:0] frame_done_clear;

  assign frame_done_clear = register_write[REG_FRAME_DONE] ? request_write_data[THREADS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      thread_enable <= '0;
      irq_enable <= '0;
      frame_done <= '0;
      irq_level <= 1'b0;
      load_start <= 1'b0;
    end else begin
      if (register_write[REG_THREAD_ENABLE]) begin
        thread_enable <= request_write_data[THREADS-1:0];
      end
      if (register_write[REG_IRQ_ENABLE]) begin
        irq_enable <= request_write_data[THREADS-1:0];
      end

      // An end of frame in the cycle of a clearing write stays set
      frame_done <= (frame_done & ~frame_done_clear) | frame_end;
      irq_level <= |(frame_done & irq_enable);

      load_start <= load_accept;
    end
  end

  // LOAD DESCRIPTOR
  // The gates of registers with a synchronous clear stay open during the
  // core reset so that the clear is taken.
  logic load_clk;

  clock_gate u_load_gate (
    .clk(clk),
    .enable(load_accept || !core_reset_n),
    .test_enable(test_enable),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (!core_reset_n) begin
      load_bank <= 2'd0;
      load_first <= 8'd0;
      load_count <= 8'd0;
    end else begin
      load_bank <= request_write_data[1:0];
      load_first <= request_write_data[15:8];
      load_count <= request_write_data[23:16];
    end
  end

  // COUNTERS
  logic        ready_cycle;
  logic [31:0] perf_ready_cycles;
  logic [31:0] perf_issued;
  logic [31:0] bank_conflict_count;
  logic [31:0] write_through_count;
  logic [31:0] wake_count;
  logic [31:0] frame_discarded_count;

  logic        counter_reset;
  logic        ready_cycles_clk;
  logic        issued_clk;
  logic        bank_conflict_clk;
  logic        write_through_clk;
  logic        wake_clk;
  logic        frame_discarded_clk;

  assign ready_cycle = $countones(active) >= READY_THREADS;
  assign counter_reset = !core_reset_n || counter_clear;

  // Each counter has its own gate, open for its event, the clear or the reset
  clock_gate u_ready_cycles_gate (
    .clk(clk),
    .enable(ready_cycle || counter_reset),
    .test_enable(test_enable),
    .gated_clk(ready_cycles_clk)
  );

  always_ff @(posedge ready_cycles_clk) begin
    if (counter_reset) begin
      perf_ready_cycles <= 32'd0;
    end else begin
      perf_ready_cycles <= perf_ready_cycles + 32'd1;
    end
  end

  clock_gate u_issued_gate (
    .clk(clk),
    .enable((ready_cycle && issued) || counter_reset),
    .test_enable(test_enable),
    .gated_clk(issued_clk)
  );

  always_ff @(posedge issued_clk) begin
    if (counter_reset) begin
      perf_issued <= 32'd0;
    end else begin
      perf_issued <= perf_issued + 32'd1;
    end
  end

  clock_gate u_bank_conflict_gate (
    .clk(clk),
    .enable(bank_conflict || counter_reset),
    .test_enable(test_enable),
    .gated_clk(bank_conflict_clk)
  );

  always_ff @(posedge bank_conflict_clk) begin
    if (counter_reset) begin
      bank_conflict_count <= 32'd0;
    end else begin
      bank_conflict_count <= bank_conflict_count + 32'd1;
    end
  end

  clock_gate u_write_through_gate (
    .clk(clk),
    .enable(write_through || counter_reset),
    .test_enable(test_enable),
    .gated_clk(write_through_clk)
  );

  always_ff @(posedge write_through_clk) begin
    if (counter_reset) begin
      write_through_count <= 32'd0;
    end else begin
      write_through_count <= write_through_count + 32'd1;
    end
  end

  clock_gate u_wake_gate (
    .clk(clk),
    .enable(thread_wake || counter_reset),
    .test_enable(test_enable),
    .gated_clk(wake_clk)
  );

  always_ff @(posedge wake_clk) begin
    if (counter_reset) begin
      wake_count <= 32'd0;
    end else begin
      wake_count <= wake_count + 32'd1;
    end
  end

  clock_gate u_frame_discarded_gate (
    .clk(clk),
    .enable(frame_discarded || counter_reset),
    .test_enable(test_enable),
    .gated_clk(frame_discarded_clk)
  );

  always_ff @(posedge frame_discarded_clk) begin
    if (counter_reset) begin
      frame_discarded_count <= 32'd0;
    end else begin
      frame_discarded_count <= frame_discarded_count + 32'd1;
    end
  end

  // REGISTER READS
  logic [31:0] register_read_data;
  logic [63:0] bank_word;
  logic [31:0] bank_read_data;

  assign register_read_data = ({32{register_select[REG_THREAD_ENABLE]}} & 32'(thread_enable))
                            | ({32{register_select[REG_FRAME_DONE]}} & 32'(frame_done))
                            | ({32{register_select[REG_IRQ_ENABLE]}} & 32'(irq_enable))
                            | ({32{register_select[REG_LOAD_CONTROL]}} & {8'd0, load_count, load_first, 6'd0, load_bank})
                            | ({32{register_select[REG_LOAD_STATUS]}} & {15'd0, load_remaining, 7'd0, load_busy})
                            | ({32{register_select[REG_PERF_READY_CYCLES]}} & perf_ready_cycles)
                            | ({32{register_select[REG_PERF_ISSUED]}} & perf_issued)
                            | ({32{register_select[REG_THREAD_ACTIVE]}} & 32'(active))
                            | ({32{register_select[REG_EVENT_BANK_CONFLICT]}} & bank_conflict_count)
                            | ({32{register_select[REG_EVENT_WRITE_THROUGH]}} & write_through_count)
                            | ({32{register_select[REG_EVENT_WAKE]}} & wake_count)
                            | ({32{register_select[REG_EVENT_FRAME_DISCARDED]}} & frame_discarded_count);

  assign bank_word = ({64{bank_select[0]}} & coef0_read_data)
                   | ({64{bank_select[1]}} & coef1_read_data)
                   | ({64{bank_select[2]}} & state0_read_data)
                   | ({64{bank_select[3]}} & state1_read_data)
                   | ({64{bank_select[4]}} & frame_read_data);

  assign bank_read_data = ops_select ? ops_read_data : (bank_half ? bank_word[63:32] : bank_word[31:0]);

  // HANDSHAKE
  // A request that falls before its access completes was dropped by a cfg
  // reset, so the access ends without an acknowledge.
  logic [4:0] bank_req;
  logic       ops_pending;
  logic [5:0] grant_seen;
  logic       bank_granted;
  logic       dropped;
  logic       finish;
  logic       request_kept;

  // The grants come late from SEL's slot check through each bank's port
  // choice, so they are only registered here and acted on a cycle later.
  // The request is masked in that cycle so that it is not granted twice.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      grant_seen <= '0;
    end else begin
      grant_seen <= {ops_grant, frame_grant, state1_grant, state0_grant, coef1_grant, coef0_grant};
    end
  end

  assign bank_granted = |(grant_seen & {ops_pending, bank_req});
  // Op-list writes also run through the capture states, so that no finish
  // depends on a grant of the same cycle, which comes late from SEL.
  assign finish = (state == ACCESS && direct) || state == BANK_CAPTURE;
  assign request_kept = request_sync && !dropped;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      state <= IDLE;
      bank_req <= 5'd0;
      ops_pending <= 1'b0;
    end else begin
      if (state == ACCESS && !finish) begin
        ops_pending <= ops_select;
        bank_req <= bank_select;
      end
      if (bank_granted) begin
        bank_req <= 5'd0;
        ops_pending <= 1'b0;
      end

      if (finish) begin
        if (request_kept) begin
          state <= ACKNOWLEDGE;
        end else begin
          state <= IDLE;
        end
      end else begin
        case (state)
          IDLE: begin
            if (request_sync && !cross_acknowledge) begin
              state <= DECODE;
            end
          end
          DECODE: begin
            state <= ACCESS;
          end
          ACCESS: begin
            state <= BANK_REQUEST;
          end
          BANK_REQUEST: begin
            if (bank_granted) begin
              state <= BANK_WAIT;
            end
          end
          BANK_WAIT: begin
            state <= BANK_CAPTURE;
          end
          default: begin
            if (!request_sync) begin
              state <= IDLE;
            end
          end
        endcase
      end
    end
  end

  // A raised acknowledge is kept through a core reset until the request
  // falls. The clk_cfg side may already hold it in its synchronizer and load
  // cross_read_data two edges later, so the access is not run again after the
  // reset and the word is not reloaded under it.
  always_ff @(posedge clk) begin
    if (finish && core_reset_n) begin
      cross_acknowledge <= request_kept;
    end else if (!request_sync) begin
      cross_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      dropped <= 1'b0;
    end else begin
      if (state == IDLE || finish) begin
        dropped <= 1'b0;
      end else if (!request_sync) begin
        dropped <= 1'b1;
      end
    end
  end

  // The read data register is loaded only when an access completes and is
  // held for the cfg side, so it takes no reset. Its gate is the load
  // enable, and the stopped clock holds the word while clk_cfg samples it.
  logic read_data_clk;

  clock_gate u_read_data_gate (
    .clk(clk),
    .enable(finish),
    .test_enable(test_enable),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (request_write) begin
      cross_read_data <= 32'd0;
    end else if (state == BANK_CAPTURE) begin
      cross_read_data <= bank_read_data;
    end else begin
      cross_read_data <= register_read_data;
    end
  end

  // BANK PORTS
  assign coef0_req = bank_req[0] && !bank_granted;
  assign coef1_req = bank_req[1] && !bank_granted;
  assign state0_req = bank_req[2] && !bank_granted;
  assign state1_req = bank_req[3] && !bank_granted;
  assign frame_req = bank_req[4] && !bank_granted;
  assign ops_req = ops_pending && !bank_granted;

  assign coef0_address = request_address[8:1];
  assign coef1_address = request_address[8:1];
  assign state0_address = request_address[8:1];
  assign state1_address = request_address[8:1];
  assign frame_address = request_address[8:1];

  assign coef0_write = 1'b0;
  assign coef1_write = 1'b0;
  assign state0_write = 1'b0;
  assign state1_write = 1'b0;
  assign frame_write = 1'b0;

  assign coef0_write_data = '0;
  assign coef1_write_data = '0;
  assign state0_write_data = '0;
  assign state1_write_data = '0;
  assign frame_write_data = '0;

  assign coef0_bit_mask = '0;
  assign coef1_bit_mask = '0;
  assign state0_bit_mask = '0;
  assign state1_bit_mask = '0;
  assign frame_bit_mask = '0;

  assign ops_address = request_address[7:0];
  assign ops_write = request_write;
  assign ops_write_data = request_write_data;

  // ASSERTIONS
  // Written without implication operators so that every simulator of the
  // flow can read them.
  bank_request_held: assert property (@(posedge clk) disable iff (!core_reset_n)
    !$past(core_reset_n && (bank_req != 5'd0 || ops_pending) && !bank_granted)
      || ($stable(bank_req) && $stable(ops_pending) && $stable(request_address)));
  granted_once: assert property (@(posedge clk) disable iff (!core_reset_n)
    !$past(core_reset_n && bank_granted) || !bank_granted);
  // Not disabled by the core reset, because the crossing spans it.
  acknowledge_held: assert property (@(posedge clk)
    !$past(cross_acknowledge && request_sync) || cross_acknowledge);
  read_data_held: assert property (@(posedge clk)
    !$past(cross_acknowledge) || $stable(cross_read_data));
  one_access_per_request: assert property (@(posedge clk) disable iff (!core_reset_n)
    {ops_grant, frame_grant, state1_grant, state0_grant, coef1_grant, coef0_grant} == 6'd0
      || (state == BANK_REQUEST && grant_seen == 6'd0));

endmodule
