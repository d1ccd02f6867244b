diff --git a/designs/pdm_partition.json b/designs/pdm_partition.json
index 7d26d18..613f11e 100644
--- a/designs/pdm_partition.json
+++ b/designs/pdm_partition.json
@@ -16,6 +16,7 @@
     "rtl/pdm_cpe_power.sv",
     "rtl/pdm_cpe_window.sv",
     "rtl/pdm_cpe_coupling.sv",
+    "rtl/pdm_cpe_align.sv",
     "rtl/pdm_cpe_normalize.sv",
     "rtl/pdm_cpe_unwrap.sv",
     "rtl/pdm_phase_estimator.sv",
@@ -60,14 +61,14 @@
       "+test=gaps",
       "+test=share",
       "+test=windows",
-      "+test=converge",
+      "+test=converge +then=any_rotation",
       "+test=restart",
       "+test=estimator",
       "+test=hold",
       "+test=regs +then=test_mode",
-      "+test=swap",
-      "+test=core_reset",
-      "+test=reg_reset"
+      "+test=swap +then=reg_reset",
+      "+test=core_reset +then=core_reset_access",
+      "+test=rotated_16qam +then=rotated_16qam_w16"
     ],
     "instance": "dut.u_part_0",
     "timescale": "1ns/1ps"
diff --git a/designs/pdm_top.json b/designs/pdm_top.json
index b47790e..f229b33 100644
--- a/designs/pdm_top.json
+++ b/designs/pdm_top.json
@@ -16,6 +16,7 @@
     "rtl/pdm_cpe_power.sv",
     "rtl/pdm_cpe_window.sv",
     "rtl/pdm_cpe_coupling.sv",
+    "rtl/pdm_cpe_align.sv",
     "rtl/pdm_cpe_normalize.sv",
     "rtl/pdm_cpe_unwrap.sv",
     "rtl/pdm_phase_estimator.sv",
@@ -72,14 +73,14 @@
       "+test=gaps",
       "+test=share",
       "+test=windows",
-      "+test=converge",
+      "+test=converge +then=any_rotation",
       "+test=restart",
       "+test=estimator",
       "+test=hold",
       "+test=regs +then=test_mode",
-      "+test=swap",
-      "+test=core_reset",
-      "+test=reg_reset"
+      "+test=swap +then=reg_reset",
+      "+test=core_reset +then=core_reset_access",
+      "+test=rotated_16qam +then=rotated_16qam_w16"
     ],
     "timescale": "1ns/1ps"
   },
