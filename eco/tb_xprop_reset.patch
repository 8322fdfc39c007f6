ECO 1.1, bench: four-state check of the outputs from F+2 of the power-up reset

From release 1.1 the ready and valid outputs are cut by registers, so after
power-up they follow those registers' unknown state in cycles F and F+1 of
the first reset and must be known from F+2 on (Gwalior-RFD Interface Specification, section 6). The
four-state bench, run on the netlists, checked the controls only from the
cycle after the reset. It now also checks every ready and valid output in
F+2 to L of the power-up reset (F is cycle 0, L cycle 3), and names the
output and the first cycle of any unknown; mc_rsp_last, not a ready or a
valid, is checked from L+1 as before.

--- a/tb/xprop/rfd_xprop_tb.sv
+++ b/tb/xprop/rfd_xprop_tb.sv
@@ -81,10 +81,19 @@
   assign controls = {cfg_out_valid, cfg_in_ready, mc_rsp_last, mc_rsp_valid, mc_req_ready,
                      fab_rsp_ready, fab_req_valid};
 
+  // Every ready and valid output, all controls but mc_rsp_last, is cut by
+  // registers from cycle F+2 of a reset, also of the first one after
+  // power-up, though it follows their unknown state in F and F+1
+  // (Gwalior-RFD Interface Specification, section 6). Here F is cycle 0.
+  localparam int                  CUT_FROM = 2;
+  localparam logic [CONTROLS-1:0] CUT_MASK = 10'b11_0111_1111;
+
   int  cycle = 0;
   int  released_cycle = -1;
   int  unknown_cycles [CONTROLS];
   int  first_unknown [CONTROLS];
+  int  cut_unknown_cycles [CONTROLS];
+  int  cut_first_unknown [CONTROLS];
   bit  unknown_at_start = 0;
   int  beats = 0;
   int  windows_done = 0;
@@ -92,9 +101,18 @@
   int  config_reads = 0;
   bit  traffic_done = 0;
 
-  // Every cycle from the first with rst_n high on
+  // Ready and valid outputs from F+2 of the power-up reset, every control
+  // from the first cycle with rst_n high on
   always @(posedge clk) begin
     if (cycle == 0 && $isunknown(controls)) unknown_at_start = 1;
+    if (cycle >= CUT_FROM && released_cycle < 0) begin
+      for (int index = 0; index < CONTROLS; index++) begin
+        if (CUT_MASK[index] && $isunknown(controls[index])) begin
+          if (cut_unknown_cycles[index] == 0) cut_first_unknown[index] = cycle;
+          cut_unknown_cycles[index]++;
+        end
+      end
+    end
     if (released_cycle >= 0) begin
       for (int index = 0; index < CONTROLS; index++) begin
         if ($isunknown(controls[index])) begin
@@ -189,8 +207,10 @@
     cfg_in_data   = '0;
     cfg_out_ready = 1'b1;
     for (int index = 0; index < CONTROLS; index++) begin
-      unknown_cycles[index] = 0;
-      first_unknown[index]  = -1;
+      unknown_cycles[index]     = 0;
+      first_unknown[index]      = -1;
+      cut_unknown_cycles[index] = 0;
+      cut_first_unknown[index]  = -1;
     end
 
     // Reset from power-up, then idle
@@ -250,6 +270,11 @@
       failures++;
     end
     for (int index = 0; index < CONTROLS; index++) begin
+      if (cut_unknown_cycles[index] != 0) begin
+        $error("%s is unknown in %0d cycles from F+2 to L of the power-up reset, first in cycle F+%0d",
+               control_names[index], cut_unknown_cycles[index], cut_first_unknown[index]);
+        failures++;
+      end
       if (unknown_cycles[index] != 0) begin
         $error("%s is unknown in %0d cycles after reset, first in cycle L+%0d",
                control_names[index], unknown_cycles[index], first_unknown[index]);
