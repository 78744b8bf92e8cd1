--- a/design.json
+++ b/design.json
@@ -1,11 +1,11 @@
 {
   "top": "voxelizer",
   "files": [
-    "rtl/voxelizer_pkg.sv",
-    "rtl/common/*.sv",
-    "rtl/memories/*.sv",
-    "rtl/partition/*.sv",
-    "rtl/top/*.sv"
+    "build/func_eco/src/rtl/voxelizer_pkg.sv",
+    "build/func_eco/src/rtl/common/*.sv",
+    "build/func_eco/src/rtl/memories/*.sv",
+    "build/func_eco/src/rtl/partition/*.sv",
+    "build/func_eco/src/rtl/top/*.sv"
   ],
   "inc": [],
   "clocks": [
@@ -35,11 +35,12 @@
   "bench": {
     "top": "voxelizer_tb",
     "files": [
-      "tb/voxelizer_tb.sv"
+      "build/func_eco/src/tb/voxelizer_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "tests/cases",
+      "build/func_eco/bench/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -48,11 +49,14 @@
       "+test=rowstorm",
       "+test=edgereset",
       "+test=regreset",
-      "+test=resets +verilator+rand+reset+2 +verilator+seed+7"
+      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
+      "+test=reserved +cases=build/func_eco/bench/cases",
+      "+test=flagsweep +cases=build/func_eco/bench/cases",
+      "+test=flagreset +cases=build/func_eco/bench/cases"
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "model/voxelizer_model.py",
+  "model": "build/func_eco/src/model/voxelizer_model.py",
   "macros": [
     "voxel_partition",
     "fakeram_256x64",
