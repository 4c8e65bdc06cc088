Release 1.1: symmetric LLR saturation, RTL

The last stage of mz_llr_scale saturates both LLRs of every data RE to
-31 to +31. A value that rounds to -32 or below gives -31, and every other
value is unchanged. Applied with patch -p1 to a copy of the release 1.0
sources.

diff --git a/rtl/mz_llr_scale.sv b/rtl/mz_llr_scale.sv
index 4fcdda7..d6a4eea 100644
--- a/rtl/mz_llr_scale.sv
+++ b/rtl/mz_llr_scale.sv
@@ -73,18 +73,20 @@ module mz_llr_scale (
     rounded_im = (fine_im + 34'sd1) >>> 1;
   end
 
+  // The range is symmetric, -31 to +31, so that the decoder's check-node
+  // update can negate every LLR.
   always_ff @(posedge clk) begin
     if (rounded_re > 34'sd31) begin
       llr_re <= 6'sd31;
-    end else if (rounded_re < -34'sd32) begin
-      llr_re <= -6'sd32;
+    end else if (rounded_re < -34'sd31) begin
+      llr_re <= -6'sd31;
     end else begin
       llr_re <= rounded_re[5:0];
     end
     if (rounded_im > 34'sd31) begin
       llr_im <= 6'sd31;
-    end else if (rounded_im < -34'sd32) begin
-      llr_im <= -6'sd32;
+    end else if (rounded_im < -34'sd31) begin
+      llr_im <= -6'sd31;
     end else begin
       llr_im <= rounded_im[5:0];
     end
