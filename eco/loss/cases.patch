diff --git a/tests/cases/clock_bad.tcl b/tests/cases/clock_bad.tcl
index ee3e07b..63da798 100644
--- a/tests/cases/clock_bad.tcl
+++ b/tests/cases/clock_bad.tcl
@@ -14,7 +14,7 @@ dict for {role corner} $corners {
     }
   }
 }
-read_db $pnr_dir/7_eco.odb
+read_db $::env(SOURCE_DB)
 set block [ord::get_db_block]
 
 # Put four delay cells ahead of the clk0 pin of the first bank
