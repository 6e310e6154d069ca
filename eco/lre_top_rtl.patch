diff --git a/rtl/top/lre_mbist_ctrl.sv b/rtl/top/lre_mbist_ctrl.sv
index 1f55422..63266de 100644
--- a/rtl/top/lre_mbist_ctrl.sv
+++ b/rtl/top/lre_mbist_ctrl.sv
@@ -63,15 +63,18 @@ module lre_mbist_ctrl (
   assign test_finished = bist_start && started && (&finished);
 
   // RESULT
-  // The macro bits are written as each unit ends and the TAP reads them only while DONE is set. The first unit ends
-  // hundreds of cycles after DONE falls, long after the TAP's synchronizer has seen it fall, so no bit is sampled changing.
+  // DONE and FAIL are cleared when a start is taken, before the drain, so that the TAP never reads the last test's
+  // result for this one. A request that comes while bist_start is high is not taken by the reset control and clears
+  // nothing. The macro bits are written as each unit ends and the TAP reads them only while DONE is set. The first
+  // unit ends hundreds of cycles after DONE falls, long after the TAP's synchronizer has seen it fall, so no bit is
+  // sampled changing.
   always_ff @(posedge clk) begin
     if (por) begin
       result_done <= 1'b0;
       result_fail <= 1'b0;
       result_macros <= '0;
     end else begin
-      if (bist_start && !started) begin
+      if ((test_request && !bist_start) || (bist_start && !started)) begin
         result_done <= 1'b0;
         result_fail <= 1'b0;
       end else if (test_finished) begin
diff --git a/rtl/top/lre_regs.sv b/rtl/top/lre_regs.sv
index abaed72..e508883 100644
--- a/rtl/top/lre_regs.sv
+++ b/rtl/top/lre_regs.sv
@@ -98,7 +98,9 @@ module lre_regs (
 
   // An access refused here still completes, with an error, so the bridge is never left waiting. The error is decided
   // with the access, at the edge that raises acknowledge, and held until the next access. It resets to 1, so that an
-  // access whose acknowledge is cut short by dram_aresetn still ends with pslverr.
+  // access that dram_aresetn cuts short before the bridge has seen its acknowledge ends with pslverr. An access whose
+  // acknowledge the bridge has already seen can still end normally, because the bridge may sample the error before the
+  // reset value has passed its synchronizer.
   always_ff @(posedge clk) begin
     if (por) begin
       acknowledge <= 1'b0;
