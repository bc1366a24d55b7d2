diff -u a/designs/ambleside_acct.json b/designs/ambleside_acct.json
--- a/designs/ambleside_acct.json
+++ b/designs/ambleside_acct.json
@@ -68,7 +68,7 @@
       "+test=traffic +seed=1",
       "+test=traffic +seed=2",
       "+test=hazard",
-      "+test=ecc",
+      "+test=ecc +then=first_fail",
       "+test=ecc_sweep",
       "+test=corner",
       "+test=axi +then=corr_limit",
