diff -ruN a/rtl/ruhr_ime.sv b/rtl/ruhr_ime.sv
--- a/rtl/ruhr_ime.sv
+++ b/rtl/ruhr_ime.sv
@@ -1,7 +1,7 @@
 // Ruhr-IME slice top
 
 module ruhr_ime #(
-  parameter int ROUND_UNITS = 1
+  parameter int ROUND_UNITS = 2
 ) (
   // clocks, resets, scan
   input  logic         clk,
