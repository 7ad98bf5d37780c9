--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -285,9 +285,12 @@
   logic             clear_hold;
   logic             lane_hold;
 
+  // A slot restarts on a new enable, bin or step
   always_comb begin
     for (int s = 0; s < SLOTS; s++) begin
-      slot_changed[s] = (slot_cfg[s][11] != act_enable[s]) | (slot_cfg[s][5:0] != act_bin[6*s +: 6]);
+      slot_changed[s] = (slot_cfg[s][11] != act_enable[s])
+                      | (slot_cfg[s][5:0] != act_bin[6*s +: 6])
+                      | (slot_step[s] != act_step[16*s +: 16]);
     end
   end
 
