--- a/designs/ambleside_acct.json
+++ b/designs/ambleside_acct.json
@@ -71,9 +71,9 @@
       "+test=ecc",
       "+test=ecc_sweep",
       "+test=corner",
-      "+test=axi",
+      "+test=axi +then=corr_limit",
       "+test=reset_core +verilator+rand+reset+2 +verilator+seed+11",
-      "+test=reset_ctl +verilator+rand+reset+2 +verilator+seed+12",
+      "+test=reset_ctl +verilator+rand+reset+2 +verilator+seed+12 +then=corr_limit_reset",
       "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+13",
       "+test=wrap"
     ]
