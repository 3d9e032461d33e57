--- a/tests/unit/csr/csr_ahb_tb.sv
+++ b/tests/unit/csr/csr_ahb_tb.sv
@@ -310,7 +310,7 @@
     check(updates > 0, "no configuration reached the core after reset");
 
     // Register map
-    expect_register(ID_ADDRESS, 32'h5053_0001, "ID");
+    expect_register(ID_ADDRESS, 32'h5053_0002, "ID");
     expect_register(LANES_ADDRESS, 32'd4, "LANES");
     expect_register(STATUS_ADDRESS, 32'h0000_0001, "STATUS configured");
     expect_counters(0, 0, 0, 0, 0, "after reset");
@@ -320,7 +320,7 @@
     write_register(ID_ADDRESS, 32'hFFFF_FFFF);
     write_register(12'h030, 32'hFFFF_FFFF);
     write_register(STATUS_ADDRESS, 32'hFFFF_FFFF);
-    expect_register(ID_ADDRESS, 32'h5053_0001, "ID after write");
+    expect_register(ID_ADDRESS, 32'h5053_0002, "ID after write");
     expect_register(STATUS_ADDRESS, 32'h0000_0001, "STATUS after write");
     expect_register(CONTROL_ADDRESS, 32'h0000_0A01, "CONTROL after other writes");
     write_register(CONTROL_ADDRESS, 32'hFFFF_FFFF);
