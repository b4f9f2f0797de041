`timescale 1ns/1ps

// Design under test, galium_vdsp for releases 1.0 to 1.2
`ifndef GALIUM_DUT
`define GALIUM_DUT galium_vdsp8
`endif

module galium_vdsp_tb;
  import galium_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_CONTROL = 16'h0100;
  localparam logic [15:0] REG_THREAD_ENABLE = 16'h0101;
  localparam logic [15:0] REG_FRAME_DONE = 16'h0102;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0103;
  localparam logic [15:0] REG_LOAD_CONTROL = 16'h0104;
  localparam logic [15:0] REG_LOAD_STATUS = 16'h0105;
  localparam logic [15:0] REG_PERF_READY_CYCLES = 16'h0106;
  localparam logic [15:0] REG_PERF_ISSUED = 16'h0107;
  localparam logic [15:0] REG_THREAD_ACTIVE = 16'h0108;
  localparam logic [15:0] REG_EVENT_BANK_CONFLICT = 16'h0109;
  localparam logic [15:0] REG_EVENT_WRITE_THROUGH = 16'h010A;
  localparam logic [15:0] REG_EVENT_WAKE = 16'h010B;
  localparam logic [15:0] REG_EVENT_FRAME_DISCARDED = 16'h010C;
  localparam logic [15:0] REG_OP_LIST = 16'h1000;
  localparam logic [15:0] REG_BANK_READ = 16'h2000;
  localparam logic [31:0] ID_BASE = 32'h4756_0200;

  // CASE FILE LAYOUT
  localparam int CASE_WORDS = 8192;
  localparam logic [63:0] CASE_MAGIC = 64'h4741_4C49_554D_0001;
  localparam int CASE_COUNTERS = 9;
  localparam int COUNTERS = 6;
  localparam int CASE_OPS = 16;
  localparam int CASE_BANKS = 272;
  localparam int CASE_FINAL_STATE = 1296;
  localparam int CASE_INPUTS = 2048;
  localparam int CASE_OUTPUTS = 5120;
  localparam int MAX_RECORDS = (CASE_OUTPUTS - CASE_INPUTS) / 8;
  localparam int MAX_OUTPUTS = (CASE_WORDS - CASE_OUTPUTS) / 8;

  // BENCH LIMITS
  localparam real CFG_PERIOD_NS = 40.69;
  localparam int CFG_TIMEOUT = 4000;     // clk_cfg cycles for one register access
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CFG_RESET_CYCLES = 3;
  localparam int RESET_READ_BOUND = 16;  // clk_cfg cycles from cfg_req to cfg_ack of a read that meets a core reset
  localparam int RETURN_CYCLES = 6;      // clk_core cycles after cfg_ack rises by which the falling request has returned
  localparam int WAKE_BOUND = 64;        // clk_core cycles from TLAST acceptance to wake-up, paced sets only
  localparam int ISSUE_SPACING = 5;
  localparam int LOAD_SETTLE = 32;       // a load beat this many cycles old has been written
  localparam int PORT_WAIT_LIMIT = 8;    // cycles a port waits before it reserves the memory
  localparam int PORT_WAIT_BOUND = 10;   // longest wait of a port that reserves alone
  localparam int HEAD_STALL = 300;       // cycles of s_axis stall that show a frame waiting at the FIFO head
  localparam int STREAM_FRAMES = 240;    // one-beat frames discarded through a clear or a read
  localparam int HEAD_LEAVE_BOUND = 63;  // edges from a discarded TLAST's acceptance to its count, no slot wait
  // The schedule model times the stream input and the wake-ups more simply than the RTL does,
  // so its counts of the workload's sets differ by up to 28 (PERF_READY_CYCLES at six threads).
  localparam int MODEL_SLACK = 40;
  localparam int STARVE_HAMMER_LAST = 5; // odd threads 1 to 5 keep state bank 1 busy
  localparam int STARVE_TARGET = 7;      // the fourth odd thread, whose region the load port writes

  // PORTS
  logic clk_core;
  logic rst_core_n;
  logic clk_cfg;
  logic rst_cfg_n;
  logic [63:0] s_axis_tdata;
  logic [3:0] s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire [3:0] m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready;
  logic [31:0] ld_data;
  logic ld_valid;
  wire ld_ready;
  logic cfg_req;
  logic cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire [31:0] cfg_rdata;
  wire cfg_ack;
  wire irq_frame_done;
  logic test_mode;
  logic scan_en;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  `GALIUM_DUT dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .ld_data(ld_data),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_ack(cfg_ack),
    .irq_frame_done(irq_frame_done),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name;
  int seed;
  real core_period_ns;
  real drive_ns;
  int unsigned cycle;
  int unsigned watchdog_cycles;
  int threads;
  int op_region;
  int bank_region;
  int core_resets;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s (test %s, clk_core cycle %0d, %0.3f ns)", reason, test_name, cycle, $realtime);
    $fatal(1, "%s", reason);
  endfunction

  // CLOCKS
  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 7.30;
    drive_ns = core_period_ns / 5.0;
    clk_core = 1'b0;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // The clk_cfg phase is set from the seed and then drifts against clk_core.
  initial begin : cfg_clock
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    clk_cfg = 1'b0;
    #(real'((phase_seed * 7919) % 40690) / 1000.0);
    forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  real cfg_edge_ns;  // last rising edge of clk_cfg
  always @(posedge clk_cfg) cfg_edge_ns = $realtime;

  always @(posedge clk_core) begin
    if (watchdog_cycles != 0 && cycle > watchdog_cycles)
      fail($sformatf("watchdog: run exceeded its budget of %0d clk_core cycles", watchdog_cycles));
  end

  // PORT PROTOCOL
  property p_m_axis_stable;
    @(posedge clk_core) disable iff (!rst_core_n)
      m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tuser) && $stable(m_axis_tlast);
  endproperty
  a_m_axis_stable: assert property (p_m_axis_stable)
    else fail("m_axis_tvalid or its payload changed while m_axis_tready was low");

  property p_s_axis_stable;
    @(posedge clk_core) disable iff (!rst_core_n)
      s_axis_tvalid && !s_axis_tready |=> s_axis_tvalid && $stable(s_axis_tdata) && $stable(s_axis_tuser) && $stable(s_axis_tlast);
  endproperty
  a_s_axis_stable: assert property (p_s_axis_stable)
    else fail("bench source changed s_axis while stalled");

  property p_ld_stable;
    @(posedge clk_core) disable iff (!rst_core_n || ld_beats_due == 0)
      ld_valid && !ld_ready |=> ld_valid && $stable(ld_data);
  endproperty
  a_ld_stable: assert property (p_ld_stable)
    else fail("bench DMA changed ld_data while stalled");

  property p_ack_rise;
    @(posedge clk_cfg) disable iff (!rst_cfg_n)
      $rose(cfg_ack) |-> $past(cfg_req);
  endproperty
  a_ack_rise: assert property (p_ack_rise)
    else fail("cfg_ack rose without a pending cfg_req");

  property p_ack_hold;
    @(posedge clk_cfg) disable iff (!rst_cfg_n)
      cfg_ack && cfg_req |=> cfg_ack;
  endproperty
  a_ack_hold: assert property (p_ack_hold)
    else fail("cfg_ack fell while cfg_req was still high");

  property p_ack_fall;
    @(posedge clk_cfg) disable iff (!rst_cfg_n)
      $fell(cfg_ack) |-> !$past(cfg_req);
  endproperty
  a_ack_fall: assert property (p_ack_fall)
    else fail("cfg_ack fell before cfg_req was lowered");

  property p_rdata_stable;
    @(posedge clk_cfg) disable iff (!rst_cfg_n)
      $past(cfg_ack) && cfg_ack |-> $stable(cfg_rdata);
  endproperty
  a_rdata_stable: assert property (p_rdata_stable)
    else fail("cfg_rdata changed while cfg_ack was high");

  property p_req_after_ack;
    @(posedge clk_cfg) disable iff (!rst_cfg_n)
      $rose(cfg_req) |-> !cfg_ack;
  endproperty
  a_req_after_ack: assert property (p_req_after_ack)
    else fail("bench host raised cfg_req while cfg_ack was high");

  // Ports in reset, once the first reset has acted
  bit checks_on;

  always @(posedge clk_core) begin
    if (checks_on && !rst_core_n && (s_axis_tready || ld_ready || m_axis_tvalid))
      fail("s_axis_tready, ld_ready or m_axis_tvalid high during the core reset");
  end

  always @(posedge clk_cfg) begin
    if (checks_on && !rst_cfg_n && (cfg_ack || irq_frame_done || cfg_rdata != '0))
      fail("cfg_ack, cfg_rdata or irq_frame_done not cleared during the cfg reset");
  end

  // REGISTER PORT HOST
  // The request goes out early in the cycle, the other fields carry junk until
  // they settle late, so the block must not use them before its pin registers.
  bit cfg_lock;
  real cfg_late_min_ns;
  real cfg_late_max_ns;
  int unsigned cfg_accesses;
  int unsigned cfg_transfer_cycles;

  task automatic cfg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit aborted);
    real late;
    int unsigned waited;
    read_data = '0;
    aborted = 1'b0;
    while (cfg_lock) @(posedge clk_cfg);
    cfg_lock = 1'b1;
    do @(posedge clk_cfg); while (!rst_cfg_n || cfg_ack);

    late = cfg_late_min_ns + (cfg_late_max_ns - cfg_late_min_ns) * real'($urandom_range(1000)) / 1000.0;
    #0.5;
    cfg_req = 1'b1;
    cfg_we = 1'($urandom);
    cfg_addr = 16'($urandom);
    cfg_wdata = $urandom;
    #(late - 0.5);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;

    waited = 0;
    forever begin
      @(posedge clk_cfg);
      waited++;
      if (!rst_cfg_n) begin
        aborted = 1'b1;
        break;
      end
      if (cfg_ack) begin
        read_data = cfg_rdata;
        break;
      end
      if (waited > CFG_TIMEOUT)
        fail($sformatf("register %s of 0x%04h not acknowledged in %0d clk_cfg cycles",
                       write ? "write" : "read", address, CFG_TIMEOUT));
    end
    cfg_transfer_cycles = waited;

    #0.5;
    cfg_req = 1'b0;
    #(late - 0.5);
    cfg_we = 1'($urandom);
    cfg_addr = 16'($urandom);
    cfg_wdata = $urandom;
    if (!aborted) begin
      waited = 0;
      do begin
        @(posedge clk_cfg);
        waited++;
        if (waited > CFG_TIMEOUT)
          fail($sformatf("cfg_ack stayed high after the access to 0x%04h", address));
      end while (rst_cfg_n && cfg_ack);
    end
    cfg_accesses++;
    cfg_lock = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit aborted;
    cfg_transfer(1'b1, address, data, ignored, aborted);
    if (aborted) fail($sformatf("register write of 0x%04h cut by a cfg reset", address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit aborted;
    cfg_transfer(1'b0, address, '0, data, aborted);
    if (aborted) fail($sformatf("register read of 0x%04h cut by a cfg reset", address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", name, address, data, expected));
  endtask

  // Op list writes go through a shadow so that a word already written is not sent again.
  logic [31:0] op_shadow [0:255];
  bit op_known [0:255];

  task automatic write_op(input int index, input logic [31:0] word);
    reg_write(REG_OP_LIST + 16'(index), word);
    op_shadow[index] = word;
    op_known[index] = 1'b1;
  endtask

  task automatic read_bank_word(input int bank, input int word, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(REG_BANK_READ + 16'(bank * 'h200 + word * 2), low);
    reg_read(REG_BANK_READ + 16'(bank * 'h200 + word * 2 + 1), high);
    data = {high, low};
  endtask

  // RESETS
  task automatic core_reset(input int length);
    real offset;
    @(posedge clk_core);
    offset = core_period_ns * real'($urandom_range(10, 90)) / 100.0;
    #(offset);
    assert_core_reset();
    repeat (length) @(posedge clk_core);
    #(offset);
    rst_core_n = 1'b1;
  endtask

  // State the bench drops when the core reset is asserted
  function automatic void assert_core_reset();
    rst_core_n = 1'b0;
    core_resets++;
    tlast_at_core_reset = tlast_taken;
    ld_beats_due = 0;
    for (int band = 0; band < 16; band++) begin
      expect_data[band].delete();
      expect_alt[band].delete();
    end
  endfunction

  task automatic cfg_reset();
    rst_cfg_n = 1'b0;
    #(CFG_PERIOD_NS * CFG_RESET_CYCLES);
    rst_cfg_n = 1'b1;
  endtask

  // Release edges, counted from the first rising edge after the reset pin rises
  localparam int CFG_SAMPLE_EDGE = 3;          // first clk_cfg edge that samples cfg_req
  localparam int CORE_READY_EDGE = 4;          // clk_core edge at which s_axis_tready rises
  localparam int BYPASS_CFG_SAMPLE_EDGE = 1;   // the same with test_mode high
  localparam int BYPASS_CORE_READY_EDGE = 1;

  // Called just after rst_core_n rose, with the input FIFO emptied by the reset
  task automatic core_release_edges(input int ready_edge, input string what);
    for (int edge_count = 1; edge_count <= ready_edge; edge_count++) begin
      @(posedge clk_core);
      #(drive_ns / 2.0);
      if (s_axis_tready !== (edge_count == ready_edge))
        fail($sformatf("%s: s_axis_tready is %0d after clk_core edge %0d of the release, expected to rise at edge %0d",
                       what, s_axis_tready, edge_count, ready_edge));
      if (ld_ready !== 1'b0 || m_axis_tvalid !== 1'b0)
        fail($sformatf("%s: ld_ready or m_axis_tvalid high after clk_core edge %0d of the release", what, edge_count));
    end
  endtask

  // A read of ID is acknowledged, cut by a cfg reset, and raised again during the reset. The
  // new request must be answered exactly one edge after the edge that first samples it.
  task automatic cfg_release_edges(input int sample_edge, input string what);
    int waited = 0;
    while (cfg_lock) @(posedge clk_cfg);
    cfg_lock = 1'b1;
    @(posedge clk_cfg);
    #0.5;
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = REG_ID;
    do begin
      @(posedge clk_cfg);
      if (++waited > 20) fail($sformatf("%s: ID read not acknowledged before the cfg reset", what));
    end while (!cfg_ack);
    #(CFG_PERIOD_NS * 0.3);
    rst_cfg_n = 1'b0;
    #0.1;
    if (cfg_ack !== 1'b0 || cfg_rdata !== '0) fail($sformatf("%s: cfg_ack or cfg_rdata not cleared at once by rst_cfg_n", what));
    cfg_req = 1'b0;
    #(CFG_PERIOD_NS);
    cfg_req = 1'b1;
    #(CFG_PERIOD_NS * CFG_RESET_CYCLES - CFG_PERIOD_NS - 0.1);
    rst_cfg_n = 1'b1;
    for (int edge_count = 1; edge_count <= sample_edge + 1; edge_count++) begin
      @(posedge clk_cfg);
      #1.0;
      if (cfg_ack !== (edge_count == sample_edge + 1))
        fail($sformatf("%s: cfg_ack is %0d after clk_cfg edge %0d of the release, expected to rise at edge %0d",
                       what, cfg_ack, edge_count, sample_edge + 1));
    end
    if (cfg_rdata !== ID_BASE + 32'(threads)) fail($sformatf("%s: ID reads 0x%08h after the cfg reset", what, cfg_rdata));
    @(posedge clk_cfg);
    #0.5;
    cfg_req = 1'b0;
    do @(posedge clk_cfg); while (cfg_ack);
    cfg_lock = 1'b0;
  endtask

  task automatic wait_core_out_of_reset();
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > 50) fail("STATUS shows the core in reset long after rst_core_n rose");
    end while (status[0]);
  endtask

  // LOAD PORT DMA
  logic [63:0] load_words [0:255];
  int ld_beats_due;
  int ld_gap_permille;
  int ld_tail_cycles;                    // ld_valid held high with junk after a load's last beat
  int unsigned ld_accept_cycle [0:511];
  int ld_beats_taken;

  always @(posedge clk_core) begin
    if (rst_core_n && ld_valid && ld_ready) begin
      if (ld_beats_due == 0) fail("load port took a beat while no load was busy");
      ld_beats_due--;
    end
  end

  // Sends 2 x count beats of load_words from word first; stops early at a core reset.
  task automatic ld_send(input int first, input int count);
    int resets_at_start;
    resets_at_start = core_resets;
    ld_beats_taken = 0;
    @(posedge clk_core);
    for (int beat = 0; beat < 2 * count; beat++) begin
      while ($urandom_range(999) < ld_gap_permille) begin
        #(drive_ns);
        ld_valid = 1'b0;
        @(posedge clk_core);
      end
      #(drive_ns);
      ld_valid = 1'b1;
      ld_data = beat[0] ? load_words[first + beat / 2][63:32] : load_words[first + beat / 2][31:0];
      do begin
        @(posedge clk_core);
        if (core_resets != resets_at_start) begin
          #(drive_ns);
          ld_valid = 1'b0;
          return;
        end
      end while (!ld_ready);
      ld_accept_cycle[beat] = cycle;
      ld_beats_taken++;
    end

    // A source that keeps ld_valid high: ld_ready must fall at the edge that took the last beat
    for (int tail = 0; tail < ld_tail_cycles; tail++) begin
      if (tail > 0) @(posedge clk_core);
      #(drive_ns);
      ld_data = $urandom;
      if (ld_ready) fail($sformatf("ld_ready high %0d cycles after the last of %0d beats, with ld_valid held high",
                                   tail + 1, 2 * count));
    end
    if (ld_beats_taken != 2 * count)
      fail($sformatf("load port took %0d beats for a load of %0d words", ld_beats_taken, count));
    #(drive_ns);
    ld_valid = 1'b0;
    ld_data = $urandom;
  endtask

  task automatic ld_start(input int bank, input int first, input int count);
    ld_beats_due = 2 * count;
    reg_write(REG_LOAD_CONTROL, {8'h00, 8'(count - 1), 8'(first), 5'h00, 3'(bank)});
  endtask

  task automatic ld_wait_idle();
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(REG_LOAD_STATUS, status);
      polls++;
      if (polls > 100) fail($sformatf("LOAD_STATUS still busy (0x%08h) after the last beat", status));
    end while (status[0]);
    if (status[16:8] != 0) fail($sformatf("LOAD_STATUS idle with %0d words left", status[16:8]));
    if (ld_beats_due != 0) fail($sformatf("load ended with %0d beats not taken", ld_beats_due));
  endtask

  task automatic load_bank(input int bank, input int first, input int count);
    ld_start(bank, first, count);
    ld_send(first, count);
    ld_wait_idle();
  endtask

  // STREAM SOURCE
  typedef struct packed {
    logic [383:0] data;
    logic [3:0] band;
    logic [3:0] beats;
    logic produces;                      // a frame the block must filter
    logic [15:0] record;                 // case record, or 16'hFFFF
  } frame_t;

  frame_t source_queue [$];
  bit source_busy;
  bit source_abort_on_reset;
  bit source_hold;
  int source_hold_after;                 // hold before this beat of the next frame, -1 never
  int source_gap_permille;
  int source_burst_permille;
  int unsigned source_beats;
  int unsigned record_tlast_cycle [0:MAX_RECORDS-1];
  int accepted_frames [16];              // producing frames whose TLAST was taken
  int unsigned discard_tlast_cycle [$];  // TLAST of each frame that the block discards

  initial begin : source
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    @(posedge clk_core);
    forever begin
      if (source_queue.size() == 0) begin
        #(drive_ns);
        s_axis_tvalid = 1'b0;
        source_busy = 1'b0;
        @(posedge clk_core);
      end
      else begin
        source_busy = 1'b1;
        send_frame(source_queue.pop_front());
      end
    end
  end

  // Starts just after a clk_core edge and returns just after the edge that took the last beat.
  task automatic send_frame(input frame_t frame);
    int resets_at_start;
    bit burst;
    resets_at_start = core_resets;
    burst = $urandom_range(999) < source_burst_permille;
    for (int beat = 0; beat < int'(frame.beats); beat++) begin
      while (source_hold && beat == source_hold_after
             || !burst && $urandom_range(999) < source_gap_permille) begin
        #(drive_ns);
        s_axis_tvalid = 1'b0;
        @(posedge clk_core);
      end
      #(drive_ns);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = frame.data[64 * beat +: 64];
      s_axis_tuser = beat == 0 ? frame.band : 4'($urandom);
      s_axis_tlast = beat == int'(frame.beats) - 1;
      do begin
        @(posedge clk_core);
        if (source_abort_on_reset && core_resets != resets_at_start) return;
      end while (!s_axis_tready);
      source_beats++;
    end
    if (frame.record != 16'hFFFF) record_tlast_cycle[frame.record] = cycle;
    if (!frame.produces) discard_tlast_cycle.push_back(cycle);
    if (frame.produces) begin
      accepted_frames[frame.band]++;
      window_from[frame.band] = cycle + WAKE_BOUND;
      window_to[frame.band] = cycle + ISSUE_SPACING * (program_issues[frame.band] - 1);
    end
  endtask

  task automatic queue_frame(input int band, input int beats, input logic [383:0] data,
                             input bit produces, input int record);
    frame_t frame;
    frame.data = data;
    frame.band = 4'(band);
    frame.beats = 4'(beats);
    frame.produces = produces;
    frame.record = 16'(record);
    source_queue.push_back(frame);
  endtask

  task automatic wait_source_idle();
    do @(posedge clk_core); while (source_queue.size() != 0 || source_busy);
  endtask

  // TLAST beats taken, in all and since the last core reset
  int unsigned tlast_taken;
  int unsigned tlast_at_core_reset;

  always @(posedge clk_core) begin
    if (rst_core_n && s_axis_tvalid && s_axis_tready && s_axis_tlast) tlast_taken++;
  end

  // Frames of bands that have no thread
  task automatic queue_threadless(input int frames, input int beats);
    for (int index = 0; index < frames; index++)
      queue_frame($urandom_range(15, threads), beats, {$urandom, $urandom, $urandom, $urandom, random_frame()}, 1'b0,
                  16'hFFFF);
  endtask

  // Returns once s_axis has stalled for HEAD_STALL cycles in a row
  task automatic wait_head_stall(input string what);
    int unsigned start = cycle;
    int stall_run = 0;
    while (stall_run < HEAD_STALL) begin
      @(posedge clk_core);
      stall_run = s_axis_tvalid && !s_axis_tready ? stall_run + 1 : 0;
      if (cycle - start > 8000) fail($sformatf("%s: s_axis never stalled for %0d cycles in a row", what, HEAD_STALL));
    end
  endtask

  // STREAM SINK
  logic [255:0] expect_data [16][$];
  logic [255:0] expect_alt [16][$];
  int sink_mode;                         // 0 always ready, 1 random, 2 held low, 3 sink_credit beats
  int sink_credit;
  int sink_ready_permille;
  bit sink_check;                        // off while a random start state runs unknown programs
  int outputs_received;
  int unsigned last_output_cycle;
  int done_frames [16];
  int output_beat;
  logic [3:0] output_band;
  logic [255:0] output_frame;

  initial begin : sink_ready
    m_axis_tready = 1'b0;
    forever begin
      @(posedge clk_core);
      #(drive_ns);
      case (sink_mode)
        0: m_axis_tready = 1'b1;
        1: m_axis_tready = $urandom_range(999) < sink_ready_permille;
        3: m_axis_tready = sink_credit > 0;
        default: m_axis_tready = 1'b0;
      endcase
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      output_beat = 0;
    end
    else if (m_axis_tvalid && m_axis_tready) begin
      if (sink_mode == 3 && sink_credit > 0) sink_credit--;
      if (output_beat == 0) output_band = m_axis_tuser;
      else if (m_axis_tuser != output_band)
        fail($sformatf("m_axis_tuser changed from %0d to %0d inside a frame", output_band, m_axis_tuser));
      if (m_axis_tlast != (output_beat == 3))
        fail($sformatf("m_axis_tlast %0d on beat %0d of a frame of band %0d", m_axis_tlast, output_beat, output_band));
      output_frame[64 * output_beat +: 64] = m_axis_tdata;
      if (output_beat == 3) begin
        if (sink_check) check_output(output_band, output_frame);
        output_beat = 0;
      end
      else begin
        output_beat++;
      end
    end
  end

  function automatic string frame_text(input logic [255:0] frame);
    return $sformatf("%016h %016h %016h %016h", frame[63:0], frame[127:64], frame[191:128], frame[255:192]);
  endfunction

  function automatic void check_output(input logic [3:0] band, input logic [255:0] frame);
    logic [255:0] expected;
    logic [255:0] alternative;
    if (expect_data[band].size() == 0)
      fail($sformatf("unexpected output frame %0d of band %0d: %s", done_frames[band], band, frame_text(frame)));
    expected = expect_data[band].pop_front();
    alternative = expect_alt[band].pop_front();
    if (frame != expected && frame != alternative)
      fail($sformatf("output frame %0d of band %0d is %s, expected %s", done_frames[band], band,
                     frame_text(frame), frame_text(expected)));
    last_output_cycle = cycle;
    done_frames[band]++;
    outputs_received++;
  endfunction

  function automatic void expect_frame(input int band, input logic [255:0] frame, input logic [255:0] alternative);
    expect_data[band].push_back(frame);
    expect_alt[band].push_back(alternative);
  endfunction

  function automatic int pending_outputs();
    int count = 0;
    for (int band = 0; band < 16; band++) count += expect_data[band].size();
    return count;
  endfunction

  task automatic wait_outputs(input string what, input int unsigned limit);
    int unsigned start = cycle;
    while (pending_outputs() != 0 || source_queue.size() != 0 || source_busy) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        string missing = "";
        for (int band = 0; band < 16; band++)
          if (expect_data[band].size() != 0) missing = {missing, $sformatf(" band %0d: %0d", band, expect_data[band].size())};
        fail($sformatf("%s: outputs missing after %0d cycles (%s), %0d input frames queued, s_axis_tready %0d",
                       what, limit, missing, source_queue.size(), s_axis_tready));
      end
    end
    // a spurious frame would show in the next few cycles
    repeat (40) @(posedge clk_core);
  endtask

  task automatic wait_received(input int frames, input string what, input int unsigned limit);
    int unsigned start = cycle;
    while (outputs_received < frames) begin
      @(posedge clk_core);
      if (cycle - start > limit)
        fail($sformatf("%s: %0d of %0d output frames after %0d cycles", what, outputs_received, frames, limit));
    end
  endtask

  // ACTIVE-CYCLE BOUNDS
  // A thread is active only between the acceptance of its frame's TLAST and the
  // acceptance of that frame's last output beat, so counting cycles with six or
  // more bands inside that span bounds PERF_READY_CYCLES from above. From below,
  // a frame paced onto an idle thread wakes it within WAKE_BOUND cycles, and its
  // EOF cannot issue before (issues - 1) x 5 cycles after the wake-up.
  bit bounds_on;
  int program_issues [16];
  int unsigned window_from [16];
  int unsigned window_to [16];
  int unsigned busy_cycles_high;
  int unsigned busy_cycles_low;

  always @(negedge clk_core) begin
    if (bounds_on) begin
      int in_span;
      int in_window;
      in_span = 0;
      in_window = 0;
      for (int band = 0; band < 16; band++) begin
        if (accepted_frames[band] > done_frames[band]) in_span++;
        if (cycle - 1 >= window_from[band] && cycle - 1 < window_to[band]) in_window++;
      end
      if (in_span >= 6) busy_cycles_high++;
      if (in_window >= 6) busy_cycles_low++;
    end
  end

  function automatic int count_issues(input int thread);
    int issues = 0;
    for (int index = 0; index < op_region; index++) begin
      logic [31:0] word = op_shadow[thread * op_region + index];
      if (word[31:28] == OP_MAC || word[31:28] == OP_CPY) issues += int'(word[27:23]) + 1;
      else issues++;
      if (word[31:28] == OP_EOF) return issues;
    end
    return 0;
  endfunction

  // CASE FILES
  logic [63:0] image [0:CASE_WORDS-1];
  int case_enable;
  int case_records;
  int case_outputs;
  int case_sets;
  int case_lone_first;                   // records from here are sent one at a time
  logic [31:0] case_counters [COUNTERS]; // the model's counter values, where the case gives them

  task automatic case_open(input string name);
    string directory;
    string path;
    int file;
    int expected_per_band [16];
    int produced_per_band [16];
    if (!$value$plusargs("case_dir=%s", directory)) directory = "tests/cases";
    path = {directory, "/", name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("case file %s not found", path));
    $fclose(file);
    for (int index = 0; index < CASE_WORDS; index++) image[index] = '0;
    $readmemh(path, image);
    if (image[0] != CASE_MAGIC) fail($sformatf("case file %s has no magic word", path));
    if (int'(image[1]) != threads)
      fail($sformatf("case %s is for %0d threads, the block has %0d", name, image[1], threads));
    case_enable = int'(image[2]);
    case_records = int'(image[3]);
    case_outputs = int'(image[4]);
    case_sets = int'(image[7]);
    case_lone_first = int'(image[8]);
    for (int index = 0; index < COUNTERS; index++) case_counters[index] = image[CASE_COUNTERS + index][31:0];
    if (case_records > MAX_RECORDS || case_outputs > MAX_OUTPUTS)
      fail($sformatf("case %s: %0d records and %0d outputs do not fit", name, case_records, case_outputs));
    for (int band = 0; band < 16; band++) begin
      expected_per_band[band] = 0;
      produced_per_band[band] = 0;
    end
    for (int record = 0; record < case_records; record++) begin
      if (record_produces(record)) produced_per_band[record_band(record)]++;
    end
    for (int output_index = 0; output_index < case_outputs; output_index++)
      expected_per_band[image[CASE_OUTPUTS + 8 * output_index][3:0]]++;
    for (int band = 0; band < 16; band++)
      if (expected_per_band[band] != produced_per_band[band])
        fail($sformatf("case %s: band %0d has %0d valid frames but %0d expected outputs", name, band,
                       produced_per_band[band], expected_per_band[band]));
    $display("case %s: %0d frames, %0d outputs, enable 0x%02h, model issues %0d, model frame-set cycles %0d",
             name, case_records, case_outputs, case_enable, image[6], image[5]);
  endtask

  function automatic int record_band(input int record);
    return int'(image[CASE_INPUTS + 8 * record][3:0]);
  endfunction

  function automatic int record_beats(input int record);
    return int'(image[CASE_INPUTS + 8 * record][11:8]);
  endfunction

  function automatic logic [383:0] record_data(input int record);
    logic [383:0] data;
    for (int beat = 0; beat < 6; beat++) data[64 * beat +: 64] = image[CASE_INPUTS + 8 * record + 1 + beat];
    return data;
  endfunction

  function automatic bit record_produces(input int record);
    int band = record_band(record);
    return record_beats(record) == 4 && band < threads && case_enable[band];
  endfunction

  function automatic logic [63:0] case_bank_word(input int bank, input int word);
    return image[CASE_BANKS + 256 * bank + word];
  endfunction

  function automatic logic [63:0] case_final_state(input int bank, input int word);
    return image[CASE_FINAL_STATE + 256 * (bank - 2) + word];
  endfunction

  // Each thread's words up to its last non-zero one
  task automatic case_program();
    for (int thread = 0; thread < threads; thread++) begin
      int last = -1;
      for (int index = 0; index < op_region; index++)
        if (image[CASE_OPS + thread * op_region + index][31:0] != 0) last = index;
      for (int index = 0; index <= last; index++) begin
        int address = thread * op_region + index;
        logic [31:0] word = image[CASE_OPS + address][31:0];
        if (!op_known[address] || op_shadow[address] != word) write_op(address, word);
      end
      program_issues[thread] = count_issues(thread);
    end
  endtask

  task automatic case_banks();
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < 256; word++) load_words[word] = case_bank_word(bank, word);
      load_bank(bank, 0, 256);
    end
  endtask

  task automatic case_expect();
    for (int output_index = 0; output_index < case_outputs; output_index++) begin
      int base = CASE_OUTPUTS + 8 * output_index;
      logic [255:0] frame = {image[base + 4], image[base + 3], image[base + 2], image[base + 1]};
      expect_frame(int'(image[base][3:0]), frame, frame);
    end
  endtask

  task automatic queue_record(input int record);
    queue_frame(record_band(record), record_beats(record), record_data(record), record_produces(record), record);
  endtask

  task automatic case_setup();
    case_program();
    case_banks();
    reg_write(REG_THREAD_ENABLE, case_enable);
  endtask

  task automatic check_state_banks();
    for (int bank = 2; bank < 4; bank++) begin
      for (int word = 0; word < 256; word++) begin
        logic [63:0] data;
        read_bank_word(bank, word, data);
        if (data != case_final_state(bank, word))
          fail($sformatf("state bank %0d word %0d is %016h, expected %016h", bank - 2, word, data,
                         case_final_state(bank, word)));
      end
    end
  endtask

  // SMALL PROGRAMS
  function automatic logic [31:0] op_ld(input int register, input int source);
    return {OP_LD, 2'(register), 2'(source), 24'h0};
  endfunction

  function automatic logic [31:0] op_st(input int register, input int destination);
    return {OP_ST, 2'(register), 2'(destination), 24'h0};
  endfunction

  function automatic logic [31:0] op_mac(input int count);
    return {OP_MAC, 5'(count - 1), 23'h0};
  endfunction

  function automatic logic [31:0] op_cpy(input int count);
    return {OP_CPY, 5'(count - 1), 23'h0};
  endfunction

  function automatic logic [31:0] op_eof();
    return {OP_EOF, 28'h0};
  endfunction

  logic [31:0] program_words [$];

  task automatic write_program(input int thread);
    for (int index = 0; index < program_words.size(); index++) begin
      int address = thread * op_region + index;
      if (!op_known[address] || op_shadow[address] != program_words[index]) write_op(address, program_words[index]);
    end
    program_issues[thread] = count_issues(thread);
  endtask

  // Output word w is input word 3 - w
  function automatic void reverse_program();
    program_words = {op_ld(0, 1), op_ld(1, 1), op_ld(2, 1), op_ld(3, 1),
                     op_st(3, 0), op_st(2, 0), op_st(1, 0), op_st(0, 0), op_eof()};
  endfunction

  // Output equals input; word 0 differs from the reverse program's
  function automatic void identity_program();
    program_words = {op_ld(1, 1), op_ld(2, 1), op_ld(3, 1), op_ld(0, 1),
                     op_st(1, 0), op_st(2, 0), op_st(3, 0), op_st(0, 0), op_eof()};
  endfunction

  function automatic logic [255:0] reversed(input logic [255:0] frame);
    return {frame[63:0], frame[127:64], frame[191:128], frame[255:192]};
  endfunction

  function automatic logic [255:0] random_frame();
    logic [255:0] frame;
    for (int word = 0; word < 8; word++) frame[32 * word +: 32] = $urandom;
    return frame;
  endfunction

  // Sends one frame through a thread running the reverse program and checks it.
  task automatic reverse_probe(input int thread, input string what);
    logic [255:0] frame = random_frame();
    expect_frame(thread, reversed(frame), reversed(frame));
    queue_frame(thread, 4, {128'h0, frame}, 1'b1, 16'hFFFF);
    wait_outputs(what, 4000);
  endtask

  task automatic check_reset_values(input string what);
    logic [31:0] id;
    reg_read(REG_ID, id);
    if (id != ID_BASE + 32'(threads)) fail($sformatf("%s: ID reads 0x%08h", what, id));
    reg_expect(REG_THREAD_ENABLE, 0, {what, ": THREAD_ENABLE"});
    reg_expect(REG_FRAME_DONE, 0, {what, ": FRAME_DONE"});
    reg_expect(REG_IRQ_ENABLE, 0, {what, ": IRQ_ENABLE"});
    reg_expect(REG_LOAD_CONTROL, 0, {what, ": LOAD_CONTROL"});
    reg_expect(REG_LOAD_STATUS, 0, {what, ": LOAD_STATUS"});
    reg_expect(REG_PERF_READY_CYCLES, 0, {what, ": PERF_READY_CYCLES"});
    reg_expect(REG_PERF_ISSUED, 0, {what, ": PERF_ISSUED"});
    reg_expect(REG_THREAD_ACTIVE, 0, {what, ": THREAD_ACTIVE"});
    reg_expect(REG_EVENT_BANK_CONFLICT, 0, {what, ": EVENT_BANK_CONFLICT"});
    reg_expect(REG_EVENT_WRITE_THROUGH, 0, {what, ": EVENT_WRITE_THROUGH"});
    reg_expect(REG_EVENT_WAKE, 0, {what, ": EVENT_WAKE"});
    // every thread is disabled after the reset, so each frame ended since then is discarded
    expect_discarded(tlast_taken - tlast_at_core_reset, what);
    if (irq_frame_done) fail($sformatf("%s: irq_frame_done high", what));
  endtask

  task automatic expect_discarded(input int unsigned expected, input string what);
    logic [31:0] count;
    reg_read(REG_EVENT_FRAME_DISCARDED, count);
    if (count !== expected) fail($sformatf("%s: EVENT_FRAME_DISCARDED reads %0d, expected %0d", what, count, expected));
  endtask

  // Event and performance counters in the order of the case file
  localparam logic [15:0] COUNTER_ADDRESS [COUNTERS] = '{REG_PERF_READY_CYCLES, REG_PERF_ISSUED,
      REG_EVENT_BANK_CONFLICT, REG_EVENT_WRITE_THROUGH, REG_EVENT_WAKE, REG_EVENT_FRAME_DISCARDED};

  function automatic string counter_name(input int index);
    case (index)
      0: return "PERF_READY_CYCLES";
      1: return "PERF_ISSUED";
      2: return "EVENT_BANK_CONFLICT";
      3: return "EVENT_WRITE_THROUGH";
      4: return "EVENT_WAKE";
      default: return "EVENT_FRAME_DISCARDED";
    endcase
  endfunction

  // Each counter against the model's value, the first four within slack counts
  task automatic expect_counters(input logic [31:0] expected [COUNTERS], input int slack, input string what);
    logic [31:0] count;
    string text = "";
    for (int index = 0; index < COUNTERS; index++) begin
      int allowed = index < 4 ? slack : 0;
      reg_read(COUNTER_ADDRESS[index], count);
      text = {text, $sformatf(" %s %0d (model %0d)", counter_name(index), count, expected[index])};
      if (longint'(count) > longint'(expected[index]) + allowed || longint'(count) < longint'(expected[index]) - allowed)
        fail($sformatf("%s: %s reads %0d, the model gives %0d%s", what, counter_name(index), count, expected[index],
                       allowed == 0 ? "" : $sformatf(" within %0d", allowed)));
    end
    $display("%s:%s", what, text);
  endtask

  function automatic int case_discards();
    int count = 0;
    for (int record = 0; record < case_records; record++)
      if (!record_produces(record)) count++;
    return count;
  endfunction

  task automatic expect_irq(input bit level, input string what);
    // the interrupt follows the core register within four clk_cfg cycles
    repeat (5) @(posedge clk_cfg);
    if (irq_frame_done !== level) fail($sformatf("%s: irq_frame_done is %0d", what, irq_frame_done));
  endtask

  // TESTS
  task automatic test_workload();
    logic [31:0] ready_cycles;
    logic [31:0] issued;
    logic [31:0] conflicts;
    logic [31:0] write_throughs;
    logic [31:0] wakes;
    int unsigned set_cycles;
    int unsigned worst_set_cycles = 0;
    int per_set;
    int permille;
    string name;
    if (!$value$plusargs("case=%s", name)) name = "workload";
    case_open(name);
    if (case_sets == 0) fail($sformatf("case %s gives no frame sets", name));
    per_set = case_records / case_sets;
    case_setup();
    reg_write(REG_CONTROL, 32'h1);
    case_expect();
    sink_mode = 0;
    source_gap_permille = 0;
    bounds_on = 1'b1;
    for (int set = 0; set < case_sets; set++) begin
      int unsigned last_tlast = 0;
      int unsigned last_output;
      int outputs_before = outputs_received;
      int set_outputs = 0;
      for (int record = set * per_set; record < (set + 1) * per_set; record++) begin
        queue_record(record);
        if (record_produces(record)) set_outputs++;
      end
      wait_source_idle();
      for (int record = set * per_set; record < (set + 1) * per_set; record++)
        if (record_tlast_cycle[record] > last_tlast) last_tlast = record_tlast_cycle[record];
      while (outputs_received < outputs_before + set_outputs) begin
        @(posedge clk_core);
        if (cycle - last_tlast > 20000) fail($sformatf("frame set %0d not finished", set));
      end
      last_output = last_output_cycle;
      set_cycles = last_output - last_tlast;
      $display("frame set %0d: last TLAST at cycle %0d, last output beat at cycle %0d, %0d cycles",
               set, last_tlast, last_output, set_cycles);
      if (set_cycles > worst_set_cycles) worst_set_cycles = set_cycles;
    end
    wait_outputs("workload", 1000);
    bounds_on = 1'b0;

    reg_read(REG_PERF_READY_CYCLES, ready_cycles);
    reg_read(REG_PERF_ISSUED, issued);
    reg_read(REG_EVENT_BANK_CONFLICT, conflicts);
    reg_read(REG_EVENT_WRITE_THROUGH, write_throughs);
    reg_read(REG_EVENT_WAKE, wakes);
    permille = ready_cycles == 0 ? 0 : int'((64'(issued) * 1000) / 64'(ready_cycles));
    $display("PERF_ISSUED %0d, PERF_READY_CYCLES %0d", issued, ready_cycles);
    $display("FIGURE issue_permille %0d", permille);
    $display("FIGURE frame_set_cycles %0d", worst_set_cycles);
    $display("COVER bank_conflict %0d", conflicts);
    $display("COVER write_through %0d", write_throughs);
    $display("COVER thread_wake %0d", wakes);
    $display("bench count of cycles with 6 or more bands busy: at most %0d (TLAST to last output beat), at least %0d (wake-up within %0d cycles, %0d cycles an issue)",
             busy_cycles_high, busy_cycles_low, WAKE_BOUND, ISSUE_SPACING);

    if (conflicts == 0) fail("bank-conflict cover never hit");
    if (write_throughs == 0) fail("write-through cover never hit");
    if (wakes == 0) fail("thread-wake cover never hit");
    if (wakes != case_outputs) fail($sformatf("EVENT_WAKE counts %0d wake-ups for %0d frames", wakes, case_outputs));
    if (ready_cycles > busy_cycles_high || ready_cycles < busy_cycles_low)
      fail($sformatf("PERF_READY_CYCLES %0d outside the bench's bounds %0d to %0d", ready_cycles,
                     busy_cycles_low, busy_cycles_high));
    if (issued > ready_cycles) fail("PERF_ISSUED exceeds PERF_READY_CYCLES");
    if (permille < 800) fail($sformatf("issue rate %0d permille under 800", permille));
    if (worst_set_cycles > 1400) fail($sformatf("frame set took %0d cycles, over 1400", worst_set_cycles));
    expect_counters(case_counters, MODEL_SLACK, "counters of the paced sets");
    check_state_banks();
  endtask

  task automatic run_case(input string name);
    int lone_first;
    int outputs;
    case_open(name);
    case_setup();
    case_expect();
    lone_first = case_lone_first == 0 ? case_records : case_lone_first;
    outputs = outputs_received;
    for (int record = 0; record < lone_first; record++) begin
      queue_record(record);
      if (record_produces(record)) outputs++;
    end
    wait_received(outputs, name, 60000);

    // A thread alone issues every five cycles, so the model gives every count exactly
    if (lone_first < case_records) begin
      wait_source_idle();
      reg_write(REG_CONTROL, 32'h1);
      for (int record = lone_first; record < case_records; record++) begin
        queue_record(record);
        if (record_produces(record)) outputs++;
        wait_received(outputs, $sformatf("%s, frame %0d sent alone", name, record), 20000);
      end
      expect_counters(case_counters, 0, $sformatf("%s, %0d frames sent alone", name, case_records - lone_first));
    end
    wait_outputs(name, 1000);
    check_state_banks();
  endtask

  task automatic test_random();
    string name;
    if (!$value$plusargs("case=%s", name)) name = "random1";
    source_gap_permille = 300;
    source_burst_permille = 300;
    sink_mode = 1;
    sink_ready_permille = 700;
    ld_gap_permille = 200;
    run_case(name);
  endtask

  task automatic test_saturate();
    sink_mode = 1;
    sink_ready_permille = 850;
    source_gap_permille = 100;
    run_case("saturate");
  endtask

  // m_axis_tready held low while the first four frames of every band go in, one band after
  // the other in each round. Each band then has both output halves waiting to be sent and
  // two more frames in its input slots, so a thread that started a frame on an unsent half
  // would overwrite output that is still queued behind the other bands. A fifth frame of a
  // band must stop the stream.
  task automatic test_backpressure();
    string name;
    int band_records [16][$];
    int order [$];
    int rounds = 4;
    int held_low = 0;
    int stall_run = 0;
    int most = 0;
    bit stalled = 1'b0;
    if (!$value$plusargs("case=%s", name)) name = "random1";
    case_open(name);
    case_setup();
    case_expect();
    for (int record = 0; record < case_records; record++)
      if (record_produces(record)) band_records[record_band(record)].push_back(record);
    for (int band = 0; band < threads; band++) begin
      if (band_records[band].size() < rounds)
        fail($sformatf("case %s has %0d frames of band %0d, the test needs %0d", name, band_records[band].size(),
                       band, rounds));
      if (band_records[band].size() > most) most = band_records[band].size();
    end
    for (int round = 0; round < rounds; round++)
      for (int band = 0; band < threads; band++) order.push_back(band_records[band][round]);
    for (int record = 0; record < case_records; record++)
      if (!(record inside {order})) order.push_back(record);
    sink_mode = 2;
    source_gap_permille = 0;
    foreach (order[position]) queue_record(order[position]);

    while (stall_run < 2000 && held_low < 40000) begin
      @(posedge clk_core);
      held_low++;
      if (s_axis_tvalid && !s_axis_tready) begin
        stalled = 1'b1;
        stall_run++;
      end
      else begin
        stall_run = 0;
      end
    end
    if (most > rounds && stall_run < 2000)
      fail($sformatf("input stream did not stop with a fifth frame of a band and m_axis_tready low"));
    if (most <= rounds && stalled) fail("input stream stopped with four frames a band");
    if (pending_outputs() != case_outputs) fail("an output frame was taken while m_axis_tready was low");
    $display("%0d frames a band sent first, s_axis stalled %s, m_axis_tready released at cycle %0d", rounds,
             stall_run >= 2000 ? "until released" : "never", cycle);
    sink_mode = 1;
    sink_ready_permille = 500;
    wait_outputs("backpressure", 60000);
  endtask

  // Discarded frames, and the rest of a frame cut by a core reset
  task automatic test_discard();
    logic [383:0] junk;
    logic [255:0] frame;
    int band;
    int unsigned beats_before;
    int unsigned discarded;
    source_gap_permille = 200;
    sink_mode = 1;
    sink_ready_permille = 800;
    run_case("disabled");
    expect_discarded(case_discards(), "disabled case");

    case_open("partial");
    case_program();
    case_banks();
    band = $urandom_range(threads - 1);
    for (int word = 0; word < 12; word++) junk[32 * word +: 32] = $urandom;
    source_abort_on_reset = 1'b0;
    source_gap_permille = 0;
    source_hold_after = 2;
    source_hold = 1'b1;
    beats_before = source_beats;
    queue_frame(band, 4, junk, 1'b0, 16'hFFFF);
    while (source_beats < beats_before + 2) @(posedge clk_core);
    repeat (4) @(posedge clk_core);
    if (s_axis_tvalid) fail("bench source did not hold the frame");
    core_reset(CORE_RESET_CYCLES);
    reg_write(REG_THREAD_ENABLE, case_enable);
    source_hold = 1'b0;
    wait_source_idle();
    source_abort_on_reset = 1'b1;
    source_hold_after = -1;
    source_gap_permille = 200;
    case_expect();
    for (int record = 0; record < case_records; record++) queue_record(record);
    wait_outputs("partial", 60000);
    check_state_banks();
    // the core reset cleared the count, and the rest of the cut frame is one short frame
    discarded = 1 + case_discards();
    expect_discarded(discarded, "partial case");

    // a frame waiting at the FIFO head behind the two full slots of its band
    band = $urandom_range(threads - 1);
    reverse_program();
    write_program(band);
    reg_write(REG_THREAD_ENABLE, 32'(1) << band);
    source_gap_permille = 0;
    sink_mode = 2;
    for (int index = 0; index < 4; index++) begin
      frame = random_frame();
      expect_frame(band, reversed(frame), reversed(frame));
      queue_frame(band, 4, {128'h0, frame}, 1'b1, 16'hFFFF);
    end
    queue_frame(band, 4, {128'h0, random_frame()}, 1'b0, 16'hFFFF);
    queue_threadless(8, 6);
    wait_head_stall($sformatf("fifth frame of band %0d", band));
    expect_discarded(discarded, $sformatf("fifth frame of band %0d waiting at the head", band));
    reg_write(REG_THREAD_ENABLE, 32'h0);
    wait_source_idle();
    discarded += 1 + 8;
    expect_discarded(discarded, $sformatf("band %0d disabled under its waiting frame", band));

    // a short frame of the band enabled again, waiting at the head until a slot frees
    reg_write(REG_THREAD_ENABLE, 32'(1) << band);
    queue_frame(band, $urandom_range(3, 1), {$urandom, $urandom, $urandom, $urandom, random_frame()}, 1'b0, 16'hFFFF);
    queue_threadless(8, 6);
    wait_head_stall($sformatf("short frame of band %0d", band));
    expect_discarded(discarded, $sformatf("short frame of band %0d waiting at the head", band));
    sink_mode = 0;
    wait_outputs("frames of a band ahead of its short frame", 8000);
    discarded += 1 + 8;
    expect_discarded(discarded, $sformatf("short frame of band %0d after it waited", band));

    discard_clear(band);
  endtask

  // Clearing writes of CONTROL with the stream idle and while a frame is discarded in every cycle. The
  // bench cannot see the clearing edge, only that it lies between the request and the acknowledge. A
  // frame whose TLAST is taken after the acknowledge is counted after the clear. One taken before the
  // request has left the FIFO head before the clear, because the request waits a clk_cfg cycle in the
  // pin register and discarded beats leave the head at the rate they are taken. Band runs the reverse
  // program with its slots empty.
  task automatic discard_clear(input int band);
    int unsigned first;
    int unsigned last;
    int unsigned at_request;
    int unsigned at_acknowledge;
    int unsigned request_cycle;
    int unsigned acknowledge_cycle;
    int unsigned tlast_before;
    int behind;
    int low;
    int high;
    logic [31:0] count;
    logic [255:0] frame;
    reg_write(REG_CONTROL, 32'h1);
    expect_discarded(0, "clearing write with the stream idle");
    reg_expect(REG_EVENT_WAKE, 0, "EVENT_WAKE after the same clearing write");

    source_gap_permille = 0;
    first = tlast_taken;
    last = first + STREAM_FRAMES;
    queue_threadless(STREAM_FRAMES, 1);
    while (tlast_taken < first + 10) @(posedge clk_core);
    fork
      reg_write(REG_CONTROL, 32'h1);
      begin
        @(posedge cfg_req);
        at_request = tlast_taken;
        @(posedge cfg_ack);
        at_acknowledge = tlast_taken;
      end
    join
    if (last - at_acknowledge < 10) fail("discarded frames ran out before the clearing write was acknowledged");
    wait_source_idle();
    reg_read(REG_EVENT_FRAME_DISCARDED, count);
    $display("clear through discarded frames: EVENT_FRAME_DISCARDED %0d, %0d frames ended after the acknowledge, %0d after the request",
             count, last - at_acknowledge, last - at_request);
    if (count < last - at_acknowledge || count > last - at_request)
      fail($sformatf("EVENT_FRAME_DISCARDED reads %0d after a clear, expected %0d to %0d", count,
                     last - at_acknowledge, last - at_request));

    // A short frame's first beat waits for a slot of its band, whose thread cannot run while both
    // output halves wait on m_axis. Nothing behind it leaves the FIFO head, so a clear takes none of
    // the discarded frames already taken behind it.
    sink_mode = 2;
    for (int index = 0; index < 4; index++) begin
      frame = random_frame();
      expect_frame(band, reversed(frame), reversed(frame));
      queue_frame(band, 4, {128'h0, frame}, 1'b1, 16'hFFFF);
    end
    wait_source_idle();
    tlast_before = tlast_taken;
    queue_frame(band, 1, {$urandom, $urandom, $urandom, $urandom, random_frame()}, 1'b0, 16'hFFFF);
    queue_threadless(8, 1);
    wait_head_stall($sformatf("short frame of band %0d behind its full slots", band));
    behind = int'(tlast_taken - tlast_before) - 1;
    $display("clearing write with %0d discarded frames taken behind a short frame of band %0d waiting for a slot",
             behind, band);
    if (behind < 1) fail("no discarded frame was taken behind the waiting first beat");
    reg_write(REG_CONTROL, 32'h1);
    expect_discarded(0, $sformatf("clearing write with %0d discarded frames taken behind a first beat that waits for a slot",
                                  behind));
    sink_mode = 0;
    wait_outputs("frames of a band ahead of a waiting short frame", 8000);
    expect_discarded(1 + 8, "frames behind the waiting first beat, counted after the clear");

    // Discarded frames with valid frames of every band among them, counted in full and then through
    // a clear. Each band gets a frame about every 200 cycles, so its first beat finds a free slot and
    // the bound on the head applies to the discarded frames behind it.
    reverse_program();
    for (int thread = 0; thread < threads; thread++) write_program(thread);
    reg_write(REG_THREAD_ENABLE, 32'((64'(1) << threads) - 1));
    reg_write(REG_CONTROL, 32'h1);
    discard_tlast_cycle.delete();
    queue_mixed_stream();
    wait_outputs("valid frames among discarded ones", 8000);
    expect_discarded(discard_tlast_cycle.size(), "discarded frames among valid ones");
    discard_tlast_cycle.delete();
    queue_mixed_stream();
    while (discard_tlast_cycle.size() < STREAM_FRAMES / 2) @(posedge clk_core);
    fork
      reg_write(REG_CONTROL, 32'h1);
      begin
        @(posedge cfg_req);
        request_cycle = cycle;
        @(posedge cfg_ack);
        acknowledge_cycle = cycle;
      end
    join
    wait_outputs("valid frames among discarded ones", 8000);
    low = 0;
    high = 0;
    foreach (discard_tlast_cycle[index]) begin
      if (discard_tlast_cycle[index] > acknowledge_cycle) low++;
      if (discard_tlast_cycle[index] + HEAD_LEAVE_BOUND >= request_cycle) high++;
    end
    reg_read(REG_EVENT_FRAME_DISCARDED, count);
    $display("clear through discarded and valid frames: EVENT_FRAME_DISCARDED %0d, expected %0d to %0d", count, low, high);
    if (low < 10 || discard_tlast_cycle.size() - high < 10)
      fail("discarded frames did not run through the clearing write");
    if (count < low || count > high)
      fail($sformatf("EVENT_FRAME_DISCARDED reads %0d after a clear among valid frames, expected %0d to %0d", count,
                     low, high));
  endtask

  // One-beat frames of bands without a thread, and every 24th a valid frame of the next band
  task automatic queue_mixed_stream();
    logic [255:0] frame;
    for (int index = 0; index < STREAM_FRAMES; index++) begin
      if (index % 24 == 12) begin
        frame = random_frame();
        expect_frame(index / 24 % threads, reversed(frame), reversed(frame));
        queue_frame(index / 24 % threads, 4, {128'h0, frame}, 1'b1, 16'hFFFF);
      end
      else begin
        queue_threadless(1, 1);
      end
    end
  endtask

  // Load port under thread activity, then a core reset in the cycle of a load-port write
  task automatic test_load();
    int reset_beat;
    int first;
    int count;
    int unsigned reset_cycle;
    logic [63:0] old_words [0:255];
    logic [63:0] new_words [0:255];
    logic [63:0] data;
    case_open("workload");
    case_setup();
    case_expect();
    source_gap_permille = 100;
    sink_mode = 1;
    sink_ready_permille = 800;
    ld_gap_permille = 300;
    for (int record = 0; record < case_records; record++) queue_record(record);
    // identical coefficients reloaded while every thread reads them, ld_valid held after each load
    repeat (200) @(posedge clk_core);
    ld_tail_cycles = 12;
    for (int bank = 0; bank < 2; bank++) begin
      for (int word = 0; word < 256; word++) load_words[word] = case_bank_word(bank, word);
      load_bank(bank, 0, 256);
    end
    wait_outputs("load", 60000);

    // short loads into an idle bank, the source holding ld_valid high after the last beat
    for (int round = 0; round < 6; round++) begin
      int bank = round % 2;
      count = 1 + round / 2;
      first = $urandom_range(256 - count);
      ld_gap_permille = round < 2 ? 0 : 500;
      for (int word = 0; word < 256; word++) load_words[word] = case_bank_word(bank, word);
      load_bank(bank, first, count);
    end
    ld_tail_cycles = 0;

    // new words for one region of state bank 1, cut by a core reset
    first = bank_region * $urandom_range(256 / bank_region - 1);
    count = bank_region;
    for (int word = 0; word < 256; word++) begin
      old_words[word] = case_final_state(3, word);
      new_words[word] = {$urandom, $urandom};
      load_words[word] = new_words[word];
    end
    reset_beat = $urandom_range(2 * count - 20, 40);
    ld_gap_permille = 0;
    ld_start(3, first, count);
    fork
      ld_send(first, count);
      begin
        while (ld_beats_taken < reset_beat) @(posedge clk_core);
        #0.4;
        reset_cycle = cycle;
        assert_core_reset();
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #0.4;
        rst_core_n = 1'b1;
      end
    join
    $display("core reset asserted at cycle %0d after %0d of %0d load beats", reset_cycle, ld_beats_taken, 2 * count);

    // present a beat in the first cycle after the reset; no load is busy
    #(drive_ns);
    ld_valid = 1'b1;
    ld_data = $urandom;
    repeat (20) @(posedge clk_core);
    #(drive_ns);
    ld_valid = 1'b0;
    wait_core_out_of_reset();

    for (int bank = 0; bank < 2; bank++)
      for (int word = 0; word < 256; word++) begin
        read_bank_word(bank, word, data);
        if (data != case_bank_word(bank, word))
          fail($sformatf("coefficient bank %0d word %0d is %016h, expected %016h", bank, word, data,
                         case_bank_word(bank, word)));
      end
    for (int word = 0; word < 256; word++) begin
      read_bank_word(2, word, data);
      if (data != case_final_state(2, word))
        fail($sformatf("state bank 0 word %0d is %016h, expected %016h", word, data, case_final_state(2, word)));
    end
    for (int word = 0; word < 256; word++) begin
      read_bank_word(3, word, data);
      for (int half = 0; half < 2; half++) begin
        int beat = 2 * (word - first) + half;
        logic [31:0] got = data[32 * half +: 32];
        logic [31:0] old_half = old_words[word][32 * half +: 32];
        logic [31:0] new_half = new_words[word][32 * half +: 32];
        if (word < first || word >= first + count || beat >= ld_beats_taken) begin
          if (got != old_half)
            fail($sformatf("state bank 1 word %0d half %0d is %08h, expected the old %08h", word, half, got, old_half));
        end
        else if (reset_cycle - ld_accept_cycle[beat] >= LOAD_SETTLE) begin
          if (got != new_half)
            fail($sformatf("state bank 1 word %0d half %0d is %08h, expected the loaded %08h", word, half, got, new_half));
        end
        else if (got != old_half && got != new_half) begin
          fail($sformatf("state bank 1 word %0d half %0d is %08h, neither old %08h nor new %08h", word, half, got,
                         old_half, new_half));
        end
      end
    end
    check_frame_buffer();
    for (int index = 0; index < 256; index++) begin
      logic [31:0] word;
      if (!op_known[index]) continue;
      reg_read(REG_OP_LIST + 16'(index), word);
      if (word != op_shadow[index]) fail($sformatf("op list word %0d is %08h, expected %08h", index, word, op_shadow[index]));
    end
  endtask

  // Each band's slots hold its last two input frames and its halves its last two outputs, in either order.
  task automatic check_frame_buffer();
    for (int band = 0; band < threads; band++) begin
      logic [255:0] inputs [$];
      logic [255:0] outputs [$];
      logic [255:0] slot [4];
      for (int record = 0; record < case_records; record++)
        if (record_band(record) == band && record_produces(record)) begin
          logic [383:0] data = record_data(record);
          inputs.push_back(data[255:0]);
        end
      for (int output_index = 0; output_index < case_outputs; output_index++) begin
        int base = CASE_OUTPUTS + 8 * output_index;
        if (int'(image[base][3:0]) == band)
          outputs.push_back({image[base + 4], image[base + 3], image[base + 2], image[base + 1]});
      end
      if (inputs.size() < 2) continue;
      for (int part = 0; part < 4; part++)
        for (int word = 0; word < 4; word++) begin
          logic [63:0] data;
          read_bank_word(4, 16 * band + 4 * part + word, data);
          slot[part][64 * word +: 64] = data;
        end
      if (!(slot[0] == inputs[$] && slot[1] == inputs[$ - 1] || slot[1] == inputs[$] && slot[0] == inputs[$ - 1]))
        fail($sformatf("input slots of band %0d do not hold its last two frames", band));
      if (!(slot[2] == outputs[$] && slot[3] == outputs[$ - 1] || slot[3] == outputs[$] && slot[2] == outputs[$ - 1]))
        fail($sformatf("output halves of band %0d do not hold its last two outputs", band));
    end
  endtask

  task automatic test_regport();
    logic [31:0] data;
    logic [63:0] word_data;
    logic [31:0] mask;
    logic [255:0] frame;
    logic [255:0] old_result;
    logic [255:0] new_result;
    logic [15:0] unmapped [7] = '{16'h0002, 16'h00FF, 16'h010D, 16'h0FFF, 16'h3000, 16'h2A00, 16'hFFFF};
    int first_thread;
    int second_thread;
    bit landed_while_active;
    mask = 32'((64'(1) << threads) - 1);
    cfg_late_min_ns = 19.5;
    cfg_late_max_ns = 19.5;

    // identity, local and unmapped registers
    reg_expect(REG_ID, ID_BASE + 32'(threads), "ID");
    reg_expect(REG_STATUS, 0, "STATUS");
    foreach (unmapped[position]) begin
      reg_write(unmapped[position], $urandom);
      reg_expect(unmapped[position], 0, $sformatf("unmapped address 0x%04h", unmapped[position]));
    end
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_BASE + 32'(threads), "ID after a write");
    reg_write(REG_EVENT_FRAME_DISCARDED, $urandom);
    reg_expect(REG_EVENT_FRAME_DISCARDED, 0, "EVENT_FRAME_DISCARDED after a write");
    reg_write(REG_THREAD_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_THREAD_ENABLE, mask, "THREAD_ENABLE");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, mask, "IRQ_ENABLE");
    for (int round = 0; round < 8; round++) begin
      data = $urandom & mask;
      reg_write(REG_IRQ_ENABLE, data);
      reg_expect(REG_IRQ_ENABLE, data, "IRQ_ENABLE");
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_THREAD_ENABLE, 32'h0);
    reg_write(REG_CONTROL, 32'h1);
    reg_expect(REG_CONTROL, 0, "CONTROL");

    // a load: descriptor, busy status, a rewrite that is ignored, then the words
    for (int word = 0; word < 256; word++) load_words[word] = {$urandom, $urandom};
    ld_start(2, 200, 5);
    reg_expect(REG_LOAD_CONTROL, {8'h00, 8'd4, 8'd200, 8'h02}, "LOAD_CONTROL");
    reg_expect(REG_LOAD_STATUS, {15'h0, 9'd5, 7'h0, 1'b1}, "LOAD_STATUS while busy");
    reg_write(REG_LOAD_CONTROL, {8'h00, 8'd9, 8'd10, 8'h03});
    reg_expect(REG_LOAD_STATUS, {15'h0, 9'd5, 7'h0, 1'b1}, "LOAD_STATUS after a write during the load");
    ld_gap_permille = 500;
    ld_tail_cycles = 20;
    ld_send(200, 5);
    ld_tail_cycles = 0;
    ld_wait_idle();
    for (int word = 200; word < 205; word++) begin
      read_bank_word(2, word, word_data);
      if (word_data != load_words[word])
        fail($sformatf("state bank 0 word %0d is %016h after the load, expected %016h", word, word_data, load_words[word]));
    end

    // op list of an idle thread rewritten, word 0 included
    first_thread = 2 % threads;
    second_thread = 3 % threads;
    reverse_program();
    write_program(first_thread);
    reg_write(REG_THREAD_ENABLE, 32'(1) << first_thread);
    reverse_probe(first_thread, "reverse program");
    identity_program();
    write_program(first_thread);
    frame = random_frame();
    expect_frame(first_thread, frame, frame);
    queue_frame(first_thread, 4, {128'h0, frame}, 1'b1, 16'hFFFF);
    wait_outputs("rewritten program", 4000);

    // op list of a running thread: word 8 sends input word 0 instead of 3 to output word 0
    program_words = {op_ld(0, 1), op_ld(1, 1), op_ld(2, 1), op_ld(3, 1),
                     op_mac(32), op_mac(32), op_mac(32), op_mac(32),
                     op_st(3, 0), op_st(2, 0), op_st(1, 0), op_st(0, 0), op_eof()};
    write_program(second_thread);
    reg_write(REG_THREAD_ENABLE, (32'(1) << first_thread) | (32'(1) << second_thread));
    frame = random_frame();
    old_result = reversed(frame);
    new_result = {old_result[255:64], frame[63:0]};
    expect_frame(second_thread, old_result, new_result);
    queue_frame(second_thread, 4, {128'h0, frame}, 1'b1, 16'hFFFF);
    do reg_read(REG_THREAD_ACTIVE, data); while (!data[second_thread] && pending_outputs() != 0);
    write_op(second_thread * op_region + 8, op_st(0, 0));
    reg_read(REG_THREAD_ACTIVE, data);
    landed_while_active = data[second_thread];
    wait_outputs("op list written while running", 8000);
    $display("op list write %s the thread was active", landed_while_active ? "landed while" : "came after");
    frame = random_frame();
    old_result = reversed(frame);
    new_result = {old_result[255:64], frame[63:0]};
    expect_frame(second_thread, new_result, new_result);
    queue_frame(second_thread, 4, {128'h0, frame}, 1'b1, 16'hFFFF);
    wait_outputs("frame after the op list write", 8000);

    // frame-done status, write one to clear, interrupt
    data = (32'(1) << first_thread) | (32'(1) << second_thread);
    reg_expect(REG_FRAME_DONE, data, "FRAME_DONE");
    expect_irq(1'b0, "interrupts disabled");
    reg_write(REG_IRQ_ENABLE, 32'(1) << first_thread);
    expect_irq(1'b1, "IRQ_ENABLE set over a done frame");
    reg_expect(REG_STATUS, 32'h2, "STATUS with the interrupt high");
    reg_write(REG_FRAME_DONE, 32'(1) << second_thread);
    reg_expect(REG_FRAME_DONE, 32'(1) << first_thread, "FRAME_DONE after clearing one bit");
    expect_irq(1'b1, "other bit cleared");
    reg_write(REG_FRAME_DONE, 32'h0);
    reg_expect(REG_FRAME_DONE, 32'(1) << first_thread, "FRAME_DONE after writing 0");
    reg_write(REG_FRAME_DONE, 32'(1) << first_thread);
    reg_expect(REG_FRAME_DONE, 32'h0, "FRAME_DONE after clearing");
    expect_irq(1'b0, "FRAME_DONE cleared");
    reg_expect(REG_STATUS, 32'h0, "STATUS after clearing");
    frame = random_frame();
    expect_frame(first_thread, frame, frame);
    queue_frame(first_thread, 4, {128'h0, frame}, 1'b1, 16'hFFFF);
    wait_outputs("frame with its interrupt enabled", 4000);
    expect_irq(1'b1, "EOF with the interrupt enabled");
    reg_write(REG_FRAME_DONE, mask);
    expect_irq(1'b0, "FRAME_DONE cleared");

    // frames kept in the slots of disabled bands, then both bands enabled by one write, so that
    // the two threads wake one after the other
    reverse_program();
    write_program(0);
    write_program(1);
    reg_write(REG_THREAD_ENABLE, 32'h3);
    sink_mode = 2;
    for (int round = 0; round < 3; round++)
      for (int band = 0; band < 2; band++) begin
        frame = random_frame();
        expect_frame(band, reversed(frame), reversed(frame));
        queue_frame(band, 4, {128'h0, frame}, 1'b1, 16'hFFFF);
      end
    wait_source_idle();
    repeat (400) @(posedge clk_core);
    reg_expect(REG_THREAD_ACTIVE, 0, "THREAD_ACTIVE with both output halves of bands 0 and 1 unsent");
    reg_write(REG_THREAD_ENABLE, 32'h0);
    sink_mode = 0;
    wait_received(outputs_received + 4, "outputs of disabled bands", 4000);
    repeat (400) @(posedge clk_core);
    if (pending_outputs() != 2) fail($sformatf("%0d frames left in disabled bands, expected 2", pending_outputs()));
    reg_write(REG_THREAD_ENABLE, 32'h3);
    wait_outputs("bands 0 and 1 enabled by one write", 4000);
    wake_pair_sweep();
    discard_reads();

    // back-to-back accesses with random field arrival
    cfg_late_min_ns = 0.6;
    for (int round = 0; round < 16; round++) begin
      int address = first_thread * op_region + 20 + round % 8;
      logic [31:0] word = $urandom;
      write_op(address, word);
      reg_expect(REG_OP_LIST + 16'(address), word, "op list word");
    end
  endtask

  // Two wake-ups one cycle apart. Band 0 holds a complete frame behind an output half whose
  // last beat waits on m_axis, and band 1 a frame whose TLAST beat waits on s_axis. The two
  // beats are released with a swept offset, so that in some runs each band becomes ready in
  // the cycle after the other woke, while the other's first operation is still being
  // fetched. Both bands run the reverse program and are enabled.
  task automatic wake_pair_sweep();
    logic [255:0] frame;
    for (int offset = -10; offset <= 4; offset++) begin
      int unsigned beats;
      sink_mode = 2;
      for (int index = 0; index < 3; index++) begin
        frame = random_frame();
        expect_frame(0, reversed(frame), reversed(frame));
        queue_frame(0, 4, {128'h0, frame}, 1'b1, 16'hFFFF);
      end
      wait_source_idle();
      source_hold_after = 3;
      source_hold = 1'b1;
      beats = source_beats;
      frame = random_frame();
      expect_frame(1, reversed(frame), reversed(frame));
      queue_frame(1, 4, {128'h0, frame}, 1'b1, 16'hFFFF);
      while (source_beats < beats + 3) @(posedge clk_core);
      repeat (300) @(posedge clk_core);
      sink_credit = 3;
      sink_mode = 3;
      while (sink_credit != 0) @(posedge clk_core);
      repeat (8) @(posedge clk_core);
      fork
        begin
          repeat (offset > 0 ? offset : 0) @(posedge clk_core);
          #(drive_ns / 2.0);
          source_hold = 1'b0;
        end
        begin
          repeat (offset < 0 ? -offset : 0) @(posedge clk_core);
          #(drive_ns / 2.0);
          sink_credit = 1;
        end
      join
      while (sink_credit != 0) @(posedge clk_core);
      sink_mode = 0;
      source_hold_after = -1;
      wait_outputs($sformatf("wake-ups with the TLAST beat released at offset %0d from the output beat", offset), 4000);
    end
  endtask

  // Reads of EVENT_FRAME_DISCARDED while a frame is discarded in every cycle. The word read was loaded
  // between the request and the acknowledge and must hold while cfg_ack is high. It counts every frame
  // whose TLAST was taken before the request, for the reason given at discard_clear.
  task automatic discard_reads();
    int unsigned first;
    int unsigned at_request;
    int unsigned at_acknowledge;
    logic [31:0] data;
    logic [31:0] held;
    expect_discarded(0, "valid frames only");
    source_gap_permille = 0;
    first = tlast_taken;
    queue_threadless(STREAM_FRAMES, 1);
    while (tlast_taken < first + 10) @(posedge clk_core);
    for (int read = 0; read < 3; read++) begin
      fork
        reg_read(REG_EVENT_FRAME_DISCARDED, data);
        begin
          @(posedge cfg_req);
          at_request = tlast_taken - first;
          @(posedge cfg_ack);
          at_acknowledge = tlast_taken - first;
          // clk_cfg registers change only at rising edges
          @(negedge clk_cfg);
          held = cfg_rdata;
          while (cfg_ack) begin
            if (cfg_rdata !== held)
              fail($sformatf("cfg_rdata changed from %0d to %0d while cfg_ack was high", held, cfg_rdata));
            @(negedge clk_cfg);
          end
        end
      join
      $display("EVENT_FRAME_DISCARDED read %0d with %0d frames ended before the request, %0d before the acknowledge",
               data, at_request, at_acknowledge);
      if (data !== held) fail($sformatf("EVENT_FRAME_DISCARDED read as %0d, held %0d", data, held));
      if (data < at_request || data > at_acknowledge)
        fail($sformatf("EVENT_FRAME_DISCARDED reads %0d while frames are discarded, expected %0d to %0d", data,
                       at_request, at_acknowledge));
    end
    if (STREAM_FRAMES - at_acknowledge < 10) fail("discarded frames ran out before the last read was acknowledged");
    wait_source_idle();
    expect_discarded(STREAM_FRAMES, "after the frames discarded during the reads");
  endtask

  bit hammer_on;

  // Bank conflicts, and a wake-up behind frame-buffer writes held back by pipeline traffic
  task automatic test_conflict();
    int stalled_cycles;
    int stall_run;
    int longest_stall;
    logic [31:0] conflicts;
    logic [31:0] wakes;
    logic [255:0] frame;
    int hammer_threads;
    case_open("conflict");
    case_setup();
    reg_write(REG_CONTROL, 32'h1);
    case_expect();
    source_gap_permille = 0;
    sink_mode = 1;
    sink_ready_permille = 900;
    for (int record = 0; record < case_records; record++) queue_record(record);
    hammer_on = 1'b1;
    fork
      while (hammer_on) begin
        logic [31:0] ignored;
        reg_read(REG_BANK_READ + 16'(4 * 'h200 + $urandom_range(255)), ignored);
      end
    join_none
    wait_outputs("conflict", 60000);
    hammer_on = 1'b0;
    reg_read(REG_EVENT_BANK_CONFLICT, conflicts);
    $display("COVER bank_conflict %0d", conflicts);
    if (conflicts == 0) fail("no bank conflict in the conflict case");
    check_state_banks();

    // the reverse program on thread 0 behind frame-buffer traffic of the others, which holds
    // s_axis until the input writes reserve the frame buffer
    core_reset(CORE_RESET_CYCLES);
    wait_core_out_of_reset();
    hammer_threads = threads - 1;
    reverse_program();
    write_program(0);
    program_words = {op_ld(0, 1), op_ld(1, 1), op_ld(2, 1), op_ld(3, 1), op_cpy(32), op_cpy(32),
                     op_st(0, 0), op_st(1, 0), op_st(2, 0), op_st(3, 0), op_eof()};
    for (int thread = 1; thread <= hammer_threads; thread++) write_program(thread);
    reg_write(REG_THREAD_ENABLE, 32'((64'(1) << (hammer_threads + 1)) - 1));
    sink_mode = 0;
    for (int round = 0; round < 2; round++) reverse_probe(0, "band 0 before the wake-up test");
    for (int round = 0; round < 2; round++)
      for (int thread = 1; thread <= hammer_threads; thread++) begin
        frame = random_frame();
        expect_frame(thread, frame, frame);
        queue_frame(thread, 4, {128'h0, frame}, 1'b1, 16'hFFFF);
      end
    frame = random_frame();
    expect_frame(0, reversed(frame), reversed(frame));
    queue_frame(0, 4, {128'h0, frame}, 1'b1, 16'hFFFF);
    stalled_cycles = 0;
    stall_run = 0;
    longest_stall = 0;
    while (source_queue.size() != 0 || source_busy) begin
      @(posedge clk_core);
      if (s_axis_tvalid && !s_axis_tready) begin
        stalled_cycles++;
        stall_run++;
        if (stall_run > longest_stall) longest_stall = stall_run;
      end
      else begin
        stall_run = 0;
      end
    end
    $display("wake-up test: s_axis stalled %0d cycles while the frame-buffer traffic ran, at most %0d in a row",
             stalled_cycles, longest_stall);
    // The frame buffer has two more ports, which may reserve in the same cycle.
    if (longest_stall > PORT_WAIT_BOUND + 3)
      fail($sformatf("s_axis stalled %0d cycles in a row behind the pipeline, limit %0d", longest_stall,
                     PORT_WAIT_BOUND + 3));
    if (longest_stall <= PORT_WAIT_LIMIT)
      fail("s_axis never waited for a reservation, so the pipeline did not keep the frame buffer busy");
    wait_outputs("wake-up behind frame-buffer traffic", 20000);
    reg_read(REG_EVENT_WAKE, wakes);
    $display("COVER thread_wake %0d", wakes);
    if (wakes != 3 + 2 * hammer_threads)
      fail($sformatf("EVENT_WAKE counts %0d, expected %0d", wakes, 3 + 2 * hammer_threads));

    core_reset(CORE_RESET_CYCLES);
    wait_core_out_of_reset();
    test_starve();
    test_unreserved_reads();
  endtask

  // Register-port reads of the frame buffer behind four threads that read it on every issue. A
  // thread issues at most once in five cycles, so four threads book at most four of any five
  // frame-buffer slots, and the register port, the only port that requests the frame buffer here,
  // is served before it has waited eight cycles. It must therefore never hold off an issue. The
  // threads' own accesses never meet either (frame-buffer reads and state-bank writes, each in its
  // issue's slots), so EVENT_BANK_CONFLICT must stay 0 until a thread can reach its stores.
  task automatic test_unreserved_reads();
    int reader_threads = 4;
    int copies = 23;
    int reads = 32;
    int polls = 0;
    int unsigned first_store;
    logic [31:0] data;
    logic [31:0] conflicts;
    logic [255:0] frame;
    if (threads < reader_threads) fail($sformatf("the unreserved-read test needs %0d threads", reader_threads));
    core_reset(CORE_RESET_CYCLES);
    wait_core_out_of_reset();
    program_words = {op_ld(0, 1), op_ld(1, 1), op_ld(2, 1), op_ld(3, 1)};
    repeat (copies) program_words.push_back(op_cpy(32));
    program_words = {program_words, op_st(0, 0), op_st(1, 0), op_st(2, 0), op_st(3, 0), op_eof()};
    for (int thread = 0; thread < reader_threads; thread++) write_program(thread);
    reg_write(REG_THREAD_ENABLE, 32'((1 << reader_threads) - 1));
    sink_mode = 0;
    source_gap_permille = 0;

    // no thread reaches its first store before this cycle
    first_store = cycle + ISSUE_SPACING * (4 + 32 * copies);
    for (int thread = 0; thread < reader_threads; thread++) begin
      frame = random_frame();
      expect_frame(thread, frame, frame);
      queue_frame(thread, 4, {128'h0, frame}, 1'b1, 16'hFFFF);
    end
    do begin
      reg_read(REG_THREAD_ACTIVE, data);
      if (++polls > 50) fail("reader threads not all active");
    end while (data != 32'((1 << reader_threads) - 1));

    reg_write(REG_CONTROL, 32'h1);
    for (int read = 0; read < reads; read++) begin
      logic [31:0] ignored;
      reg_read(REG_BANK_READ + 16'(4 * 'h200 + $urandom_range(511)), ignored);
    end
    reg_read(REG_EVENT_BANK_CONFLICT, conflicts);
    $display("%0d frame-buffer reads behind %0d reading threads: EVENT_BANK_CONFLICT %0d, %0d cycles before the first store can issue",
             reads, reader_threads, conflicts, int'(first_store) - int'(cycle));
    if (cycle >= first_store) fail("frame-buffer reads not finished before the threads could store");
    if (conflicts != 0)
      fail($sformatf("EVENT_BANK_CONFLICT counts %0d behind register-port reads that never waited eight cycles", conflicts));
    wait_outputs("frame-buffer reads behind the reading threads", 20000);
  endtask

  // Port accesses behind single-issue programs. Threads 1, 3 and 5 book both slots of state
  // bank 1 on nearly every issue while the load port writes the region of thread 7 in that
  // bank, which has no frame before the load has ended (no thread at all at six threads).
  // Then, in each round, all threads but two fetch from the op list on every issue while the
  // frames of the other two bands complete back to back, so the second wake-up meets a pending
  // wake fetch. The host's op-list read is swept against the first wake-up so that both
  // requests wait for a slot together.
  task automatic test_starve();
    int band_records [16][$];
    int lead;
    int rounds;
    int first;
    int count;
    int frames;
    int unsigned idle_worst = 0;
    int unsigned busy_worst = 0;
    int unsigned longest_gap = 0;
    // slot wait of the register port on the op list in clk_cfg cycles, and one for the synchronizer phase
    int slot_cfg_cycles = int'($ceil(real'(PORT_WAIT_BOUND + 1) * core_period_ns / CFG_PERIOD_NS)) + 1;
    case_open("starve");
    case_setup();
    case_expect();
    for (int record = 0; record < case_records; record++)
      band_records[record_band(record)].push_back(record);
    rounds = band_records[0].size();
    lead = band_records[1].size() - rounds;
    sink_mode = 0;
    source_gap_permille = 0;

    // host op-list reads with the op list idle
    for (int read = 0; read < 8; read++) begin
      int address = $urandom_range(threads * op_region - 1);
      reg_expect(REG_OP_LIST + 16'(address), op_shadow[address], "op list word, op list idle");
      if (cfg_transfer_cycles > idle_worst) idle_worst = cfg_transfer_cycles;
    end

    // load port behind threads 1, 3 and 5
    first = bank_region * (STARVE_TARGET / 2);
    count = bank_region;
    if (threads <= STARVE_HAMMER_LAST || first + count > 256)
      fail($sformatf("the starve case needs threads 1 to %0d and a region for thread %0d", STARVE_HAMMER_LAST,
                     STARVE_TARGET));
    for (int word = 0; word < 256; word++) load_words[word] = {$urandom, $urandom};
    frames = outputs_received;
    for (int frame = 0; frame < lead; frame++)
      for (int band = 1; band <= STARVE_HAMMER_LAST; band += 2) begin
        queue_record(band_records[band].pop_front());
        frames++;
      end
    ld_gap_permille = 0;
    ld_start(3, first, count);
    ld_send(first, count);
    ld_wait_idle();
    for (int beat = 1; beat < 2 * count; beat++)
      if (ld_accept_cycle[beat] - ld_accept_cycle[beat - 1] > longest_gap)
        longest_gap = ld_accept_cycle[beat] - ld_accept_cycle[beat - 1];
    $display("load of %0d words into state bank 1 from word %0d behind the pipeline: %0d cycles, longest gap between beats %0d",
             count, first, ld_accept_cycle[2 * count - 1] - ld_accept_cycle[0], longest_gap);
    if (longest_gap > PORT_WAIT_BOUND + 1)
      fail($sformatf("load port took no beat for %0d cycles behind the pipeline, limit %0d", longest_gap,
                     PORT_WAIT_BOUND + 1));
    if (longest_gap <= PORT_WAIT_LIMIT)
      fail("load port never waited for a reservation, so the odd threads did not keep state bank 1 busy");
    for (int word = first; word < first + count; word++) image[CASE_FINAL_STATE + 256 + word] = load_words[word];
    wait_received(frames, "odd threads", 20000);

    // op list behind the busy threads
    for (int round = 0; round < rounds; round++) begin
      int second = round % threads;
      int late = (second + 1) % threads;
      int address = $urandom_range(threads * op_region - 1);
      int unsigned beats;
      frames = outputs_received + threads;
      for (int band = 0; band < threads; band++)
        if (band != late && band != second) queue_record(band_records[band].pop_front());
      wait_source_idle();
      source_hold_after = 3;
      source_hold = 1'b1;
      beats = source_beats;
      queue_record(band_records[late].pop_front());
      queue_record(band_records[second].pop_front());
      while (source_beats < beats + 3) @(posedge clk_core);
      fork
        begin
          reg_expect(REG_OP_LIST + 16'(address), op_shadow[address], "op list word behind the busy threads");
          if (cfg_transfer_cycles > busy_worst) busy_worst = cfg_transfer_cycles;
        end
        begin
          @(posedge cfg_req);
          repeat (2) @(posedge clk_cfg);
          repeat (round % 8) @(posedge clk_core);
          #(drive_ns / 2.0);
          source_hold = 1'b0;
        end
      join
      source_hold_after = -1;
      wait_received(frames, $sformatf("starve round %0d", round), 20000);
    end
    $display("op list reads acknowledged in at most %0d clk_cfg cycles idle, %0d behind the busy threads",
             idle_worst, busy_worst);
    if (busy_worst > idle_worst + slot_cfg_cycles)
      fail($sformatf("op list read behind the busy threads took %0d clk_cfg cycles, %0d idle, limit %0d more",
                     busy_worst, idle_worst, slot_cfg_cycles));
    check_state_banks();
  endtask

  // A core reset of the minimum length in one clk_core cycle of a THREAD_ENABLE read in each
  // pass. Cycle 0 holds the clk_cfg edge that captures cfg_req, and the passes go on until the
  // reset comes RETURN_CYCLES after cfg_ack rose. No frame is queued, so no enabled thread runs.
  task automatic core_reset_read_sweep();
    logic [31:0] mask;
    logic [31:0] pattern;
    int offset;
    int old_reads = 0;
    int reset_reads = 0;
    real sweep_start_ns = $realtime;
    mask = 32'((64'(1) << threads) - 1);
    pattern = 32'h55 & mask;

    offset = 0;
    forever begin
      logic [31:0] data;
      bit aborted;
      real capture_ns;
      real assert_ns;
      real release_ns;
      real ack_ns;
      string what;
      what = $sformatf("read of THREAD_ENABLE with a core reset in clk_core cycle %0d of the crossing", offset);
      if (real'(offset) * core_period_ns > real'(RESET_READ_BOUND) * CFG_PERIOD_NS)
        fail($sformatf("%s: the reset has not yet come after cfg_ack", what));
      reg_write(REG_THREAD_ENABLE, pattern);

      fork
        cfg_transfer(1'b0, REG_THREAD_ENABLE, '0, data, aborted);

        // acknowledge within its bound
        begin
          int waited = 0;
          @(posedge cfg_req);
          do begin
            @(posedge clk_cfg);
            #0.1;
            if (++waited > RESET_READ_BOUND)
              fail($sformatf("%s: cfg_ack not raised within %0d clk_cfg cycles", what, RESET_READ_BOUND));
          end while (!cfg_ack);
          ack_ns = $realtime - 0.1;
        end

        // reset in the chosen cycle
        begin
          @(posedge cfg_req);
          capture_ns = cfg_edge_ns + CFG_PERIOD_NS;
          // Stop one edge before the cycle that holds the capture edge, because core_reset waits
          // for an edge before it asserts the reset.
          @(posedge clk_core);
          while ($realtime + 2.0 * core_period_ns <= capture_ns) @(posedge clk_core);
          repeat (offset) @(posedge clk_core);
          fork
            core_reset(CORE_RESET_CYCLES);
            begin
              @(negedge rst_core_n);
              assert_ns = $realtime;
              @(posedge rst_core_n);
              release_ns = $realtime;
            end
          join
        end
      join

      if (aborted) fail($sformatf("%s: cut by a cfg reset", what));
      $display("read sweep cycle %0d: reset %0.3f to %0.3f ns, capture %0.3f ns, cfg_ack %0.3f ns, THREAD_ENABLE 0x%08h",
               offset, assert_ns, release_ns, capture_ns, ack_ns, data);
      if (data !== pattern && data !== 32'd0)
        fail($sformatf("%s: 0x%08h, neither 0x%08h written before the reset nor the reset value 0",
                       what, data, pattern));
      if (assert_ns < capture_ns && data !== 32'd0)
        fail($sformatf("%s: 0x%08h, although the reset came before cfg_req was captured", what, data));
      if (ack_ns < release_ns && data !== pattern)
        fail($sformatf("%s: 0x%08h, although cfg_ack rose before the reset ended", what, data));
      if (data === pattern) old_reads++;
      else reset_reads++;
      reg_expect(REG_THREAD_ENABLE, 32'd0, $sformatf("THREAD_ENABLE after the core reset in cycle %0d", offset));

      if (assert_ns > ack_ns + real'(RETURN_CYCLES) * core_period_ns) break;
      offset++;
    end

    // port still takes writes and reads
    reg_write(REG_THREAD_ENABLE, ~pattern);
    reg_expect(REG_THREAD_ENABLE, ~pattern & mask, "THREAD_ENABLE after the read sweep");
    reg_write(REG_THREAD_ENABLE, 32'd0);
    $display("%0d core resets across a THREAD_ENABLE read: %0d read 0x%08h, %0d read 0, %0.3f ns",
             offset + 1, old_reads, pattern, reset_reads, $realtime - sweep_start_ns);
  endtask

  // Core reset alone in mid-traffic, then the whole case again
  task automatic test_reset_core();
    int per_set;
    int set_outputs = 0;
    logic [31:0] irq_mask;
    logic [31:0] data;
    logic [31:0] id;
    logic [31:0] status;
    bit write_done;
    int band;
    int unsigned beats_before;
    case_open("workload");
    per_set = case_sets == 0 ? case_records : case_records / case_sets;
    case_setup();
    case_expect();
    sink_mode = 1;
    sink_ready_permille = 800;
    source_gap_permille = 100;
    for (int record = 0; record < per_set; record++) begin
      queue_record(record);
      if (record_produces(record)) set_outputs++;
    end
    while (outputs_received < set_outputs) @(posedge clk_core);
    for (int record = per_set; record < case_records; record++) queue_record(record);

    // traffic on every port when the reset comes
    for (int word = 0; word < 256; word++) load_words[word] = case_bank_word(0, word);
    ld_gap_permille = 0;
    ld_start(0, 0, 256);
    irq_mask = $urandom & ((32'(1) << threads) - 1);
    write_done = 1'b0;
    fork
      ld_send(0, 256);
      begin
        repeat ($urandom_range(700, 300)) @(posedge clk_core);
        fork
          begin
            reg_write(REG_IRQ_ENABLE, irq_mask);
            write_done = 1'b1;
          end
        join_none
        // the request is in the cfg pin register and has not reached the core
        @(posedge cfg_req);
        @(posedge clk_cfg);
        @(posedge clk_core);
        #(drive_ns * 2.0);
        assert_core_reset();
        source_queue.delete();
        // the next frame's first beat waits through the reset
        queue_frame($urandom_range(threads - 1), 4, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                                     $urandom, $urandom, 128'h0}, 1'b0, 16'hFFFF);
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #(drive_ns * 2.0);
        rst_core_n = 1'b1;
        ld_valid = 1'b1;
        ld_data = $urandom;
        core_release_edges(CORE_READY_EDGE, "core reset in mid-traffic");
      end
    join
    wait (write_done);
    if (pending_outputs() != 0) fail("expectations left after the reset");
    repeat (20) @(posedge clk_core);
    #(drive_ns);
    ld_valid = 1'b0;
    wait_core_out_of_reset();
    reg_expect(REG_IRQ_ENABLE, irq_mask, "IRQ_ENABLE written across the core reset");
    reg_expect(REG_THREAD_ENABLE, 0, "THREAD_ENABLE after the core reset");
    reg_expect(REG_LOAD_STATUS, 0, "LOAD_STATUS after the core reset");
    reg_expect(REG_THREAD_ACTIVE, 0, "THREAD_ACTIVE after the core reset");
    wait_source_idle();
    expect_discarded(tlast_taken - tlast_at_core_reset, "frames of disabled threads after the core reset");

    // a register access in the first clk_cfg cycle after a core reset
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        @(posedge rst_core_n);
        reg_read(REG_IRQ_ENABLE, data);
        if (data != 0) fail($sformatf("IRQ_ENABLE reads 0x%08h after the core reset", data));
      end
    join

    // a long core reset: local registers answer, core registers wait
    fork
      begin
        #(drive_ns);
        assert_core_reset();
        repeat (400) @(posedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (20) @(posedge clk_cfg);
        reg_read(REG_ID, id);
        if (rst_core_n !== 1'b0) fail("ID not answered during the core reset");
        reg_read(REG_STATUS, status);
        if (rst_core_n !== 1'b0 || status[0] !== 1'b1) fail($sformatf("STATUS 0x%08h during the core reset", status));
        reg_read(REG_THREAD_ENABLE, data);
        if (rst_core_n !== 1'b1) fail("THREAD_ENABLE answered during the core reset");
      end
    join
    wait_core_out_of_reset();

    core_reset_read_sweep();

    // two beats of a frame, a core reset, then the rest of the frame
    band = $urandom_range(threads - 1);
    reg_write(REG_THREAD_ENABLE, 32'(1) << band);
    source_abort_on_reset = 1'b0;
    source_gap_permille = 0;
    source_hold_after = 2;
    source_hold = 1'b1;
    beats_before = source_beats;
    queue_frame(band, 4, {128'h0, random_frame()}, 1'b0, 16'hFFFF);
    while (source_beats < beats_before + 2) @(posedge clk_core);
    repeat (4) @(posedge clk_core);
    core_reset(CORE_RESET_CYCLES);
    reg_write(REG_THREAD_ENABLE, 32'(1) << band);
    source_hold = 1'b0;
    wait_source_idle();
    source_abort_on_reset = 1'b1;
    source_hold_after = -1;
    source_gap_permille = 100;
    expect_discarded(1, $sformatf("rest of a frame of band %0d cut by a core reset", band));

    // the case again from its initial state
    sink_mode = 1;
    for (int bank = 2; bank < 4; bank++) begin
      for (int word = 0; word < 256; word++) load_words[word] = case_bank_word(bank, word);
      load_bank(bank, 0, 256);
    end
    reg_write(REG_THREAD_ENABLE, case_enable);
    case_expect();
    for (int record = 0; record < case_records; record++) queue_record(record);
    wait_outputs("workload after the core reset", 60000);
    check_state_banks();
    expect_discarded(1 + case_discards(), "workload after the cut frame");
  endtask

  // Cfg reset in each cycle of a transfer between clocks
  task automatic test_reset_cfg();
    int base;
    int transfer_length;
    int resets = 0;
    int cut = 0;
    logic [31:0] got;
    logic [31:0] enables;
    base = (threads - 1) * op_region;
    reverse_program();
    write_program(0);
    enables = 32'h1;
    reg_write(REG_THREAD_ENABLE, enables);
    reverse_probe(0, "frame before the cfg resets");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    expect_irq(1'b1, "interrupt before the cfg resets");
    for (int index = 0; index < op_region; index++) write_op(base + index, $urandom);
    transfer_length = int'(cfg_transfer_cycles);
    $display("register write acknowledged %0d clk_cfg cycles after the request", transfer_length);

    for (int offset = 0; offset <= transfer_length + 5; offset++) begin
      for (int phase = 0; phase < 2; phase++) begin
        int previous = base + $urandom_range(op_region - 1);
        int target = base + ((previous - base) ^ (op_region - 1));
        bit write = (offset + phase) % 2 == 0;
        logic [31:0] old_word = op_shadow[target];
        logic [31:0] new_word = ~old_word;
        logic [31:0] ignored;
        bit aborted;
        reg_expect(REG_OP_LIST + 16'(previous), op_shadow[previous], "op list word before the cfg reset");
        fork
          cfg_transfer(write, REG_OP_LIST + 16'(target), new_word, ignored, aborted);
          begin
            @(posedge cfg_req);
            repeat (offset) @(posedge clk_cfg);
            #(CFG_PERIOD_NS * (phase == 0 ? 0.3 : 0.75));
            cfg_reset();
          end
        join
        resets++;
        if (aborted) cut++;
        reg_read(REG_OP_LIST + 16'(target), got);
        if (write && !aborted && got != new_word)
          fail($sformatf("op list word %0d is %08h after an acknowledged write of %08h", target, got, new_word));
        if (got != old_word && !(write && got == new_word))
          fail($sformatf("op list word %0d is %08h after a cfg reset in cycle %0d of a %s: old %08h, new %08h",
                         target, got, offset, write ? "write" : "read", old_word, new_word));
        op_shadow[target] = got;
        expect_irq(1'b1, "interrupt after a cfg reset");
      end
    end
    $display("%0d cfg resets, %0d cut a transfer", resets, cut);
    cfg_release_edges(CFG_SAMPLE_EDGE, "cfg reset with a request raised during it");
    expect_irq(1'b1, "interrupt after the cfg reset");
    for (int index = 0; index < op_region; index++)
      reg_expect(REG_OP_LIST + 16'(base + index), op_shadow[base + index], "op list word after the cfg resets");
    reg_expect(REG_THREAD_ENABLE, enables, "THREAD_ENABLE after the cfg resets");
    reg_expect(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after the cfg resets");
    reg_expect(REG_FRAME_DONE, 32'h1, "FRAME_DONE after the cfg resets");
    reverse_probe(0, "frame after the cfg resets");
  endtask

  // Both resets, together and in either order, from a random state
  task automatic test_reset_both();
    int probe;
    int base;
    probe = $urandom_range(threads - 1);
    reverse_program();
    write_program(probe);
    base = (threads - 1 == probe ? threads - 2 : threads - 1) * op_region;
    for (int index = 0; index < op_region; index++) write_op(base + index, $urandom);
    for (int scenario = 0; scenario < 3; scenario++) begin
      logic [31:0] ignored;
      bit aborted;
      real delay;
      // random start: registers, a load, frames and a register access in flight
      reg_write(REG_THREAD_ENABLE, $urandom);
      reg_write(REG_IRQ_ENABLE, $urandom);
      reg_write(REG_FRAME_DONE, $urandom);
      for (int word = 0; word < 256; word++) load_words[word] = {$urandom, $urandom};
      ld_start($urandom_range(3), 0, 256);
      sink_check = 1'b0;
      sink_mode = 1;
      for (int frame = 0; frame < 6; frame++)
        queue_frame($urandom_range(15), $urandom_range(6, 1), {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                                              $urandom, $urandom, $urandom, $urandom, $urandom, $urandom},
                    1'b0, 16'hFFFF);
      delay = real'($urandom_range(2000, 100)) * core_period_ns / 10.0;
      fork
        ld_send(0, 256);
        cfg_transfer(1'($urandom), 16'h0100 + 16'($urandom_range(11)), $urandom, ignored, aborted);
        begin
          #(delay);
          case (scenario)
            0: begin
              $display("both resets together at %0.3f ns", $realtime);
              rst_cfg_n = 1'b0;
              assert_core_reset();
              fork
                #(core_period_ns * CORE_RESET_CYCLES) rst_core_n = 1'b1;
                #(CFG_PERIOD_NS * CFG_RESET_CYCLES) rst_cfg_n = 1'b1;
              join
            end
            1: begin
              $display("core reset, then cfg reset, at %0.3f ns", $realtime);
              assert_core_reset();
              #(core_period_ns * real'($urandom_range(30, 5)) / 10.0);
              rst_cfg_n = 1'b0;
              fork
                #(core_period_ns * CORE_RESET_CYCLES) rst_core_n = 1'b1;
                #(CFG_PERIOD_NS * CFG_RESET_CYCLES) rst_cfg_n = 1'b1;
              join
            end
            default: begin
              $display("cfg reset, then core reset, at %0.3f ns", $realtime);
              rst_cfg_n = 1'b0;
              #(CFG_PERIOD_NS * real'($urandom_range(25, 1)) / 10.0);
              assert_core_reset();
              fork
                #(core_period_ns * CORE_RESET_CYCLES) rst_core_n = 1'b1;
                #(CFG_PERIOD_NS * CFG_RESET_CYCLES) rst_cfg_n = 1'b1;
              join
            end
          endcase
          source_queue.delete();
        end
      join
      // the aborted access may finish late
      wait_source_idle();
      sink_check = 1'b1;
      wait_core_out_of_reset();
      check_reset_values($sformatf("reset scenario %0d", scenario));
      for (int index = 0; index < op_region; index++)
        reg_expect(REG_OP_LIST + 16'(base + index), op_shadow[base + index], "op list word kept through the resets");
      reg_write(REG_THREAD_ENABLE, 32'(1) << probe);
      sink_mode = 0;
      reverse_probe(probe, $sformatf("frame after reset scenario %0d", scenario));
    end

    // Test mode takes both resets straight from the pins
    test_mode = 1'b1;
    reg_write(REG_THREAD_ENABLE, 32'(1) << probe);
    sink_mode = 2;
    begin
      logic [255:0] frame = random_frame();
      int waited = 0;
      expect_frame(probe, reversed(frame), reversed(frame));
      queue_frame(probe, 4, {128'h0, frame}, 1'b1, 16'hFFFF);
      wait_source_idle();
      ld_start(2, 0, 4);
      while (!(m_axis_tvalid && ld_ready)) begin
        @(posedge clk_core);
        if (++waited > 4000) fail("test mode: no output frame held and no load busy before the core reset");
      end
    end
    @(posedge clk_core);
    #(drive_ns * 2.0);
    if (!(s_axis_tready && ld_ready && m_axis_tvalid)) fail("test mode: port handshakes not high before the core reset");
    assert_core_reset();
    #0.1;
    if (s_axis_tready || ld_ready || m_axis_tvalid) fail("test mode: port handshakes not cleared at once by rst_core_n");
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(drive_ns * 2.0);
    rst_core_n = 1'b1;
    core_release_edges(BYPASS_CORE_READY_EDGE, "core reset in test mode");
    cfg_release_edges(BYPASS_CFG_SAMPLE_EDGE, "cfg reset in test mode");
    wait_core_out_of_reset();
    check_reset_values("test mode");
    sink_mode = 0;
    reg_write(REG_THREAD_ENABLE, 32'(1) << probe);
    reverse_probe(probe, "frame in test mode");

    // back to function through a reset of both domains
    test_mode = 1'b0;
    @(posedge clk_core);
    #(drive_ns * 2.0);
    rst_cfg_n = 1'b0;
    assert_core_reset();
    fork
      #(core_period_ns * CORE_RESET_CYCLES) rst_core_n = 1'b1;
      #(CFG_PERIOD_NS * CFG_RESET_CYCLES) rst_cfg_n = 1'b1;
    join
    wait_core_out_of_reset();
    check_reset_values("reset after test mode");
    reg_write(REG_THREAD_ENABLE, 32'(1) << probe);
    reverse_probe(probe, "frame after test mode");
  endtask

  // Every counter and switch is set here because gate-level runs start bench variables at random.
  function automatic void bench_init();
    cycle = 0;
    watchdog_cycles = 0;
    core_resets = 0;
    checks_on = 1'b0;
    cfg_lock = 1'b0;
    cfg_late_min_ns = 1.0;
    cfg_late_max_ns = 19.5;
    cfg_accesses = 0;
    cfg_transfer_cycles = 0;
    for (int index = 0; index < 256; index++) op_known[index] = 1'b0;
    ld_beats_due = 0;
    ld_gap_permille = 0;
    ld_tail_cycles = 0;
    ld_beats_taken = 0;
    source_busy = 1'b0;
    source_abort_on_reset = 1'b1;
    source_hold = 1'b0;
    source_hold_after = -1;
    source_gap_permille = 0;
    source_burst_permille = 0;
    source_beats = 0;
    tlast_taken = 0;
    tlast_at_core_reset = 0;
    sink_mode = 0;
    sink_ready_permille = 700;
    sink_credit = 0;
    sink_check = 1'b1;
    outputs_received = 0;
    last_output_cycle = 0;
    output_beat = 0;
    bounds_on = 1'b0;
    busy_cycles_high = 0;
    busy_cycles_low = 0;
    hammer_on = 1'b0;
    for (int band = 0; band < 16; band++) begin
      accepted_frames[band] = 0;
      done_frames[band] = 0;
      program_issues[band] = 0;
      window_from[band] = 0;
      window_to[band] = 0;
    end
  endfunction

  // Budgets are counted at 7.30 ns and grow for a faster clk_core, where register accesses take more cycles.
  function automatic void set_budget(input int unsigned nominal_cycles);
    real scale = core_period_ns < 7.30 ? 7.30 / core_period_ns : 1.0;
    watchdog_cycles = cycle + int'(real'(nominal_cycles) * scale);
  endfunction

  // MAIN
  initial begin : main
    logic [31:0] id;
    bench_init();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    ld_valid = 1'b0;
    ld_data = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    #(CFG_PERIOD_NS * 4);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    checks_on = 1'b1;

    reg_read(REG_ID, id);
    if (id[31:8] != ID_BASE[31:8]) fail($sformatf("ID reads 0x%08h", id));
    threads = int'(id[7:0]);
    if (threads < 1 || threads > 16) fail($sformatf("ID gives %0d threads", threads));
    op_region = op_region_words(threads);
    bank_region = bank_region_words(threads);
    $display("test %s, seed %0d, clk_core %0.3f ns, clk_cfg %0.3f ns, %0d threads", test_name, seed,
             core_period_ns, CFG_PERIOD_NS, threads);
    wait_core_out_of_reset();
    check_reset_values("after reset");

    case (test_name)
      "workload": begin set_budget(150000); test_workload(); end
      "random": begin set_budget(160000); test_random(); end
      "backpressure": begin set_budget(40000); test_backpressure(); end
      "discard": begin set_budget(260000); test_discard(); end
      "load": begin set_budget(300000); test_load(); end
      "regport": begin set_budget(30000); test_regport(); end
      "conflict": begin set_budget(260000); test_conflict(); end
      "reset_core": begin set_budget(160000); test_reset_core(); end
      "reset_cfg": begin set_budget(30000); test_reset_cfg(); end
      "reset_both": begin set_budget(30000); test_reset_both(); end
      "saturate": begin set_budget(150000); test_saturate(); end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (pending_outputs() != 0) fail($sformatf("%0d expected output frames never came", pending_outputs()));
    $display("%0d output frames checked, %0d register accesses, %0d clk_core cycles", outputs_received,
             cfg_accesses, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
