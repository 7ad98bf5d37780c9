deliberate test bug: the restart comparison of release 1.1 keeps the active steps through a core reset

--- a/build/eco/source/rtl/cfg_regs.sv
+++ b/build/eco/source/rtl/cfg_regs.sv
@@ -250,7 +250,6 @@
       act_enable     <= '0;
       act_bin        <= '0;
       act_chan       <= '0;
-      act_step       <= '0;
       act_lane       <= 2'd0;
       act_kp_shift   <= LOOP_RESET[4:0];
       act_ki_shift   <= LOOP_RESET[9:5];
