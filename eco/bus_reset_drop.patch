Release 1.2 on the final revision: its own bench, model tests and cases with the change to the top.
Written by eco/export_patch.sh against the final revision with bus_reset.patch applied; make applies it with patch -p1.

diff --git a/model/test_model.py b/model/test_model.py
index 9d9f2a6..83fb7c7 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -459,7 +459,7 @@ def replay(name, revision):
         elif command == "read":
             ok, value = model.apb_read(values[0])
             if values[0] == ID:
-                value = value & ~0xFF
+                value = value & ~0xF
             assert ok and value & values[2] == values[1], words
         elif command == "read_err":
             if not (revision and 0x030 <= values[0] <= 0x03C):
@@ -519,7 +519,7 @@ class Revision(unittest.TestCase):
         for revision in (0, 1):
             model = TrfeModel(revision=revision)
             model.power_on()
-            self.assertEqual(model.apb_read(ID), (True, 0x54520000 | model.taps << 8 | revision))
+            self.assertEqual(model.apb_read(ID), (True, 0x54520010 | model.taps << 8 | revision))
 
 
 class AsymmetryRegisters(unittest.TestCase):
diff --git a/tb/trfe_tb.sv b/tb/trfe_tb.sv
index 5557ce5..e2e6365 100644
--- a/tb/trfe_tb.sv
+++ b/tb/trfe_tb.sv
@@ -772,8 +772,9 @@ module trfe_tb;
           end
         end
         "read": begin
+          // a base case's ID keeps its release level in bits 7:4
           if (case_revision < REVISION && value[0][11:2] == ID_ADDR[11:2]) begin
-            value[1][7:0] = 8'(REVISION);
+            value[1][3:0] = 4'(REVISION);
           end
           apb_read(value[0][11:0], value[1], value[2]);
         end
diff --git a/tests/cases/asym_reset/seq.txt b/tests/cases/asym_reset/seq.txt
index 55498c8..4f17a04 100644
--- a/tests/cases/asym_reset/seq.txt
+++ b/tests/cases/asym_reset/seq.txt
@@ -171,7 +171,7 @@ read 034 2260 ffffffff
 read 038 eb20 ffffffff
 # core reset with adc_valid high, during adaptation
 traffic 16c 108
-read 004 54520e01 ffffffff
+read 004 54520e11 ffffffff
 read 000 0 ffffffff
 read 034 0 ffffffff
 read 038 0 ffffffff
diff --git a/tests/cases/asymmetry/seq.txt b/tests/cases/asymmetry/seq.txt
index 71a88b2..9519066 100644
--- a/tests/cases/asymmetry/seq.txt
+++ b/tests/cases/asymmetry/seq.txt
@@ -1,7 +1,7 @@
 revision 1
 power_on 10
 # reset values
-read 004 54520e01 ffffffff
+read 004 54520e11 ffffffff
 read 030 510051 ffffffff
 read 034 0 ffffffff
 read 038 0 ffffffff
