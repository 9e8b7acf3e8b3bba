--- a/design.json
+++ b/design.json
@@ -68,7 +68,7 @@
       "+scenario=tests/cases/four_carriers",
       "+scenario=tests/cases/two_replacements",
       "+scenario=tests/cases/add_drop",
-      "+scenario=tests/cases/refusals",
+      "+scenario=tests/cases/refusals +then=refused_flag",
       "+scenario=tests/cases/backlog",
       "+scenario=tests/cases/odd_positions +apb_period_ns=20.01",
       "+scenario=tests/cases/resets_traffic",
