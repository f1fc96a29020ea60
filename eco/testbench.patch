diff --git a/design.json b/design.json
index 3da93e7..572fd0a 100644
--- a/design.json
+++ b/design.json
@@ -71,7 +71,8 @@
       "+test=reset_sys",
       "+test=alignment",
       "+test=config",
-      "+test=swap_stopped"
+      "+test=swap_stopped",
+      "+test=alarms"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/marietta_hpp_tb.sv b/tb/marietta_hpp_tb.sv
index 1beb3a7..0eb4b90 100644
--- a/tb/marietta_hpp_tb.sv
+++ b/tb/marietta_hpp_tb.sv
@@ -80,6 +80,7 @@ module marietta_hpp_tb;
 
   // RUN STATE
   string  test_name = "workload";
+  string  case_root = "tests/cases/";      // +cases=DIR/ reads DIR/<test>/ instead
   string  case_dir;
   real    sys_period = 7.142;
   real    line_period = 7.142;
@@ -228,7 +229,11 @@ module marietta_hpp_tb;
       test_name = "workload";
     if (!$value$plusargs("period_ns=%f", sys_period))
       sys_period = 7.142;
-    case_dir = {"tests/cases/", test_name, "/"};
+    if (!$value$plusargs("cases=%s", case_root))
+      case_root = "tests/cases/";
+    else if (case_root.len() == 0 || case_root[case_root.len() - 1] != "/")
+      case_root = {case_root, "/"};
+    case_dir = {case_root, test_name, "/"};
     $readmemh({case_dir, "pointers.mem"}, pointer_words);
 
     line_fd = open_case("line.txt");
