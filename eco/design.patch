--- a/design.json
+++ b/design.json
@@ -75,7 +75,7 @@
       "+test=workload +then=workload_mixed_order",
       "+test=standards_a",
       "+test=standards_b",
-      "+test=dab",
+      "+test=dab +then=core_ready",
       "+test=r1_worst",
       "+test=unterminated",
       "+test=frames",
