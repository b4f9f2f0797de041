--- a/tb/galium_vdsp_tb.sv
+++ b/tb/galium_vdsp_tb.sv
@@ -18,9 +18,10 @@
   localparam logic [15:0] REG_EVENT_BANK_CONFLICT = 16'h0109;
   localparam logic [15:0] REG_EVENT_WRITE_THROUGH = 16'h010A;
   localparam logic [15:0] REG_EVENT_WAKE = 16'h010B;
+  localparam logic [15:0] REG_EVENT_FRAME_DISCARDED = 16'h010C;
   localparam logic [15:0] REG_OP_LIST = 16'h1000;
   localparam logic [15:0] REG_BANK_READ = 16'h2000;
-  localparam logic [31:0] ID_BASE = 32'h4756_0100;
+  localparam logic [31:0] ID_BASE = 32'h4756_0200;
 
   // CASE FILE LAYOUT
   localparam int CASE_WORDS = 8192;
@@ -43,6 +44,8 @@
   localparam int LOAD_SETTLE = 32;       // a load beat this many cycles old has been written
   localparam int PORT_WAIT_LIMIT = 8;    // cycles a port waits before it reserves the memory
   localparam int PORT_WAIT_BOUND = 10;   // longest wait of a port that reserves alone
+  localparam int HEAD_STALL = 300;       // cycles of s_axis stall that show a frame waiting at the FIFO head
+  localparam int STREAM_FRAMES = 240;    // one-beat frames discarded through a clear or a read
 
   // PORTS
   logic clk_core;
@@ -337,6 +340,7 @@
   function automatic void assert_core_reset();
     rst_core_n = 1'b0;
     core_resets++;
+    tlast_at_core_reset = tlast_taken;
     ld_beats_due = 0;
     for (int band = 0; band < 16; band++) begin
       expect_data[band].delete();
@@ -573,6 +577,32 @@
     do @(posedge clk_core); while (source_queue.size() != 0 || source_busy);
   endtask
 
