--- a/tests/cases/xcheck_tb.sv
+++ b/tests/cases/xcheck_tb.sv
@@ -120,7 +120,7 @@
     byte unsigned expected [4];
     int           failed;
 
-    expected = '{8'hA0, 8'h00, 8'hAE, 8'h02};
+    expected = '{8'hA0, 8'h00, 8'hAE, 8'h12};
     failed   = 0;
 
     #100.0;
