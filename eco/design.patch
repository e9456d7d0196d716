--- a/design.json
+++ b/design.json
@@ -71,11 +71,11 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=basic",
-      "+test=retries",
+      "+test=fingerprint_zero",
+      "+test=claimed_resume",
       "+test=retry_zero",
-      "+test=errors",
-      "+test=mixed",
+      "+test=claimed_skip",
+      "+test=claimed_miss",
       "+test=backpressure",
       "+test=ring",
       "+test=core_reset",
