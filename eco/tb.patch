--- a/tb/README.rst
+++ b/tb/README.rst
@@ -107,17 +107,21 @@
              gives no record and one format error, and the next triangle is exact.
              CONTROL (tag limit 6) reads back unchanged and is resent, so allocation
              stops at six tags with releases held.
-fabric_reset hresetn alone, twice. The first comes with four tags held under a tag limit of R5, R7
-             4 and two triangles staged. CONTROL reads its default in the first hclk cycle
-             after the reset, and the default copy lets the staged triangles through. The
-             second comes in mid-traffic and is followed by a CONTROL write in the first
-             hclk cycle, which reads back. Records and planes of the triangles in flight
-             stay exact.
-latency      With the lanes idle, each port reads its own bank back to back, then one port  port latency
-             alone reads all banks, then sparse requests follow. Every request must return
-             within 5 cycles. Six lone one-scalar triangles follow, one for each rotation
-             and operand half at three lanes, and their records must all come within two
-             cycles of the same delay after their last beat.
+fabric_reset hresetn alone, three times. The first comes with four tags held under a tag    R5, R7
+             limit of 4 and two triangles staged. CONTROL reads its default in the first
+             hclk cycle after the reset, and the default copy lets the staged triangles
+             through. The second comes in mid-traffic and is followed by a CONTROL write in
+             the first hclk cycle, which reads back. The third comes with two tags held, a
+             plane stalled at port 2 and no triangle in flight. STATUS read in the first
+             hclk cycle after it gives core_ready, busy and tags_in_use as 0, and the first
+             copy, about 13 hclk cycles later, must show core_ready, busy and both tags.
+             Records and planes of the triangles in flight stay exact.
+latency      Four triangles are announced and held, and once the lanes are idle STATUS must port latency
+             read busy with four tags in use. Then each port reads its own bank back to
+             back, then one port alone reads all banks, then sparse requests follow. Every
+             request must return within 5 cycles. Six lone one-scalar triangles follow, one
+             for each rotation and operand half at three lanes, and their records must all
+             come within two cycles of the same delay after their last beat.
 errors       A request to tag 3 on port 3 in the first cycle its ready rises after          R8, S1
              power-up, and one on port 1 in the first cycle after a core reset, each
              answered with a zero plane within five cycles and counted once. A free tag
@@ -154,11 +158,27 @@
              ulp or just above it, so that only the sticky bit rounds them correctly.
              The set ends with two triangles whose step 10 is a tie plus an addend 2^-100
              far below the window, one of each sign.
+busy         STATUS.busy with one kind of work left inside at a time. The head of a
+             triangle waits in staging with every tag FREE, then one tag is announced with
+             its record taken and nothing else inside, then the plane of a released tag is
+             held at port 0 by a low ip0_plane_ready, then the zero plane of a request to a
+             FREE tag is held at port 1. Each time STATUS must read core_ready and busy,
+             with tags_in_use 1 for the announced tag and 0 otherwise. Last, four planes
+             held at port 2 are taken and their tag released, and busy, read high before,
+             must read low within 16 hclk cycles of the release.
 ============ ============================================================================== ============
 
 The tag limit is checked by holding releases and streaming more triangles than the limit. Once no record has come for
 600 cycles, the number of announced tags and STATUS.tags_in_use must both equal the limit.
 
+STATUS is a copy of the core taken about every 16 hclk cycles. A busy check therefore reads it 40 hclk cycles, two
+copies, after the state it checks has settled. The fall check allows one copy, 16 hclk cycles from the release
+handshake to the hclk edge that ends the address phase of the first read with busy low. Its reads come every two hclk
+cycles, so a fall shows up to two cycles late, and the design reads low after 6 to 10. In the busy run the staging
+read is the only check that needs the older terms of busy, because a triangle past staging already holds a tag. It
+passes on release 1.1 as well, and so does the first read after the third fabric reset, because both shadows have
+always cleared on hresetn.
+
 Running
 -------
 
@@ -183,3 +203,18 @@
                            macro, or bank 3's C macro. Each of the three workload runs must
                            end in a macro idle error.
 ========================== ================================================================= ====================
+
+Release 1.2 changes the bench through a patch that ``make patched`` applies to a copy of the tree, beside the RTL
+change. ``make eco-bench`` runs every test of the patched bench on the patched RTL, and two more targets check the
+changed and new checks.
+
+========================== ================================================================= ====================
+Target                     What it does and checks                                           Result
+========================== ================================================================= ====================
+eco-bench-on-base          The config, latency, fabric_reset and busy runs on release 1.1's  all nine fail
+                           RTL. Each changed or new check that release 1.1 cannot pass
+                           must fail with its own message, and no other check may fail.
+eco-bench-or-terms         Builds the patched top three times, without the crossbar term of  all three caught
+                           STATUS.busy, without the tag term, or without the older staging,
+                           constant, lane and record terms. Some run must fail on each.
+========================== ================================================================= ====================
--- a/tb/plane_setup_tb.sv
+++ b/tb/plane_setup_tb.sv
@@ -13,6 +13,11 @@
   localparam int LATENCY_LIMIT = 5;
   localparam int ERROR_LIMIT = 20;
 
