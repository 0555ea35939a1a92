diff --git a/design.json b/design.json
index 1aa486a..66be136 100644
--- a/design.json
+++ b/design.json
@@ -92,7 +92,7 @@
       "+test=workload",
       "+test=core_reset,ring_core_reset",
       "+test=host_reset",
-      "+test=ring_reset",
+      "+test=ring_reset,loss",
       "+test=min_resets",
       "+test=stall",
       "+test=tables",