+  // TLAST beats taken, in all and since the last core reset
+  int unsigned tlast_taken;
+  int unsigned tlast_at_core_reset;
+
+  always @(posedge clk_core) begin
+    if (rst_core_n && s_axis_tvalid && s_axis_tready && s_axis_tlast) tlast_taken++;
+  end
+
+  // Frames of bands that have no thread
+  task automatic queue_threadless(input int frames, input int beats);
+    for (int index = 0; index < frames; index++)
+      queue_frame($urandom_range(15, threads), beats, {$urandom, $urandom, $urandom, $urandom, random_frame()}, 1'b0,
+                  16'hFFFF);
+  endtask
+
+  // Returns once s_axis has stalled for HEAD_STALL cycles in a row
+  task automatic wait_head_stall(input string what);
+    int unsigned start = cycle;
+    int stall_run = 0;
+    while (stall_run < HEAD_STALL) begin
+      @(posedge clk_core);
+      stall_run = s_axis_tvalid && !s_axis_tready ? stall_run + 1 : 0;
+      if (cycle - start > 8000) fail($sformatf("%s: s_axis never stalled for %0d cycles in a row", what, HEAD_STALL));
+    end
+  endtask
+
   // STREAM SINK
   logic [255:0] expect_data [16][$];
   logic [255:0] expect_alt [16][$];
@@ -918,9 +948,24 @@
     reg_expect(REG_EVENT_BANK_CONFLICT, 0, {what, ": EVENT_BANK_CONFLICT"});
     reg_expect(REG_EVENT_WRITE_THROUGH, 0, {what, ": EVENT_WRITE_THROUGH"});
     reg_expect(REG_EVENT_WAKE, 0, {what, ": EVENT_WAKE"});
+    // every thread is disabled after the reset, so each frame ended since then is discarded
+    expect_discarded(tlast_taken - tlast_at_core_reset, what);
     if (irq_frame_done) fail($sformatf("%s: irq_frame_done high", what));
   endtask
 
+  task automatic expect_discarded(input int unsigned expected, input string what);
+    logic [31:0] count;
+    reg_read(REG_EVENT_FRAME_DISCARDED, count);
+    if (count !== expected) fail($sformatf("%s: EVENT_FRAME_DISCARDED reads %0d, expected %0d", what, count, expected));
+  endtask
+
+  function automatic int case_discards();
+    int count = 0;
+    for (int record = 0; record < case_records; record++)
+      if (!record_produces(record)) count++;
+    return count;
+  endfunction
+
   task automatic expect_irq(input bit level, input string what);
     // the interrupt follows the core register within four clk_cfg cycles
     repeat (5) @(posedge clk_cfg);
@@ -1088,12 +1133,15 @@
   // Discarded frames, and the rest of a frame cut by a core reset
   task automatic test_discard();
     logic [383:0] junk;
+    logic [255:0] frame;
     int band;
     int unsigned beats_before;
+    int unsigned discarded;
     source_gap_permille = 200;
     sink_mode = 1;
     sink_ready_permille = 800;
     run_case("disabled");
+    expect_discarded(case_discards(), "disabled case");
 
     case_open("partial");
     case_program();
@@ -1120,6 +1168,82 @@
     for (int record = 0; record < case_records; record++) queue_record(record);
     wait_outputs("partial", 60000);
     check_state_banks();
+    // the core reset cleared the count, and the rest of the cut frame is one short frame
+    discarded = 1 + case_discards();
+    expect_discarded(discarded, "partial case");
+
+    // a frame waiting at the FIFO head behind the two full slots of its band
+    band = $urandom_range(threads - 1);
+    reverse_program();
+    write_program(band);
+    reg_write(REG_THREAD_ENABLE, 32'(1) << band);
+    source_gap_permille = 0;
+    sink_mode = 2;
+    for (int index = 0; index < 4; index++) begin
+      frame = random_frame();
+      expect_frame(band, reversed(frame), reversed(frame));
+      queue_frame(band, 4, {128'h0, frame}, 1'b1, 16'hFFFF);
+    end
+    queue_frame(band, 4, {128'h0, random_frame()}, 1'b0, 16'hFFFF);
+    queue_threadless(8, 6);
+    wait_head_stall($sformatf("fifth frame of band %0d", band));
+    expect_discarded(discarded, $sformatf("fifth frame of band %0d waiting at the head", band));
+    reg_write(REG_THREAD_ENABLE, 32'h0);
+    wait_source_idle();
+    discarded += 1 + 8;
+    expect_discarded(discarded, $sformatf("band %0d disabled under its waiting frame", band));
+
+    // a short frame of the band enabled again, waiting at the head until a slot frees
+    reg_write(REG_THREAD_ENABLE, 32'(1) << band);
+    queue_frame(band, $urandom_range(3, 1), {$urandom, $urandom, $urandom, $urandom, random_frame()}, 1'b0, 16'hFFFF);
+    queue_threadless(8, 6);
+    wait_head_stall($sformatf("short frame of band %0d", band));
+    expect_discarded(discarded, $sformatf("short frame of band %0d waiting at the head", band));
+    sink_mode = 0;
+    wait_outputs("frames of a band ahead of its short frame", 8000);
+    discarded += 1 + 8;
+    expect_discarded(discarded, $sformatf("short frame of band %0d after it waited", band));
+
+    discard_clear();
+  endtask
+
+  // Clearing writes of CONTROL with the stream idle and while a frame is discarded in every cycle. The
+  // bench cannot see the clearing edge, only that it lies between the request and the acknowledge. A
+  // frame whose TLAST is taken after the acknowledge is counted after the clear. One taken before the
+  // request has left the FIFO head before the clear, because the request waits a clk_cfg cycle in the
+  // pin register and discarded beats leave the head at the rate they are taken.
+  task automatic discard_clear();
+    int unsigned first;
+    int unsigned last;
+    int unsigned at_request;
+    int unsigned at_acknowledge;
+    logic [31:0] count;
+    reg_write(REG_CONTROL, 32'h1);
+    expect_discarded(0, "clearing write with the stream idle");
+    reg_expect(REG_EVENT_WAKE, 0, "EVENT_WAKE after the same clearing write");
+
+    source_gap_permille = 0;
+    first = tlast_taken;
+    last = first + STREAM_FRAMES;
+    queue_threadless(STREAM_FRAMES, 1);
+    while (tlast_taken < first + 10) @(posedge clk_core);
+    fork
+      reg_write(REG_CONTROL, 32'h1);
+      begin
+        @(posedge cfg_req);
+        at_request = tlast_taken;
+        @(posedge cfg_ack);
+        at_acknowledge = tlast_taken;
+      end
+    join
+    if (last - at_acknowledge < 10) fail("discarded frames ran out before the clearing write was acknowledged");
+    wait_source_idle();
+    reg_read(REG_EVENT_FRAME_DISCARDED, count);
+    $display("clear through discarded frames: EVENT_FRAME_DISCARDED %0d, %0d frames ended after the acknowledge, %0d after the request",
+             count, last - at_acknowledge, last - at_request);
+    if (count < last - at_acknowledge || count > last - at_request)
+      fail($sformatf("EVENT_FRAME_DISCARDED reads %0d after a clear, expected %0d to %0d", count,
+                     last - at_acknowledge, last - at_request));
   endtask
 
   // Load port under thread activity, then a core reset in the cycle of a load-port write
@@ -1260,7 +1384,7 @@
     logic [255:0] frame;
     logic [255:0] old_result;
     logic [255:0] new_result;
-    logic [15:0] unmapped [7] = '{16'h0002, 16'h00FF, 16'h010C, 16'h0FFF, 16'h3000, 16'h2A00, 16'hFFFF};
+    logic [15:0] unmapped [7] = '{16'h0002, 16'h00FF, 16'h010D, 16'h0FFF, 16'h3000, 16'h2A00, 16'hFFFF};
     int first_thread;
     int second_thread;
     bit landed_while_active;
@@ -1277,6 +1401,8 @@
     end
     reg_write(REG_ID, 32'h0);
     reg_expect(REG_ID, ID_BASE + 32'(threads), "ID after a write");
+    reg_write(REG_EVENT_FRAME_DISCARDED, $urandom);
+    reg_expect(REG_EVENT_FRAME_DISCARDED, 0, "EVENT_FRAME_DISCARDED after a write");
     reg_write(REG_THREAD_ENABLE, 32'hFFFF_FFFF);
     reg_expect(REG_THREAD_ENABLE, mask, "THREAD_ENABLE");
     reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
@@ -1393,6 +1519,7 @@
     reg_write(REG_THREAD_ENABLE, 32'h3);
     wait_outputs("bands 0 and 1 enabled by one write", 4000);
     wake_pair_sweep();
+    discard_reads();
 
     // back-to-back accesses with random field arrival
     cfg_late_min_ns = 0.6;
@@ -1451,6 +1578,50 @@
     end
   endtask
 
+  // Reads of EVENT_FRAME_DISCARDED while a frame is discarded in every cycle. The word read was loaded
+  // between the request and the acknowledge and must hold while cfg_ack is high. It counts every frame
+  // whose TLAST was taken before the request, for the reason given at discard_clear.
+  task automatic discard_reads();
+    int unsigned first;
+    int unsigned at_request;
+    int unsigned at_acknowledge;
+    logic [31:0] data;
+    logic [31:0] held;
+    expect_discarded(0, "valid frames only");
+    source_gap_permille = 0;
+    first = tlast_taken;
+    queue_threadless(STREAM_FRAMES, 1);
+    while (tlast_taken < first + 10) @(posedge clk_core);
+    for (int read = 0; read < 3; read++) begin
+      fork
+        reg_read(REG_EVENT_FRAME_DISCARDED, data);
+        begin
+          @(posedge cfg_req);
+          at_request = tlast_taken - first;
+          @(posedge cfg_ack);
+          at_acknowledge = tlast_taken - first;
+          // clk_cfg registers change only at rising edges
+          @(negedge clk_cfg);
+          held = cfg_rdata;
+          while (cfg_ack) begin
+            if (cfg_rdata !== held)
+              fail($sformatf("cfg_rdata changed from %0d to %0d while cfg_ack was high", held, cfg_rdata));
+            @(negedge clk_cfg);
+          end
+        end
+      join
+      $display("EVENT_FRAME_DISCARDED read %0d with %0d frames ended before the request, %0d before the acknowledge",
+               data, at_request, at_acknowledge);
+      if (data !== held) fail($sformatf("EVENT_FRAME_DISCARDED read as %0d, held %0d", data, held));
+      if (data < at_request || data > at_acknowledge)
+        fail($sformatf("EVENT_FRAME_DISCARDED reads %0d while frames are discarded, expected %0d to %0d", data,
+                       at_request, at_acknowledge));
+    end
+    if (STREAM_FRAMES - at_acknowledge < 10) fail("discarded frames ran out before the last read was acknowledged");
+    wait_source_idle();
+    expect_discarded(STREAM_FRAMES, "after the frames discarded during the reads");
+  endtask
+
   bit hammer_on;
 
   // Bank conflicts, and a wake-up behind frame-buffer writes held back by pipeline traffic
@@ -1651,6 +1822,8 @@
     logic [31:0] id;
     logic [31:0] status;
     bit write_done;
+    int band;
+    int unsigned beats_before;
     case_open("workload");
     per_set = case_sets == 0 ? case_records : case_records / case_sets;
     case_setup();
@@ -1710,6 +1883,7 @@
     reg_expect(REG_LOAD_STATUS, 0, "LOAD_STATUS after the core reset");
     reg_expect(REG_THREAD_ACTIVE, 0, "THREAD_ACTIVE after the core reset");
     wait_source_idle();
+    expect_discarded(tlast_taken - tlast_at_core_reset, "frames of disabled threads after the core reset");
 
     // a register access in the first clk_cfg cycle after a core reset
     fork
@@ -1741,6 +1915,26 @@
     join
     wait_core_out_of_reset();
 
+    // two beats of a frame, a core reset, then the rest of the frame
+    band = $urandom_range(threads - 1);
+    reg_write(REG_THREAD_ENABLE, 32'(1) << band);
+    source_abort_on_reset = 1'b0;
+    source_gap_permille = 0;
+    source_hold_after = 2;
+    source_hold = 1'b1;
+    beats_before = source_beats;
+    queue_frame(band, 4, {128'h0, random_frame()}, 1'b0, 16'hFFFF);
+    while (source_beats < beats_before + 2) @(posedge clk_core);
+    repeat (4) @(posedge clk_core);
+    core_reset(CORE_RESET_CYCLES);
+    reg_write(REG_THREAD_ENABLE, 32'(1) << band);
+    source_hold = 1'b0;
+    wait_source_idle();
+    source_abort_on_reset = 1'b1;
+    source_hold_after = -1;
+    source_gap_permille = 100;
+    expect_discarded(1, $sformatf("rest of a frame of band %0d cut by a core reset", band));
+
     // the case again from its initial state
     sink_mode = 1;
     for (int bank = 2; bank < 4; bank++) begin
@@ -1752,6 +1946,7 @@
     for (int record = 0; record < case_records; record++) queue_record(record);
     wait_outputs("workload after the core reset", 60000);
     check_state_banks();
+    expect_discarded(1 + case_discards(), "workload after the cut frame");
   endtask
 
   // Cfg reset in each cycle of a transfer between clocks
@@ -1964,6 +2159,8 @@
     source_gap_permille = 0;
     source_burst_permille = 0;
     source_beats = 0;
+    tlast_taken = 0;
+    tlast_at_core_reset = 0;
     sink_mode = 0;
     sink_ready_permille = 700;
     sink_credit = 0;
