--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -16,6 +16,7 @@
 
   output logic                commit_write,
   input  logic                commit_pending,
+  input  logic                commit_busy,
 
   input  logic                status_overflow,
   input  logic [SLOTS-1:0]    status_locked,
@@ -226,7 +227,7 @@
         ADDR_AGC_GAIN0:  reg_read_data = {4'h0, agc_gain0};
         ADDR_LOCK_THR:   reg_read_data = lock_thr;
         ADDR_COMMIT:     reg_read_data = {15'h0000, commit_clear};
-        ADDR_STATUS:     reg_read_data = {status_locked, 7'h00, status_overflow};
+        ADDR_STATUS:     reg_read_data = {status_locked, 6'h00, commit_busy, status_overflow};
         default:         reg_read_data = 16'h0000;
       endcase
     end
--- a/rtl/chn.sv
+++ b/rtl/chn.sv
@@ -454,6 +454,7 @@
     .reg_read_data   (reg_read_data),
     .commit_write    (commit_write),
     .commit_pending  (commit_pending),
+    .commit_busy     (commit_busy),
     .status_overflow (status_overflow),
     .status_locked   (status_locked),
     .status_gain     (status_gain),
