deliberate test bug: the pending flag is ORed into bit 0 of STATUS instead of standing in bit 1

--- a/build/fix/source/rtl/cfg_regs.sv
+++ b/build/fix/source/rtl/cfg_regs.sv
@@ -227,7 +227,7 @@
         ADDR_AGC_GAIN0:  reg_read_data = {4'h0, agc_gain0};
         ADDR_LOCK_THR:   reg_read_data = lock_thr;
         ADDR_COMMIT:     reg_read_data = {15'h0000, commit_clear};
-        ADDR_STATUS:     reg_read_data = {status_locked, 6'h00, commit_busy, status_overflow};
+        ADDR_STATUS:     reg_read_data = {status_locked, 7'h00, commit_busy | status_overflow};
         default:         reg_read_data = 16'h0000;
       endcase
     end
