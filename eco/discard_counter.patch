--- a/rtl/cfg_port.sv
+++ b/rtl/cfg_port.sv
@@ -25,7 +25,8 @@
   input  logic         core_reset_n
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4756_0100 + 32'(THREADS);
+  localparam logic [7:0]  REVISION = 8'd2;
+  localparam logic [31:0] ID_VALUE = {16'h4756, REVISION, 8'(THREADS)};
 
   // PIN REGISTERS
   logic        pin_request;
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -22,6 +22,7 @@
   input  logic                event_bank_conflict,
   input  logic                event_write_through,
   input  logic                event_thread_wake,
+  input  logic                event_frame_discarded,
 
   // LOAD PORT
   output logic                load_start,
@@ -134,12 +135,12 @@
   logic       bank_hit;
   logic [2:0] bank_id;
 
-  assign register_hit = request_address[15:4] == 12'h010 && request_address[3:0] <= 4'hB;
+  assign register_hit = request_address[15:4] == 12'h010 && request_address[3:0] <= 4'hC;
   assign ops_hit = request_address[15:8] == 8'h10;
   assign bank_id = request_address[11:9];
   assign bank_hit = request_address[15:12] == 4'h2 && bank_id <= 3'd4;
 
-  logic [11:0] register_select;  // one-hot register index
+  logic [12:0] register_select;  // one-hot register index
   logic        ops_select;
   logic [4:0]  bank_select;      // one-hot bank, banks with reads only
   logic        bank_half;
@@ -147,7 +148,7 @@
 
   always_ff @(posedge clk) begin
     if (state == DECODE) begin
-      register_select <= register_hit ? 12'(1 << request_address[3:0]) : 12'd0;
+      register_select <= register_hit ? 13'(1 << request_address[3:0]) : 13'd0;
       ops_select <= ops_hit;
       bank_select <= (bank_hit && !request_write) ? 5'(1 << bank_id) : 5'd0;
       bank_half <= request_address[0];
@@ -167,6 +168,7 @@
   localparam logic [3:0] REG_EVENT_BANK_CONFLICT = 4'h9;
   localparam logic [3:0] REG_EVENT_WRITE_THROUGH = 4'hA;
   localparam logic [3:0] REG_EVENT_WAKE = 4'hB;
+  localparam logic [3:0] REG_EVENT_FRAME_DISCARDED = 4'hC;
 
   // CONTROL INPUT REGISTERS
   logic [THREADS-1:0] active;
@@ -175,6 +177,7 @@
   logic               bank_conflict;
   logic               write_through;
   logic               thread_wake;
+  logic               frame_discarded;
 
   always_ff @(posedge clk) begin
     if (!core_reset_n) begin
@@ -184,6 +187,7 @@
       bank_conflict <= 1'b0;
       write_through <= 1'b0;
       thread_wake <= 1'b0;
+      frame_discarded <= 1'b0;
     end else begin
       active <= thread_active;
       issued <= issue;
@@ -191,15 +195,16 @@
       bank_conflict <= event_bank_conflict;
       write_through <= event_write_through;
       thread_wake <= event_thread_wake;
+      frame_discarded <= event_frame_discarded;
     end
   end
 
   // REGISTER WRITES
-  logic [11:0] register_write;
+  logic [12:0] register_write;
   logic        counter_clear;
   logic        load_accept;
 
-  assign register_write = (state == ACCESS && request_write) ? register_select : 12'd0;
+  assign register_write = (state == ACCESS && request_write) ? register_select : 13'd0;
   assign counter_clear = register_write[REG_CONTROL] && request_write_data[0];
   assign load_accept = register_write[REG_LOAD_CONTROL] && !load_busy && !request_write_data[2];
 
@@ -247,6 +252,7 @@
   logic [31:0] bank_conflict_count;
   logic [31:0] write_through_count;
   logic [31:0] wake_count;
+  logic [31:0] frame_discarded_count;
 
   assign ready_cycle = $countones(active) >= READY_THREADS;
 
@@ -257,6 +263,7 @@
       bank_conflict_count <= 32'd0;
       write_through_count <= 32'd0;
       wake_count <= 32'd0;
+      frame_discarded_count <= 32'd0;
     end else begin
       if (ready_cycle) begin
         perf_ready_cycles <= perf_ready_cycles + 32'd1;
@@ -273,6 +280,9 @@
       if (thread_wake) begin
         wake_count <= wake_count + 32'd1;
       end
+      if (frame_discarded) begin
+        frame_discarded_count <= frame_discarded_count + 32'd1;
+      end
     end
   end
 
@@ -291,7 +301,8 @@
                             | ({32{register_select[REG_THREAD_ACTIVE]}} & 32'(active))
                             | ({32{register_select[REG_EVENT_BANK_CONFLICT]}} & bank_conflict_count)
                             | ({32{register_select[REG_EVENT_WRITE_THROUGH]}} & write_through_count)
-                            | ({32{register_select[REG_EVENT_WAKE]}} & wake_count);
+                            | ({32{register_select[REG_EVENT_WAKE]}} & wake_count)
+                            | ({32{register_select[REG_EVENT_FRAME_DISCARDED]}} & frame_discarded_count);
 
   assign bank_word = ({64{bank_select[0]}} & coef0_read_data)
                    | ({64{bank_select[1]}} & coef1_read_data)
--- a/rtl/galium_vdsp.sv
+++ b/rtl/galium_vdsp.sv
@@ -144,6 +144,7 @@
   // FRAME TRACKER PORTS
   logic [THREADS-1:0] thread_enable;
   logic frame_written;
+  logic frame_discarded_event;
   logic [3:0] frame_band;
   logic [THREADS-1:0] band_open;
   logic [THREADS-1:0] band_slot_free;
@@ -509,6 +510,7 @@
     .band_write_slot(band_write_slot),
     .frame_written(frame_written),
     .frame_band(frame_band),
+    .frame_discarded(frame_discarded_event),
     .frame_req(frame_req[0]),
     .frame_write(frame_write_req[0]),
     .frame_address(frame_address[0]),
@@ -626,6 +628,7 @@
     .event_bank_conflict(bank_conflict_event),
     .event_write_through(write_through),
     .event_thread_wake(thread_wake_event),
+    .event_frame_discarded(frame_discarded_event),
     .load_start(load_start),
     .load_bank(load_bank),
     .load_first(load_first),
--- a/rtl/stream_in.sv
+++ b/rtl/stream_in.sv
@@ -19,6 +19,7 @@
   input  logic [THREADS-1:0]  band_write_slot,
   output logic                frame_written,
   output logic [3:0]          frame_band,
+  output logic                frame_discarded,
 
   // FRAME BUFFER WRITE REQUEST
   output logic                frame_req,
@@ -159,6 +160,10 @@
   assign fifo_pop = head_valid && !head_wait && (head_drop || request_free);
   assign head_write = head_valid && !head_wait && !head_drop;
 
+  // A frame is discarded when its TLAST beat leaves the head without ending a
+  // valid frame, whatever it waited for.
+  assign frame_discarded = fifo_pop && head_last && !head_end;
+
   assign head_address = head_first ? {head_band, 1'b0, slot_by_band[head_band], 2'd0}
                                     : {current_band, 1'b0, current_slot, beat_index[1:0]};
 
