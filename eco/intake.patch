--- a/rtl/intake.sv
+++ b/rtl/intake.sv
@@ -172,9 +172,10 @@
     if (write_adding)
       write_bucket <= write_base + write_index;
 
+  // Fingerprint 0 is reserved for claimed slots
   always_comb begin
     write_hash             = '0;
-    write_hash.fingerprint = write_fingerprint;
+    write_hash.fingerprint = (write_fingerprint == 14'd0) ? 14'd1 : write_fingerprint;
     write_hash.bucket      = write_bucket;
   end
 
