--- a/tb/galium_vdsp_tb.sv
+++ b/tb/galium_vdsp_tb.sv
@@ -1537,6 +1537,59 @@
     core_reset(CORE_RESET_CYCLES);
     wait_core_out_of_reset();
     test_starve();
+    test_unreserved_reads();
+  endtask
+
+  // Register-port reads of the frame buffer behind four threads that read it on every issue. A
+  // thread issues at most once in five cycles, so four threads book at most four of any five
+  // frame-buffer slots, and the register port, the only port that requests the frame buffer here,
+  // is served before it has waited eight cycles. It must therefore never hold off an issue. The
+  // threads' own accesses never meet either (frame-buffer reads and state-bank writes, each in its
+  // issue's slots), so EVENT_BANK_CONFLICT must stay 0 until a thread can reach its stores.
+  task automatic test_unreserved_reads();
+    int reader_threads = 4;
+    int copies = 23;
+    int reads = 32;
+    int polls = 0;
+    int unsigned first_store;
+    logic [31:0] data;
+    logic [31:0] conflicts;
+    logic [255:0] frame;
+    if (threads < reader_threads) fail($sformatf("the unreserved-read test needs %0d threads", reader_threads));
+    core_reset(CORE_RESET_CYCLES);
+    wait_core_out_of_reset();
+    program_words = {op_ld(0, 1), op_ld(1, 1), op_ld(2, 1), op_ld(3, 1)};
+    repeat (copies) program_words.push_back(op_cpy(32));
+    program_words = {program_words, op_st(0, 0), op_st(1, 0), op_st(2, 0), op_st(3, 0), op_eof()};
+    for (int thread = 0; thread < reader_threads; thread++) write_program(thread);
+    reg_write(REG_THREAD_ENABLE, 32'((1 << reader_threads) - 1));
+    sink_mode = 0;
+    source_gap_permille = 0;
+
+    // no thread reaches its first store before this cycle
+    first_store = cycle + ISSUE_SPACING * (4 + 32 * copies);
+    for (int thread = 0; thread < reader_threads; thread++) begin
+      frame = random_frame();
+      expect_frame(thread, frame, frame);
+      queue_frame(thread, 4, {128'h0, frame}, 1'b1, 16'hFFFF);
+    end
+    do begin
+      reg_read(REG_THREAD_ACTIVE, data);
+      if (++polls > 50) fail("reader threads not all active");
+    end while (data != 32'((1 << reader_threads) - 1));
+
+    reg_write(REG_CONTROL, 32'h1);
+    for (int read = 0; read < reads; read++) begin
+      logic [31:0] ignored;
+      reg_read(REG_BANK_READ + 16'(4 * 'h200 + $urandom_range(511)), ignored);
+    end
+    reg_read(REG_EVENT_BANK_CONFLICT, conflicts);
+    $display("%0d frame-buffer reads behind %0d reading threads: EVENT_BANK_CONFLICT %0d, %0d cycles before the first store can issue",
+             reads, reader_threads, conflicts, int'(first_store) - int'(cycle));
+    if (cycle >= first_store) fail("frame-buffer reads not finished before the threads could store");
+    if (conflicts != 0)
+      fail($sformatf("EVENT_BANK_CONFLICT counts %0d behind register-port reads that never waited eight cycles", conflicts));
+    wait_outputs("frame-buffer reads behind the reading threads", 20000);
   endtask
 
   // Port accesses behind single-issue programs. Every odd thread books both slots of state