+  // STATUS is a copy of the core about every 16 hclk cycles, so a read waits for two copies after the core
+  // has settled, and busy must read low within one copy after the last plane and release
+  localparam int STATUS_SETTLE_CYCLES = 40;
+  localparam int BUSY_FALL_LIMIT = 16;
+
   localparam logic [11:0] ADDRESS_ID = 12'h000;
   localparam logic [11:0] ADDRESS_LANES = 12'h004;
   localparam logic [11:0] ADDRESS_CONTROL = 12'h008;
@@ -23,6 +28,7 @@
   localparam logic [11:0] ADDRESS_REQUEST_ERRORS = 12'h01C;
   localparam logic [11:0] ADDRESS_RELEASE_ERRORS = 12'h020;
   localparam logic [31:0] CONTROL_DEFAULT = 32'h0000_2001;
+  localparam logic [31:0] ID_VALUE = 32'h5053_0002;
 
   // request placement policies
   localparam int REQUEST_NONE = 0;
@@ -421,6 +427,7 @@
       "tag_reuse": test_tag_reuse();
       "config": test_config();
       "special": test_special();
+      "busy": test_busy();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (errors == 0) begin
--- a/tb/plane_setup_tb_tests.sv
+++ b/tb/plane_setup_tb_tests.sv
@@ -330,6 +330,8 @@
   task automatic test_fabric_reset();
     int set;
     int records_before;
+    int tag;
+    int left;
     logic [31:0] data;
     load_set("workload", set);
     start_up();
@@ -372,6 +374,46 @@
     fabric_reset_release_with_access(1'b1, ADDRESS_CONTROL, 32'h0000_1801, data);
     expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h0000_1801, "fabric_reset, write in the first cycle");
     wait_quiet(20000, "fabric_reset traffic after the second reset");
