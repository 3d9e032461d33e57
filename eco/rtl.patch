--- a/rtl/csr_ahb.sv
+++ b/rtl/csr_ahb.sv
@@ -45,7 +45,8 @@
   localparam logic [9:0] REQUEST_ERRORS_INDEX = 10'd7;
   localparam logic [9:0] RELEASE_ERRORS_INDEX = 10'd8;
 
-  localparam logic [31:0] ID_VALUE = 32'h5053_0001;
+  // The low byte is the revision: 0x01 for the first base layers, 0x02 for their first metal change
+  localparam logic [31:0] ID_VALUE = 32'h5053_0002;
   localparam logic [31:0] LANES_VALUE = 32'(LANES);
   localparam logic [5:0] TAG_LIMIT_DEFAULT = 6'd32;
 
--- a/rtl/plane_setup.sv
+++ b/rtl/plane_setup.sv
@@ -353,8 +353,9 @@
     .busy          (crossbar_busy)
   );
 
-  // STATUS.busy covers staging, lanes and the record queue. The crossbar's busy only gates its own FIFO clock.
-  assign core_busy = stage_busy | constants_busy | (|lane_busy) | store_busy;
+  // STATUS.busy covers staging, the lanes, the record queue, work held in the crossbar and every tag out of FREE,
+  // so that busy low with core_ready high means that the core clock can stop with no work left inside.
+  assign core_busy = stage_busy | constants_busy | (|lane_busy) | store_busy | crossbar_busy | (tags_in_use != 6'd0);
 
   csr_ahb #(
     .LANES (LANES)
