--- a/rtl/bank_arbiter.sv
+++ b/rtl/bank_arbiter.sv
@@ -123,6 +123,11 @@
   // ASSERTIONS
   one_access_per_slot: assert property (@(posedge clk) disable iff (!rst_n)
     $onehot0({pipe_read, pipe_write, port_access}));
+  read_or_write: assert property (@(posedge clk) disable iff (!rst_n) !(sram_read && sram_write));
+  enable_held: assert property (@(posedge clk) disable iff (!rst_n)
+    !sram_enable
+      || ((pipe_read || pipe_write) && $past(slot_taken))
+      || (port_access && $past((port_grant & port_req) != '0)));
   for (genvar port = 0; port < PORTS; port++) begin : g_mask
     mask_by_halves: assert property (@(posedge clk) disable iff (!rst_n)
       !(port_req[port] && port_write[port])
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -466,5 +466,8 @@
     !$past(core_reset_n && bank_granted) || !bank_granted);
   acknowledge_held: assert property (@(posedge clk) disable iff (!core_reset_n)
     !$past(core_reset_n && cross_acknowledge && request_sync) || cross_acknowledge);
+  one_access_per_request: assert property (@(posedge clk) disable iff (!core_reset_n)
+    {ops_grant, frame_grant, state1_grant, state0_grant, coef1_grant, coef0_grant} == 6'd0
+      || (state == BANK_REQUEST && grant_seen == 6'd0));
 
 endmodule
--- a/rtl/op_store.sv
+++ b/rtl/op_store.sv
@@ -86,5 +86,10 @@
   // ASSERTIONS
   one_access_per_slot: assert property (@(posedge clk) disable iff (!rst_n)
     !(fetch_read && port_access));
+  read_or_write: assert property (@(posedge clk) disable iff (!rst_n) !(sram_read && sram_write));
+  enable_held: assert property (@(posedge clk) disable iff (!rst_n)
+    !sram_enable
+      || (fetch_read && $past(slot_taken))
+      || (port_access && $past((port_grant & port_req) != '0)));
 
 endmodule
--- a/rtl/port_arbiter.sv
+++ b/rtl/port_arbiter.sv
@@ -145,6 +145,10 @@
     starving_served: assert property (@(posedge clk) disable iff (!rst_n)
       !(starving[port] && $past(starving[port], 1) && $past(starving[port], 2)
         && (HELD_CYCLES < 3 || ($past(starving[port], 3) && $past(starving[port], 4)))));
+    for (genvar cycle = 1; cycle <= PORT_WAIT_LIMIT; cycle++) begin : g_wait
+      reserve_after_wait: assert property (@(posedge clk) disable iff (!rst_n)
+        !(starving[port] && !$past(starving[port])) || $past(port_req[port] && !port_grant[port], cycle));
+    end
   end
 
 endmodule
