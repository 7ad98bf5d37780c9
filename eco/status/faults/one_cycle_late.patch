deliberate test bug: bit 1 of STATUS lags the pending state by one ring_clk cycle

--- a/build/fix/source/rtl/cfg_regs.sv
+++ b/build/fix/source/rtl/cfg_regs.sv
@@ -207,6 +207,12 @@
       commit_clear <= reg_write_data[0];
   end
 
+  logic busy_late;
+
+  always_ff @(posedge ring_clk) begin
+    busy_late <= commit_busy;
+  end
+
   // ==========================================================================
   // Read data
   // ==========================================================================
@@ -227,7 +233,7 @@
         ADDR_AGC_GAIN0:  reg_read_data = {4'h0, agc_gain0};
         ADDR_LOCK_THR:   reg_read_data = lock_thr;
         ADDR_COMMIT:     reg_read_data = {15'h0000, commit_clear};
-        ADDR_STATUS:     reg_read_data = {status_locked, 6'h00, commit_busy, status_overflow};
+        ADDR_STATUS:     reg_read_data = {status_locked, 6'h00, busy_late, status_overflow};
         default:         reg_read_data = 16'h0000;
       endcase
     end
