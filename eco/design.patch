--- a/design.json
+++ b/design.json
@@ -71,7 +71,7 @@
     ],
     "seconds": 10,
     "plusargs": [
-      "+test=workload",
+      "+test=workload +then=workload_mixed_order",
       "+test=standards_a",
       "+test=standards_b",
       "+test=dab",
@@ -79,8 +79,8 @@
       "+test=unterminated",
       "+test=frames",
       "+test=fifo_full",
-      "+test=backpressure +case=standards_a",
-      "+test=resets +case=post_reset",
+      "+test=backpressure +case=standards_a +then=byte_order",
+      "+test=resets +case=post_reset +then=byte_order_reset",
       "+test=ahb",
       "+test=noise"
     ],
