deliberate test bug: the restart comparison of release 1.1 restarts on a new step only while the slot is enabled

--- a/build/eco/source/rtl/cfg_regs.sv
+++ b/build/eco/source/rtl/cfg_regs.sv
@@ -290,7 +290,7 @@
     for (int s = 0; s < SLOTS; s++) begin
       slot_changed[s] = (slot_cfg[s][11] != act_enable[s])
                       | (slot_cfg[s][5:0] != act_bin[6*s +: 6])
-                      | (slot_step[s] != act_step[16*s +: 16]);
+                      | (slot_cfg[s][11] & (slot_step[s] != act_step[16*s +: 16]));
     end
   end
 
