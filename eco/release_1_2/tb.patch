--- a/tb/burgee_pf_model.svh
+++ b/tb/burgee_pf_model.svh
@@ -542,7 +542,7 @@
         known = lanes != 0;
         return 64'(lanes);
       end
-      ADDRESS_REVISION:      return 64'd1;
+      ADDRESS_REVISION:      return 64'd2;
       default: begin
         if (is_counter(address)) begin
           known = count_known[int'(address) - ADDRESS_COUNTERS];
--- a/tb/burgee_pf_tests.svh
+++ b/tb/burgee_pf_tests.svh
@@ -25,8 +25,8 @@
     if (value != 64'(model.lanes))
       fail($sformatf("%s: LANES reads %0d, earlier %0d", where, value, model.lanes));
     read_register(ADDRESS_REVISION, value);
-    if (value != 1)
-      fail($sformatf("%s: REVISION reads 0x%0h, expected 1", where, value));
+    if (value != 2)
+      fail($sformatf("%s: REVISION reads 0x%0h, expected 2", where, value));
     read_counters(counters);
     foreach (counters[i])
       if (counters[i] != 0 && model.counter_value(i) == 0)
