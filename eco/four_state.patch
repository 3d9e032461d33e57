--- a/tests/four_state/four_state_tb.sv
+++ b/tests/four_state/four_state_tb.sv
@@ -216,12 +216,12 @@
     wait (rst_n);
     repeat (RUN_CYCLES) @(negedge clk);
     $display("%0d clk cycles checked, %0d unknown values", checked_cycles, unknown_count);
-    if (traffic_done && id_word === 32'h5053_0001) begin
+    if (traffic_done && id_word === 32'h5053_0002) begin
       $display("traffic done: record of tag %0d, one plane, release, ID read", tag);
     end else begin
       $display("TRAFFIC INCOMPLETE: record tag %b, ID 0x%h", tag, id_word);
     end
-    if (unknown_count == 0 && traffic_done && id_word === 32'h5053_0001) begin
+    if (unknown_count == 0 && traffic_done && id_word === 32'h5053_0002) begin
       $display("FOUR-STATE PASS");
     end else begin
       $display("FOUR-STATE FAIL");
