--- a/design.json
+++ b/design.json
@@ -68,7 +68,8 @@
       "+test=calendar_sweep",
       "+test=config",
       "+test=core_reset",
-      "+test=fabric_reset"
+      "+test=fabric_reset",
+      "+test=byte_writes"
     ],
     "timescale": "1ns/1ps"
   },
