--- a/rtl/bira_pkg.sv
+++ b/rtl/bira_pkg.sv
@@ -21,12 +21,12 @@
   localparam int DEPENDENT_ENTRIES = 16;                 // 16 to 40, set from the first synthesis
   localparam int ROW_COUNT_BITS = 4;
   localparam int COLUMN_COUNT_BITS = 3;
-  localparam int ROW_LIMIT = LOCAL_COLUMNS + GLOBAL_COLUMNS;   // a row turns must-repair above 10 fails
+  localparam int ROW_LIMIT = LOCAL_COLUMNS + GLOBAL_COLUMNS;   // base revision only, the ECO counts free columns
   localparam int COLUMN_LIMIT = 1 + GLOBAL_ROWS;               // a column turns must-repair above 3 fails
   localparam int FAIL_QUEUE_DEPTH = 5;
 
   // REVISION
-  localparam logic [31:0] REVISION = 32'h0001_0000;
+  localparam logic [31:0] REVISION = 32'h0001_0001;
 
   // One stored entry as the analyzer reads it
   typedef struct packed {
