diff -ru a/rtl/facc_ahb.sv b/rtl/facc_ahb.sv
--- a/rtl/facc_ahb.sv
+++ b/rtl/facc_ahb.sv
@@ -55,7 +55,7 @@
   localparam logic [9:0] ADDR_DROP_COUNT = 10'h012;
   localparam logic [9:0] ADDR_DRAIN_COUNT = 10'h013;
 
-  localparam logic [31:0] ID_VALUE = {16'hFACC, 8'h01, 8'(NUM_BANKS)};
+  localparam logic [31:0] ID_VALUE = {16'hFACC, 8'h02, 8'(NUM_BANKS)};
 
   logic        transfer;
   logic        address_taken;
diff -ru a/rtl/facc_core_regs.sv b/rtl/facc_core_regs.sv
--- a/rtl/facc_core_regs.sv
+++ b/rtl/facc_core_regs.sv
@@ -88,7 +88,9 @@
   logic [31:0]          import_count;
   logic [31:0]          drop_count;
   logic [31:0]          drain_count;
-  logic [7:0]           status;
+  logic                 range_any;
+  logic                 drop_any;
+  logic [9:0]           status;
 
   // register writes
   assign register_write = access_valid && access_write;
@@ -312,13 +314,15 @@
   end
 
   // read data
-  assign status = {mbist_fail, mbist_done, drain_refused, bist_refused, quiet,
+  assign range_any = |range_flags;
+  assign drop_any = |drop_flags;
+  assign status = {drop_any, range_any, mbist_fail, mbist_done, drain_refused, bist_refused, quiet,
                    mbist_busy || bist_start, drain_busy || drain_start, ports_open};
 
   always_comb begin
     access_rdata = '0;
     case (access_addr)
-      ADDR_STATUS: access_rdata[7:0] = status;
+      ADDR_STATUS: access_rdata[9:0] = status;
       ADDR_RANGE_FLAGS: access_rdata[FLAG_BITS-1:0] = range_flags;
       ADDR_DROP_FLAGS: access_rdata[4:0] = drop_flags;
       ADDR_BIST_FAIL_MAP: access_rdata[FLAG_BITS-1:0] = mbist_fail_map;
