--- a/design.json
+++ b/design.json
@@ -84,7 +84,7 @@
       "+test=alarm",
       "+test=resets",
       "+test=reset_phases +power_on=core_then_apb",
-      "+test=registers +power_on=apb_then_core +metal_revision=0"
+      "+test=registers +power_on=apb_then_core +metal_revision=1"
     ]
   },
   "spec": "doc/specification.rst",
--- a/rtl/mlsd_pkg.sv
+++ b/rtl/mlsd_pkg.sv
@@ -14,7 +14,7 @@
   localparam int LLR_MAX        = 31;
 
   // metal revision of the layout, REVISION.METAL
-  localparam logic [3:0] METAL_REVISION = 4'd0;
+  localparam logic [3:0] METAL_REVISION = 4'd1;
 
   // BRANCH METRIC ORIENTATION
   localparam int ORIENTATION_FORWARD  = 0;  // candidates are previous states