+
+    // third reset with two tags held and a plane stalled at port 2, and a STATUS read in the first cycle
+    // No triangle is in flight, so only the held tags and the stalled plane can make the first copy read busy.
+    @(negedge clk);
+    auto_release = 1'b0;
+    request_policy = REQUEST_NONE;
+    records_before = records_seen;
+    push_units(set, 26, 2);
+    wait_records(records_before + 2, 4000, "fabric_reset, held tags");
+    wait_cycles(2);
+    tag = tag_of_record(set_record_first[set] + 26);
+    if (tag < 0) begin
+      fail("fabric_reset: the held triangle is not announced");
+      return;
+    end
+    plane_hold[2] = 1'b1;
+    queue_request(2, tag, 0, 1'b1);
+    wait_ports_drained(4'b0100, 1'b0, left);
+    wait_cycles(20);
+    fabric_reset_assert();
+    repeat (4) @(posedge hclk);
+    fabric_reset_release_with_access(1'b0, ADDRESS_STATUS, 32'h0, data);
+    if ((data & 32'h0000_3F03) !== 32'h0) begin
+      fail($sformatf("fabric_reset, STATUS in the first hclk cycle after hresetn: reads %h, expected 0 under mask 3f03", data));
+    end
+
+    // the first copy comes about 13 hclk cycles after the reset
+    for (int i = 0; i < 12 && !data[0]; i++) begin
+      ahb_read(ADDRESS_STATUS, data);
+    end
+    if ((data & 32'h0000_3F03) !== 32'h0000_0203) begin
+      fail($sformatf("fabric_reset, STATUS after the first copy: reads %h with two tags held and a plane stalled, expected 203 under mask 3f03",
+                     data));
+    end
+    plane_hold[2] = 1'b0;
+    wait_planes(200, "fabric_reset, stalled plane");
+    auto_release = 1'b1;
+    request_policy = REQUEST_SPREAD;
+    release_all_announced();
+    wait_quiet(4000, "fabric_reset traffic after the third reset");
     check_idle_status("fabric_reset");
     check_counters("fabric_reset");
   endtask
@@ -385,7 +427,6 @@
     int delay;
     int shortest;
     int longest;
-    logic [31:0] status;
     load_set("workload", set);
     load_set("mixed", mixed);
     request_policy = REQUEST_NONE;
@@ -394,15 +435,8 @@
     @(negedge clk);
     push_units(set, 0, 4);
     wait_records(4, 4000, "latency set-up");
-    for (int i = 0; i < 200; i++) begin
-      ahb_read(ADDRESS_STATUS, status);
-      if (!status[1]) begin
-        break;
-      end
-    end
-    if (status[1]) begin
-      fail("latency: core still busy after its triangles were announced");
-    end
+    repeat (STATUS_SETTLE_CYCLES) @(posedge hclk);
+    expect_register(ADDRESS_STATUS, 32'h0000_3F03, 32'h0000_0403, "latency, busy with four tags announced and the lanes idle");
     wait_cycles(40);
     latency_check = 1'b1;
     for (int i = 0; i < 4; i++) begin
@@ -827,14 +861,14 @@
     if (!status[0]) begin
       fail("config: STATUS.core_ready not set after reset");
     end
-    expect_register(ADDRESS_ID, 32'hFFFF_FFFF, 32'h5053_0001, "config, ID");
+    expect_register(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE, "config, ID");
     expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, CONTROL_DEFAULT, "config, CONTROL default");
     expect_register(12'h024, 32'hFFFF_FFFF, 32'h0, "config, unmapped 0x024");
     expect_register(12'hFFC, 32'hFFFF_FFFF, 32'h0, "config, unmapped 0xFFC");
     ahb_write_word(ADDRESS_ID, 32'hFFFF_FFFF);
     ahb_write_word(ADDRESS_TRIANGLES, 32'h0000_1234);
     ahb_write_word(12'h030, 32'hFFFF_FFFF);
-    expect_register(ADDRESS_ID, 32'hFFFF_FFFF, 32'h5053_0001, "config, ID after a write");
+    expect_register(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE, "config, ID after a write");
     expect_register(ADDRESS_TRIANGLES, 32'hFFFF_FFFF, 32'h0, "config, TRIANGLES after a write");
     expect_register(12'h030, 32'hFFFF_FFFF, 32'h0, "config, unmapped 0x030 after a write");
     ahb_write_word(ADDRESS_CONTROL, 32'hFFFF_FFFF);
@@ -848,7 +882,7 @@
     ahb_access(1'b1, ADDRESS_CONTROL, 32'h0000_0700, 2'b00, 3'b010, 1'b1, 1'b1, data);
     expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, CONTROL_DEFAULT, "config, CONTROL after idle, busy and unselected cycles");
     ahb_access(1'b0, ADDRESS_ID, 32'h0, 2'b11, 3'b000, 1'b1, 1'b1, data);
-    if (data !== 32'h5053_0001) begin
+    if (data !== ID_VALUE) begin
       fail($sformatf("config: a sequential byte read of ID gives %h", data));
     end
     ahb_access(1'b1, ADDRESS_CONTROL, 32'h0000_1101, 2'b11, 3'b001, 1'b1, 1'b1, data);
@@ -991,3 +1025,138 @@
     check_idle_status("special");
     check_counters("special");
   endtask
+
+  // STATUS.busy against each kind of work left inside, every other kind idle
+  task automatic test_busy();
+    int set;
+    int copy;
+    int tag;
+    int first;
+    int released;
+    int left;
+    int waited;
+    int fall_cycles;
+    real release_ns;
+    logic [31:0] status;
+    logic [31:0] held_status;
+    load_set("workload", set);
+    request_policy = REQUEST_NONE;
+    auto_release = 1'b0;
+    start_up();
+    for (int i = 0; i < 100; i++) begin
+      ahb_read(ADDRESS_STATUS, status);
+      if (status[0]) begin
+        break;
+      end
+    end
+    if (!status[0]) begin
+      fail("busy: STATUS.core_ready not set after reset");
+    end
+
+    // head of a triangle in staging with every tag FREE
+    // A tag is taken only when the triangle reaches the triangle-constant unit, so here only the staging term
+    // holds busy. Release 1.1 passes this read as well.
+    copy = copy_unit(set, 0);
+    @(negedge clk);
+    push_beats(copy, 12);
+    for (waited = 0; waited < 200 && (stream_queue.size() > 0 || vtx_valid); waited++) begin
+      @(negedge clk);
+    end
+    repeat (STATUS_SETTLE_CYCLES) @(posedge hclk);
+    expect_register(ADDRESS_STATUS, 32'h0000_3F03, 32'h0000_0003, "busy, head of a triangle in staging");
+    @(negedge clk);
+    push_beats(copy + 12, unit_beats[set_unit_first[set]] - 12);
+    record_queue.push_back(set_record_first[set]);
+    wait_records(1, 2000, "busy, triangle after its head waited");
+    wait_cycles(2);
+    tag = tag_of_record(set_record_first[set]);
+    if (tag < 0) begin
+      fail("busy: the first triangle is not announced");
+      return;
+    end
+
+    // one tag announced, record taken, no request and no triangle in flight
+    repeat (STATUS_SETTLE_CYCLES) @(posedge hclk);
+    expect_register(ADDRESS_STATUS, 32'h0000_3F03, 32'h0000_0103, "busy, one tag announced and nothing else inside");
+
+    // plane of a released tag held at port 0, every tag FREE
+    // The release waits for the plane at the port, so the tag has no read left and leaves DRAINING at once.
+    plane_hold[0] = 1'b1;
+    queue_request(0, tag, 0, 1'b1);
+    for (waited = 0; waited < 40 && !plane_valid[0]; waited++) begin
+      @(negedge clk);
+    end
+    released = releases_accepted;
+    queue_release(tag, 0);
+    wait_releases(released + 1, 200, "busy, release with its plane held");
+    repeat (STATUS_SETTLE_CYCLES) @(posedge hclk);
+    expect_register(ADDRESS_STATUS, 32'h0000_3F03, 32'h0000_0003, "busy, plane of a released tag held at port 0");
+    plane_hold[0] = 1'b0;
+    wait_planes(200, "busy, plane of a released tag");
+
+    // zero plane of a request to a FREE tag held at port 1
+    plane_hold[1] = 1'b1;
+    queue_request(1, 3, 0, 1'b0);
+    for (waited = 0; waited < 40 && !plane_valid[1]; waited++) begin
+      @(negedge clk);
+    end
+    repeat (STATUS_SETTLE_CYCLES) @(posedge hclk);
+    expect_register(ADDRESS_STATUS, 32'h0000_3F03, 32'h0000_0003, "busy, zero plane of an illegal request held at port 1");
+    plane_hold[1] = 1'b0;
+    wait_planes(200, "busy, zero plane");
+
+    // fall after the last plane and release
+    // Busy is first read high with planes held at port 2 and their tag announced. The planes are then taken, the
+    // tag released, and STATUS read back to back, each read giving the shadow at the hclk edge that ends its
+    // address phase.
+    @(negedge clk);
+    first = records_seen;
+    push_units(set, 1, 1);
+    wait_records(first + 1, 2000, "busy, second triangle");
+    wait_cycles(2);
+    tag = tag_of_record(set_record_first[set] + 1);
+    if (tag < 0) begin
+      fail("busy: the second triangle is not announced");
+      return;
+    end
+    plane_hold[2] = 1'b1;
+    for (int k = 0; k < 4; k++) begin
+      queue_request(2, tag, k, 1'b1);
+    end
+    wait_ports_drained(4'b0100, 1'b0, left);
+    repeat (STATUS_SETTLE_CYCLES) @(posedge hclk);
+    ahb_read(ADDRESS_STATUS, held_status);
+    plane_hold[2] = 1'b0;
+    wait_planes(200, "busy, planes before the last release");
+    released = releases_accepted;
+    queue_release(tag, 0);
+    wait_releases(released + 1, 200, "busy, last release");
+    release_ns = $realtime - clk_high_ns;
+    fall_cycles = -1;
+    for (int i = 0; i < 20 && fall_cycles < 0; i++) begin
+      ahb_read(ADDRESS_STATUS, status);
+      if (!status[1]) begin
+        fall_cycles = int'($ceil(($realtime - 1.25 - release_ns) / 2.5));
+      end
+    end
+    if (held_status[1:0] != 2'b11) begin
+      fail($sformatf("busy, fall after the last release: STATUS %h with planes held at port 2, expected busy before the release",
+                     held_status));
+    end
+    else if (fall_cycles < 0 || fall_cycles > BUSY_FALL_LIMIT || !status[0]) begin
+      fail($sformatf("busy, fall after the last release: STATUS %h, busy %s, limit %0d hclk cycles", status,
+                     fall_cycles < 0 ? "still high 40 hclk cycles after the release"
+                                     : $sformatf("low %0d hclk cycles after the release", fall_cycles),
+                     BUSY_FALL_LIMIT));
+    end
+    else begin
+      note($sformatf("busy: STATUS.busy read low %0d hclk cycles after the last release", fall_cycles));
+    end
+
+    auto_release = 1'b1;
+    request_policy = REQUEST_SPREAD;
+    release_all_announced();
+    wait_quiet(4000, "busy");
+    check_idle_status("busy");
+    check_counters("busy");
+  endtask
--- a/design.json
+++ b/design.json
@@ -66,7 +66,8 @@
       "+test=degenerate",
       "+test=tag_reuse",
       "+test=config",
-      "+test=special"
+      "+test=special",
+      "+test=busy"
     ]
   },
   "spec": "doc/plan.rst",
