ECO 1.1, RTL: rst_n reaches no output except through a register

The ready and valid outputs of the three edges were gated by the raw rst_n
pin as well as by each edge's block register. The pin's term is taken out
of the three port_block assigns and of the block registers' inputs, so
rst_n reaches stage1_n alone and every output is cut by a register from
the second cycle after rst_n falls, a cycle ahead of the internal reset.
This frees the rst_n input to take the 610 ps budget of the south edge.

--- a/rtl/rfd_reset_ctrl.sv
+++ b/rtl/rfd_reset_ctrl.sv
@@ -41,20 +41,20 @@
     reset <= !stage2_n || (stretch_count != '0);
   end
 
-  // Ready and valid outputs are cut from the raw pin on, so no transfer is
-  // taken while any stage of the pipeline is still asserted. Each edge has
-  // its own register holding the next cycle's "stage or reset asserted", so
-  // the port path is one flop and one gate from the pin, never the reset
-  // tree.
+  // Ready and valid outputs are cut by registers alone, from the second
+  // cycle after rst_n falls, a cycle ahead of the internal reset. rst_n
+  // reaches stage1_n and no other register, and no output. Each edge has its
+  // own register, so the port path is one flop and one gate, never the
+  // reset tree.
   always_ff @(posedge clk) begin
-    block_north <= !rst_n || !stage1_n || !stage2_n || (stretch_count != '0);
-    block_south <= !rst_n || !stage1_n || !stage2_n || (stretch_count != '0);
-    block_west  <= !rst_n || !stage1_n || !stage2_n || (stretch_count != '0);
+    block_north <= !stage1_n || !stage2_n || (stretch_count != '0);
+    block_south <= !stage1_n || !stage2_n || (stretch_count != '0);
+    block_west  <= !stage1_n || !stage2_n || (stretch_count != '0);
   end
 
-  assign port_block_north = !rst_n || block_north;
-  assign port_block_south = !rst_n || block_south;
-  assign port_block_west  = !rst_n || block_west;
+  assign port_block_north = block_north;
+  assign port_block_south = block_south;
+  assign port_block_west  = block_west;
 
   // Fabric drain window
   always_ff @(posedge clk) begin
