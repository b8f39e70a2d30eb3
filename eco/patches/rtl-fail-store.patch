--- a/rtl/bira_fail_store.sv
+++ b/rtl/bira_fail_store.sv
@@ -1,7 +1,8 @@
 // Fail store of one domain, restructured so that one insertion closes in a single core cycle.
 module bira_fail_store
   import bira_pkg::ROW_BITS, bira_pkg::COLUMN_BITS, bira_pkg::SUBARRAYS_PER_DOMAIN, bira_pkg::ROW_COUNT_BITS,
-         bira_pkg::COLUMN_COUNT_BITS, bira_pkg::ROW_LIMIT, bira_pkg::COLUMN_LIMIT, bira_pkg::entry_view_t;
+         bira_pkg::COLUMN_COUNT_BITS, bira_pkg::LOCAL_COLUMNS, bira_pkg::GLOBAL_COLUMNS, bira_pkg::COLUMN_LIMIT,
+         bira_pkg::entry_view_t;
 #(
   parameter int LEADING_ENTRIES = bira_pkg::LEADING_ENTRIES,
   parameter int DEPENDENT_ENTRIES = bira_pkg::DEPENDENT_ENTRIES
@@ -24,6 +25,7 @@
   localparam int ROW_COUNT_MAX = 2 ** ROW_COUNT_BITS - 1;
   localparam int COLUMN_COUNT_MAX = 2 ** COLUMN_COUNT_BITS - 1;
   localparam int SUM_BITS = $clog2(DEPENDENT_ENTRIES + 1);
+  localparam int FREE_COLUMN_BITS = $clog2(GLOBAL_COLUMNS + 1);
 
   // LEADING ENTRIES
   logic [LEADING_ENTRIES-1:0]                         leading_valid;    // filled from entry 0 upward
@@ -50,6 +52,7 @@
 
   // DOMAIN STATE
   logic [SUBARRAYS_PER_DOMAIN-1:0][1:0]               must_repair_columns;
+  logic [FREE_COLUMN_BITS-1:0]                        free_global_columns;   // 8 down to 0
   logic                                               overflow_flag;
 
   // LEADING COMPARES
@@ -169,14 +172,17 @@
   assign column_total = column_base + COLUMN_COUNT_BITS'(column_increment);
 
   // MUST-REPAIR LIMITS
+  // The row limit is 2 plus the free global columns as registered, so a fail never sees its own decrement.
+  // The row compare reads the base count ahead of its increment, which runs beside it, so that the
+  // limit's adder and compare stay off the adder of the total. A saturated base count never increments.
   logic [ROW_COUNT_BITS-1:0]     row_limit;
   logic [COLUMN_COUNT_BITS-1:0]  column_limit;
   logic                          new_row_must_repair;
   logic                          new_column_must_repair;
 
-  assign row_limit = ROW_COUNT_BITS'(ROW_LIMIT);
+  assign row_limit = ROW_COUNT_BITS'(LOCAL_COLUMNS) + ROW_COUNT_BITS'(free_global_columns);
   assign column_limit = COLUMN_COUNT_BITS'(COLUMN_LIMIT);
-  assign new_row_must_repair = row_total > row_limit;
+  assign new_row_must_repair = row_base > row_limit || (row_increment && row_base == row_limit);
   assign new_column_must_repair = column_total > column_limit;
 
   // FREE ENTRIES
@@ -283,14 +289,25 @@
   end
 
   // DOMAIN REGISTERS
+  // Must-repair columns beyond the two local columns of a subarray take global columns.
+  logic [1:0] fail_subarray_columns;
+  logic       global_column_taken;
+
+  assign fail_subarray_columns = must_repair_columns[fail_subarray];
+  assign global_column_taken = new_column_must_repair && fail_subarray_columns[1];
+
   always_ff @(posedge clk) begin
     if (!rst_n || clear) begin
       must_repair_columns <= '0;
