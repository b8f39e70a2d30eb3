--- a/formal/bira_fail_store_miter.sv
+++ b/formal/bira_fail_store_miter.sv
@@ -157,6 +157,7 @@
       `STATE_CHECK(store.leading_valid == reference.leading_valid);
       `STATE_CHECK(store.dependent_valid == reference.dependent_valid);
       `STATE_CHECK(store.must_repair_columns == reference.must_repair_columns);
+      `STATE_CHECK(store.free_global_columns == reference.free_global_columns);
       `STATE_CHECK(store.overflow_flag == reference.overflow_flag);
       for (int i = 0; i < LEADING_ENTRIES; i++) begin
         if (reference.leading_valid[i]) begin
