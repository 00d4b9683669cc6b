Release 1.2 of Viviers-TRFE: the change to the top, built into each revision's routed top as an ECO.
Written by eco/export_patch.sh against the base; it also applies after drop.patch; make applies it with patch -p1.

diff --git a/model/test_model.py b/model/test_model.py
index 52f9bee..a4a5dd5 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -113,3 +113,3 @@ class Elaboration(unittest.TestCase):
             self.assertEqual((model.history_beats, model.kept_beats), (history, kept))
-            self.assertEqual(model.apb_read(0x004), (True, 0x54520000 | taps << 8))
+            self.assertEqual(model.apb_read(0x004), (True, 0x54520010 | taps << 8))
 
diff --git a/model/trfe_model.py b/model/trfe_model.py
index eddbc76..ed0e3d2 100644
--- a/model/trfe_model.py
+++ b/model/trfe_model.py
@@ -19,2 +19,5 @@ READERS = "AB"
 
+# fix level of the release, in the ID register
+FIX_LEVEL = 1
+
 # register map
@@ -274,3 +277,3 @@ class TrfeModel:
         if addr == ID:
-            return True, 0x5452 << 16 | self.taps << 8 | self.revision
+            return True, 0x5452 << 16 | self.taps << 8 | FIX_LEVEL << 4 | self.revision
         if addr in (PERIOD_A, PERIOD_B):
diff --git a/rtl/trfe_pkg.sv b/rtl/trfe_pkg.sv
index e4f696f..f9a46c0 100644
--- a/rtl/trfe_pkg.sv
+++ b/rtl/trfe_pkg.sv
@@ -2,2 +2,5 @@ package trfe_pkg;
 
+  // fix level of the release, read back in the ID register
+  localparam int FIX_LEVEL = 1;
+
   // sizing
diff --git a/rtl/trfe_regs.sv b/rtl/trfe_regs.sv
index 531bd74..f7800b7 100644
--- a/rtl/trfe_regs.sv
+++ b/rtl/trfe_regs.sv
@@ -48,3 +48,3 @@ module trfe_regs
 
-  localparam logic [31:0] ID_VALUE = {16'h5452, 8'(EQ_TAPS), 8'(REVISION)};
+  localparam logic [31:0] ID_VALUE = {16'h5452, 8'(EQ_TAPS), 4'(FIX_LEVEL), 4'(REVISION)};
   localparam int WORD_BITS = 4 * COEF_BITS;
diff --git a/tb/trfe_tb.sv b/tb/trfe_tb.sv
index 2a84f2f..8d1e5ac 100644
--- a/tb/trfe_tb.sv
+++ b/tb/trfe_tb.sv
@@ -22,3 +22,3 @@ module trfe_tb;
   localparam logic [11:0] BANK_ADDR = 12'h800;
-  localparam logic [31:0] ID_VALUE = {16'h5452, 8'(EQ_TAPS), 8'(REVISION)};
+  localparam logic [31:0] ID_VALUE = {16'h5452, 8'(EQ_TAPS), 4'(FIX_LEVEL), 4'(REVISION)};
   localparam logic [31:0] PERIOD_RESET = 32'h0000_4000;
diff --git a/tests/cases/registers/seq.txt b/tests/cases/registers/seq.txt
index 2416703..0443ca3 100644
--- a/tests/cases/registers/seq.txt
+++ b/tests/cases/registers/seq.txt
@@ -3,3 +3,3 @@ power_on 10
 read 000 0 ffffffff
-read 004 54520e00 ffffffff
+read 004 54520e10 ffffffff
 read 008 4000 ffffffff
@@ -100,3 +100,3 @@ read_err a00
 read_err ffc
-read 004 54520e00 ffffffff
+read 004 54520e10 ffffffff
 write 008 4666