+      free_global_columns <= FREE_COLUMN_BITS'(GLOBAL_COLUMNS);
       overflow_flag <= 1'b0;
     end else if (accepted) begin
       if (new_column_must_repair && must_repair_columns[fail_subarray] != 2'd3) begin
         must_repair_columns[fail_subarray] <= must_repair_columns[fail_subarray] + 2'd1;
       end
+      if (global_column_taken && free_global_columns != '0) begin
+        free_global_columns <= free_global_columns - 1'b1;
+      end
       if ((need_leading && !leading_available) || (need_dependent && !dependent_available)) begin
         overflow_flag <= 1'b1;
       end
--- a/rtl/bira_fail_store_reference.sv
+++ b/rtl/bira_fail_store_reference.sv
@@ -1,7 +1,8 @@
 // Fail store of one domain, written entry by entry as the reference for the shipped store.
 module bira_fail_store_reference
   import bira_pkg::ROW_BITS, bira_pkg::COLUMN_BITS, bira_pkg::SUBARRAYS_PER_DOMAIN, bira_pkg::ROW_COUNT_BITS,
-         bira_pkg::COLUMN_COUNT_BITS, bira_pkg::ROW_LIMIT, bira_pkg::COLUMN_LIMIT, bira_pkg::entry_view_t;
+         bira_pkg::COLUMN_COUNT_BITS, bira_pkg::LOCAL_COLUMNS, bira_pkg::GLOBAL_COLUMNS, bira_pkg::COLUMN_LIMIT,
+         bira_pkg::entry_view_t;
 #(
   parameter int LEADING_ENTRIES = bira_pkg::LEADING_ENTRIES,
   parameter int DEPENDENT_ENTRIES = bira_pkg::DEPENDENT_ENTRIES
@@ -23,6 +24,7 @@
 
   localparam int ROW_COUNT_MAX = 2 ** ROW_COUNT_BITS - 1;
   localparam int COLUMN_COUNT_MAX = 2 ** COLUMN_COUNT_BITS - 1;
+  localparam int FREE_COLUMN_BITS = $clog2(GLOBAL_COLUMNS + 1);
 
   // LEADING ENTRIES
   logic [LEADING_ENTRIES-1:0]                         leading_valid;
@@ -47,6 +49,7 @@
 
   // DOMAIN STATE
   logic [SUBARRAYS_PER_DOMAIN-1:0][1:0]               must_repair_columns;
+  logic [FREE_COLUMN_BITS-1:0]                        free_global_columns;
   logic                                               overflow_flag;
 
   // RESOLVED DEPENDENT ADDRESSES
@@ -204,7 +207,7 @@
   logic                          new_row_must_repair;
   logic                          new_column_must_repair;
 
-  assign row_limit = ROW_COUNT_BITS'(ROW_LIMIT);
+  assign row_limit = ROW_COUNT_BITS'(LOCAL_COLUMNS + int'(free_global_columns));
   assign column_limit = COLUMN_COUNT_BITS'(COLUMN_LIMIT);
   assign new_row_must_repair = row_total > row_limit;
   assign new_column_must_repair = column_total > column_limit;
@@ -273,6 +276,7 @@
       leading_valid <= '0;
       dependent_valid <= '0;
       must_repair_columns <= '0;
+      free_global_columns <= FREE_COLUMN_BITS'(GLOBAL_COLUMNS);
       overflow_flag <= 1'b0;
     end else if (accepted) begin
 
@@ -301,6 +305,11 @@
       if (new_column_must_repair && must_repair_columns[fail_subarray] != 2'd3) begin
         must_repair_columns[fail_subarray] <= must_repair_columns[fail_subarray] + 2'd1;
       end
+
+      // must-repair columns beyond the two local ones take global columns
+      if (new_column_must_repair && must_repair_columns[fail_subarray] >= 2'd2 && free_global_columns != '0) begin
+        free_global_columns <= free_global_columns - 1'b1;
+      end
     end
   end
 
