--- a/design.json
+++ b/design.json
@@ -64,11 +64,11 @@
     "seconds": 40,
     "plusargs": [
       "+scenario=tests/cases/workload",
-      "+scenario=tests/cases/single_carrier",
-      "+scenario=tests/cases/four_carriers",
+      "+scenario=tests/cases/single_carrier +then=disarm_primed",
+      "+scenario=tests/cases/four_carriers +then=arm_at_switch",
       "+scenario=tests/cases/two_replacements",
       "+scenario=tests/cases/add_drop",
-      "+scenario=tests/cases/refusals",
+      "+scenario=tests/cases/refusals +then=refused_flag",
       "+scenario=tests/cases/backlog",
       "+scenario=tests/cases/odd_positions +apb_period_ns=20.01",
       "+scenario=tests/cases/resets_traffic",
