--- a/model/facc_model.sv
+++ b/model/facc_model.sv
@@ -2,6 +2,7 @@
 
   localparam int MAX_SLOTS = 1024;
   localparam int MAX_SUBSET = 12;
+  localparam logic [7:0] ID_VERSION = 8'd2;
 
   typedef logic [3:0][63:0] sums_t;
 
@@ -111,6 +112,15 @@
       return 128 * num_banks;
     endfunction
 
+    // register values
+    function logic [31:0] id_value();
+      return {16'hfacc, ID_VERSION, 8'(num_banks)};
+    endfunction
+
+    function logic [31:0] status_faults();
+      return {22'd0, |drop_flags, |range_flags, 8'd0};
+    endfunction
+
     function void clear_sums();
       for (int slot = 0; slot < MAX_SLOTS; slot++) begin
         total[slot] = '0;
