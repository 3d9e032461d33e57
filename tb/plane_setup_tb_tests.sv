// Runs of plane_setup_tb, selected by +test=NAME

  function automatic int tag_of_record(int record);
    for (int t = 0; t < TAGS; t++) begin
      if (tag_announced[t] && tag_record[t] == record) begin
        return t;
      end
    end
    return -1;
  endfunction

  function automatic int unit_with_count(int set, int count);
    for (int u = 0; u < set_units[set]; u++) begin
      if (record_count(set_record_first[set] + u) == count && !record_degenerate(set_record_first[set] + u)) begin
        return u;
      end
    end
    fail($sformatf("case set %s has no triangle of %0d scalars", set_name[set], count));
    return -1;
  endfunction

  task automatic wait_planes(int limit, string what);
    int waited = 0;
    while (pending_total() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (pending_total() > 0) begin
      fail($sformatf("%s: %0d requests still open after %0d cycles", what, pending_total(), limit));
    end
  endtask

  task automatic wait_releases(int count, int limit, string what);
    int waited = 0;
    while (releases_accepted < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (releases_accepted < count) begin
      fail($sformatf("%s: %0d releases accepted after %0d cycles, expected %0d", what, releases_accepted, limit, count));
    end
  endtask

  // up to 40 cycles for the requests of the given ports to leave the bench, and with pending set also their planes
  task automatic wait_ports_drained(input bit [PORTS-1:0] ports, input bit pending, output int left);
    int waited = 0;
    left = queued_on(ports, pending);
    while (left > 0 && waited < 40) begin
      @(negedge clk);
      waited++;
      left = queued_on(ports, pending);
    end
  endtask

  function automatic int queued_on(bit [PORTS-1:0] ports, bit pending);
    int total = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        total += request_queue[p].size() + (pending ? pending_queue[p].size() : 0);
      end
    end
    return total;
  endfunction

  task automatic check_idle_status(string what);
    repeat (60) @(posedge hclk);
    expect_register(ADDRESS_STATUS, 32'h0000_3F03, 32'h0000_0001, {what, ", idle STATUS"});
  endtask

  // sustained 32-scalar workload, throughput and power activity
  task automatic test_workload();
    int set;
    logic [31:0] lanes;
    logic [31:0] status;
    real triangle_cycles;
    load_set("workload", set);
    request_policy = REQUEST_EVERY_PORT;
    start_up();
    ahb_read(ADDRESS_LANES, lanes);
    $display("FIGURE lanes %0d", lanes);
    if (lanes < 3 || lanes > 5) begin
      fail($sformatf("LANES reads %0d, expected 3 to 5", lanes));
    end
    @(negedge clk);
    push_units(set, 0, 40);
    wait_records(20, 8000, "workload");
    ahb_read(ADDRESS_STATUS, status);
    if (status[1:0] != 2'b11) begin
      fail($sformatf("STATUS %h in mid-workload, expected core_ready and busy", status));
    end
    wait_quiet(20000, "workload");
    if (records_seen >= 31) begin
      triangle_cycles = real'(record_cycle[30] - record_cycle[10]) / 20.0;
      $display("FIGURE triangle_cycles %0.2f", triangle_cycles);
      if (triangle_cycles * real'(lanes) > 368.0) begin
        fail($sformatf("triangle_cycles %0.2f at %0d lanes is over the throughput goal of 368 lane cycles",
                       triangle_cycles, lanes));
      end

      // The rotation by N mod LANES spreads the spare scalars over the lanes, so 32 scalars take 11 * 32 / LANES
      // cycles in steady state (117.3 at three lanes). Without it the fullest lane sets 11 * ceil(32 / LANES),
      // which is 121 at three lanes and 77 at five. Two cycles cover the phase of the 20-record window.
      if (triangle_cycles > 11.0 * 32.0 / real'(lanes) + 2.0) begin
        fail($sformatf("triangle_cycles %0.2f at %0d lanes is over 11 * 32 / LANES + 2 = %0.2f, so the lanes are not balanced",
                       triangle_cycles, lanes, 11.0 * 32.0 / real'(lanes) + 2.0));
      end
      $display("FIGURE steady_start_ns %0.1f", real'(record_cycle[10]) * (clk_high_ns + clk_low_ns));
      $display("FIGURE steady_end_ns %0.1f", real'(record_cycle[30]) * (clk_high_ns + clk_low_ns));
    end
    else begin
      fail("too few records to measure triangle_cycles");
    end
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(600);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    check_idle_status("workload");
    check_counters("workload");
  endtask

  // 32, 32, 1, 1 and a spread of counts
  task automatic test_mixed();
    int set;
    load_set("mixed", set);
    start_up();
    @(negedge clk);
    push_set(set);
    wait_quiet(30000, "mixed");
    check_idle_status("mixed");
    check_counters("mixed");
  endtask

  // random back-pressure on every port
  task automatic test_backpressure();
    int mixed;
    int workload;
    load_set("mixed", mixed);
    load_set("workload", workload);
    start_up();
    @(negedge clk);
    vtx_gap_percent = 30;
    request_gap_percent = 30;
    tri_ready_percent = 45;
    for (int p = 0; p < PORTS; p++) begin
      plane_ready_percent[p] = 35 + 15 * p;
    end
    release_delay_max = 40;
    request_policy = REQUEST_RANDOM;
    extra_requests = 6;

    // twenty triangles held, so that the rest run on the upper tags
    auto_release = 1'b0;
    push_units(workload, 0, 20);
    wait_records(20, 20000, "backpressure, held triangles");
    wait_planes(4000, "backpressure, held triangles");
    @(negedge clk);
    auto_release = 1'b1;
    push_set(mixed);
    wait_records(20 + set_records[mixed], 60000, "backpressure");
    wait_planes(4000, "backpressure");
    @(negedge clk);
    extra_requests = 0;
    release_all_announced();
    wait_quiet(60000, "backpressure");
    check_idle_status("backpressure");
    check_counters("backpressure");
  endtask

  // rst_n alone in mid-traffic, accesses held across it
  task automatic test_core_reset();
    int set;
    load_set("workload", set);
    start_up();
    ahb_write_word(ADDRESS_CONTROL, 32'h0000_0601);
    @(negedge clk);
    push_units(set, 0, 12);
    wait_records(5, 8000, "core_reset traffic");
    wait_cycles(9);
    if (pending_total() == 0) begin
      fail("core_reset: no request in flight when rst_n is asserted");
    end

    // reset with a beat, two requests and a release waiting on their readies
    core_reset_assert();
    wait_cycles(2);
    queue_request(0, 3, 0, 1'b0);
    queue_request(2, 9, 4, 1'b0);
    queue_release(5, 0);
    push_units(set, 20, 8);
    for (int i = 0; i < PORTS + 2; i++) begin
      first_ready_cycle[i] = 0;
      first_access_cycle[i] = 0;
    end
    core_reset_watch = 1'b1;
    wait_cycles(7);
    core_reset_release();
    for (int waited = 0; waited < 400 && first_access_cycle[PORTS + 1] == 0; waited++) begin
      @(negedge clk);
    end
    core_reset_watch = 1'b0;

    // first cycle after reset
    for (int i = 0; i < PORTS + 2; i++) begin
      string port = (i < PORTS) ? $sformatf("ip%0d_req", i) : (i == PORTS) ? "ip_release" : "vtx";
      int limit = (i == PORTS + 1) ? 300 : 8;
      if (first_ready_cycle[i] == 0 || first_ready_cycle[i] - core_reset_release_cycle > longint'(limit)) begin
        fail($sformatf("core_reset: %s ready not up within %0d cycles of rst_n release", port, limit));
      end
      else if ((i == 0 || i == 2 || i >= PORTS) && first_access_cycle[i] != first_ready_cycle[i]) begin
        fail($sformatf("core_reset: %s access waiting through reset not taken in the first ready cycle (ready %0d, taken %0d)",
                       port, first_ready_cycle[i], first_access_cycle[i]));
      end
      else begin
        note($sformatf("core_reset: %s ready %0d cycles after rst_n release", port,
                       first_ready_cycle[i] - core_reset_release_cycle));
      end
      if (i <= PORTS) begin
        ready_delay[i] = first_ready_cycle[i] - core_reset_release_cycle;
      end
    end

    // configuration kept and resent
    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h0000_0601, "core_reset, CONTROL kept");
    wait_quiet(20000, "core_reset traffic after reset");

    // one-cycle rst_n pulses while the lanes issue
    // The core sees three clk edges of reset, fewer than the five stages behind an issue, so the last operations
    // issued before a pulse are still in the pipeline and must leave no trace. Every pulse restarts the same
    // timing, and the pulses step through 120 cycles in steps of three, a whole triangle at three lanes, so that
    // some pulse lands on the last issues of every lane. The records and planes that follow each pulse come from
    // other triangles than the ones before it, so that a plane read too early cannot match.
    for (int phase = 0; phase < 40; phase++) begin
      @(negedge clk);
      push_units(set, 3 * phase, 3);
      wait_records(records_seen + 1, 4000, "core_reset, traffic between short resets");
      wait_planes(200, "core_reset, planes between short resets");
      wait_cycles(3 * phase);
      core_reset_assert();
      core_reset_release();
    end
    push_units(set, 0, 6);
    wait_quiet(20000, "core_reset, traffic after the short resets");

    // test mode bypasses the reset synchronizer
    // The two synchronizer flops take the first two clk edges after rst_n rises, and the core registers leave
    // reset on the third. With test_mode high rst_n reaches the core directly and the registers leave reset on
    // the first edge, so every ready must rise exactly two cycles earlier than after the release above.
    @(negedge clk);
    test_mode = 1'b1;
    core_reset_assert();
    wait_cycles(4);
    for (int i = 0; i < PORTS + 2; i++) begin
      first_ready_cycle[i] = 0;
      first_access_cycle[i] = 0;
    end
    core_reset_watch = 1'b1;
    core_reset_release();
    wait_cycles(12);
    core_reset_watch = 1'b0;
    for (int i = 0; i <= PORTS; i++) begin
      string port = (i < PORTS) ? $sformatf("ip%0d_req", i) : "ip_release";
      longint delay = first_ready_cycle[i] - core_reset_release_cycle;
      if (first_ready_cycle[i] == 0 || delay != ready_delay[i] - 2) begin
        fail($sformatf("core_reset: with test_mode high %s ready rose %0d cycles after rst_n release, expected %0d",
                       port, first_ready_cycle[i] == 0 ? -1 : delay, ready_delay[i] - 2));
      end
      else begin
        note($sformatf("core_reset: with test_mode high %s ready %0d cycles after rst_n release", port, delay));
      end
    end
    test_mode = 1'b0;

    // rest of a triangle cut by a core reset
    // The source sends the head of a 32-scalar triangle, rst_n pulses, and the source goes on with the rest. Its
    // first beat is made to read as a header of count 1 with exactly 7 beats left, then of count 2 with 10 beats
    // left, so that only the missing vtx_first tells it from a whole triangle. No record may come for it.
    wait_quiet(20000, "core_reset, before the cut triangles");
    for (int cut = 0; cut < 2; cut++) begin
      int copy;
      int rest;
      int waited;
      copy = copy_unit(set, 10 + cut);
      rest = (cut == 0) ? 7 : 10;
      if (unit_beats[set_unit_first[set] + 10 + cut] != 55) begin
        fail("core_reset: the cut triangle is not 55 beats long");
      end
      beat_memory[copy + 55 - rest][5:0] = (cut == 0) ? 6'd1 : 6'd2;
      @(negedge clk);
      push_beats(copy, 55 - rest);
      for (waited = 0; waited < 2000 && (stream_queue.size() > 0 || vtx_valid); waited++) begin
        @(negedge clk);
      end
      if (waited >= 2000) begin
        fail("core_reset: the head of the cut triangle was not taken");
      end
      wait_cycles(3);
      core_reset_assert();
      wait_cycles(2);
      stream_at_boundary = 1'b0;
      unit_position = 55 - rest;
      push_beats(copy + 55 - rest, rest);
      push_units(set, 12 + cut, 1);
      expected_format_errors++;
      wait_cycles(3);
      core_reset_release();
      wait_quiet(8000, $sformatf("core_reset, %0d beats of a cut triangle", rest));
      check_counters($sformatf("core_reset, %0d beats of a cut triangle", rest));
    end

    // vtx_first missing on a header, and high on a body beat and on a last beat
    for (int kind = 0; kind < 3; kind++) begin
      int copy;
      int flip;
      copy = copy_unit(set, 14 + kind);
      flip = (kind == 0) ? 0 : (kind == 1) ? 20 : 54;
      @(negedge clk);
      beat_first_flip[copy + flip] = 1'b1;
      push_beats(copy, 55);
      push_units(set, 17 + kind, 1);
      expected_format_errors++;
      wait_quiet(8000, $sformatf("core_reset, vtx_first flipped on beat %0d", flip));
      check_counters($sformatf("core_reset, vtx_first flipped on beat %0d", flip));
    end

    check_tag_limit(set, 30, 6, "core_reset, tag_limit after reset");
    check_idle_status("core_reset");
    check_counters("core_reset");
  endtask

  // hresetn alone in mid-traffic, accesses in the first hclk cycle after it
  task automatic test_fabric_reset();
    int set;
    int records_before;
    int tag;
    int left;
    logic [31:0] data;
    load_set("workload", set);
    start_up();
    @(negedge clk);
    push_units(set, 0, 6);
    wait_records(2, 8000, "fabric_reset traffic");
    ahb_write_word(ADDRESS_CONTROL, 32'h0000_0401);
    wait_quiet(20000, "fabric_reset traffic");

    // four tags held and two triangles staged behind them, so that the port waits at a header
    @(negedge clk);
    auto_release = 1'b0;
    push_units(set, 6, 6);
    wait_records_settle(600, 8000, "fabric_reset, tag_limit 4");
    if (tags_announced() != 4 || stream_queue.size() != 0) begin
      fail($sformatf("fabric_reset: %0d tags announced and %0d beats waiting with releases held, expected 4 and none",
                     tags_announced(), stream_queue.size()));
    end

    // the default copy sent after hresetn lifts the limit
    records_before = records_seen;
    fabric_reset_assert();
    repeat (5) @(posedge hclk);
    fabric_reset_release_with_access(1'b0, ADDRESS_CONTROL, 32'h0, data);
    if (data !== CONTROL_DEFAULT) begin
      fail($sformatf("fabric_reset: CONTROL read in the first cycle after hresetn is %h, expected %h", data, CONTROL_DEFAULT));
    end
    wait_records(records_before + 2, 3000, "fabric_reset, default tag_limit after hresetn");
    @(negedge clk);
    auto_release = 1'b1;
    release_all_announced();
    wait_quiet(20000, "fabric_reset traffic after the first reset");

    // second reset with a write in the first cycle
    @(negedge clk);
    push_units(set, 18, 8);
    wait_records(records_seen + 2, 4000, "fabric_reset traffic");
    fabric_reset_assert();
    repeat (4) @(posedge hclk);
    fabric_reset_release_with_access(1'b1, ADDRESS_CONTROL, 32'h0000_1801, data);
    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h0000_1801, "fabric_reset, write in the first cycle");
    wait_quiet(20000, "fabric_reset traffic after the second reset");

    // third reset with two tags held and a plane stalled at port 2, and a STATUS read in the first cycle
    // No triangle is in flight, so only the held tags and the stalled plane can make the first copy read busy.
    @(negedge clk);
    auto_release = 1'b0;
    request_policy = REQUEST_NONE;
    records_before = records_seen;
    push_units(set, 26, 2);
    wait_records(records_before + 2, 4000, "fabric_reset, held tags");
    wait_cycles(2);
    tag = tag_of_record(set_record_first[set] + 26);
    if (tag < 0) begin
      fail("fabric_reset: the held triangle is not announced");
      return;
    end
    plane_hold[2] = 1'b1;
    queue_request(2, tag, 0, 1'b1);
    wait_ports_drained(4'b0100, 1'b0, left);
    wait_cycles(20);
    fabric_reset_assert();
    repeat (4) @(posedge hclk);
    fabric_reset_release_with_access(1'b0, ADDRESS_STATUS, 32'h0, data);
    if ((data & 32'h0000_3F03) !== 32'h0) begin
      fail($sformatf("fabric_reset, STATUS in the first hclk cycle after hresetn: reads %h, expected 0 under mask 3f03", data));
    end

    // the first copy comes about 13 hclk cycles after the reset
    for (int i = 0; i < 12 && !data[0]; i++) begin
      ahb_read(ADDRESS_STATUS, data);
    end
    if ((data & 32'h0000_3F03) !== 32'h0000_0203) begin
      fail($sformatf("fabric_reset, STATUS after the first copy: reads %h with two tags held and a plane stalled, expected 203 under mask 3f03",
                     data));
    end
    plane_hold[2] = 1'b0;
    wait_planes(200, "fabric_reset, stalled plane");
    auto_release = 1'b1;
    request_policy = REQUEST_SPREAD;
    release_all_announced();
    wait_quiet(4000, "fabric_reset traffic after the third reset");
    check_idle_status("fabric_reset");
    check_counters("fabric_reset");
  endtask

  // request-to-plane latency without contention
  task automatic test_latency();
    int set;
    int mixed;
    int tags [4];
    int unit;
    int delay;
    int shortest;
    int longest;
    load_set("workload", set);
    load_set("mixed", mixed);
    request_policy = REQUEST_NONE;
    auto_release = 1'b0;
    start_up();
    @(negedge clk);
    push_units(set, 0, 4);
    wait_records(4, 4000, "latency set-up");
    repeat (STATUS_SETTLE_CYCLES) @(posedge hclk);
    expect_register(ADDRESS_STATUS, 32'h0000_3F03, 32'h0000_0403, "latency, busy with four tags announced and the lanes idle");
    wait_cycles(40);
    latency_check = 1'b1;
    for (int i = 0; i < 4; i++) begin
      tags[i] = tag_of_record(set_record_first[set] + i);
    end

    // every port on its own bank, back to back
    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int k = p; k < 32; k += 4) begin
          queue_request(p, tags[i], k, 1'b1);
        end
      end
    end
    wait_planes(2000, "latency, ports on their own banks");

    // one port alone over all banks
    for (int p = 0; p < PORTS; p++) begin
      @(negedge clk);
      for (int k = 0; k < 32; k++) begin
        queue_request(p, tags[p], k, 1'b1);
      end
      wait_planes(1000, "latency, one port alone");
    end

    // sparse requests
    @(negedge clk);
    request_gap_percent = 70;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = p; k < 32; k += 4) begin
        queue_request(p, tags[k % 4], k, 1'b1);
      end
    end
    wait_planes(2000, "latency, sparse requests");
    $display("FIGURE plane_latency %0d", max_latency);
    note($sformatf("latency: %0d requests, longest %0d cycles", requests_accepted, max_latency));
    latency_check = 1'b0;
    request_gap_percent = 0;
    auto_release = 1'b1;
    release_all_announced();
    wait_quiet(4000, "latency");

    // lone one-scalar triangles, one for each rotation and operand half at three lanes
    // Only the lane that gets the scalar has work, eleven steps of six cycles, so every one of these records must
    // follow its last beat after the same time, whichever lane and half the triangle lands on.
    unit = unit_with_count(mixed, 1);
    shortest = 0;
    longest = 0;
    for (int i = 0; i < 6 && unit >= 0; i++) begin
      int seen = records_seen;
      push_units(mixed, unit, 1);
      wait_records(seen + 1, 1000, "latency, lone one-scalar triangle");
      wait_quiet(1000, "latency, lone one-scalar triangle");
      wait_cycles(20);
      delay = int'(record_cycle[seen] - unit_end_cycle);
      shortest = (i == 0 || delay < shortest) ? delay : shortest;
      longest = (delay > longest) ? delay : longest;
    end
    note($sformatf("latency: lone one-scalar records %0d to %0d cycles after their last beat", shortest, longest));
    if (unit < 0 || longest > shortest + 2) begin
      fail($sformatf("latency: lone one-scalar records take %0d to %0d cycles after their last beat, expected within two cycles of each other",
                     shortest, longest));
    end
    check_idle_status("latency");
    check_counters("latency");
  endtask

  // format, request and release errors
  task automatic test_errors();
    int errors_set;
    int mixed;
    int degenerate;
    int first;
    int tag_full [2];
    int tag_small [2];
    int tag_degenerate_record;
    int tag_reused;
    int released;
    int lowest [2];
    load_set("errors", errors_set);
    load_set("mixed", mixed);
    load_set("degenerate", degenerate);

    // illegal requests waiting through reset, at power-up and after a core reset
    // Every tag is FREE, so tag 3 must come back as a zero plane and count once. Clock gates that opened only
    // for traffic would leave the port FIFO and the counters without a clock through the reset here. The core
    // reset comes while port 1 holds zero planes of tag 30 and REQUEST_ERRORS is at 7, so that a FIFO or counter
    // that missed the reset shows up.
    queue_request(3, 3, 0, 1'b0);
    watch_first_access();
    start_up();
    expect_first_request(3, "errors, request in the first cycle after power-up");
    plane_hold[1] = 1'b1;
    for (int i = 0; i < 6; i++) begin
      queue_request(1, 30, i, 1'b0);
    end
    wait_cycles(30);
    core_reset_assert();
    wait_cycles(2);
    plane_hold[1] = 1'b0;
    queue_request(1, 3, 0, 1'b0);
    watch_first_access();
    wait_cycles(6);
    core_reset_release();
    expect_first_request(1, "errors, request in the first cycle after a core reset");

    // release of a free tag and a request to it
    @(negedge clk);
    queue_release(31, 0);
    queue_request(1, 30, 0, 1'b0);
    wait_quiet(200, "errors, free tag");

    // malformed triangles among good ones
    @(negedge clk);
    push_set(errors_set);
    wait_quiet(30000, "errors, format errors");

    // held triangles: two of 32 scalars, two small ones, one degenerate
    @(negedge clk);
    request_policy = REQUEST_NONE;
    auto_release = 1'b0;
    first = records_seen;
    push_units(mixed, 0, 4);
    push_units(degenerate, 0, 1);
    wait_records(first + 5, 4000, "errors, held triangles");
    wait_cycles(2);
    tag_full[0] = tag_of_record(set_record_first[mixed]);
    tag_full[1] = tag_of_record(set_record_first[mixed] + 1);
    tag_small[0] = tag_of_record(set_record_first[mixed] + 2);
    tag_small[1] = tag_of_record(set_record_first[mixed] + 3);
    tag_degenerate_record = tag_of_record(set_record_first[degenerate]);
    if (tag_full[0] < 0 || tag_full[1] < 0 || tag_small[0] < 0 || tag_small[1] < 0 || tag_degenerate_record < 0) begin
      fail("errors: held triangles not announced");
      return;
    end
    if (tag_count[tag_small[0]] >= 32 || tag_count[tag_small[1]] >= 32 || !tag_degenerate[tag_degenerate_record]) begin
      fail("errors: the mixed and degenerate sets do not start as expected (32, 32, small, small and degenerate)");
    end

    // requests past the count and to a degenerate tag
    queue_request(0, tag_small[0], tag_count[tag_small[0]], 1'b0);
    queue_request(0, tag_small[0], 31, 1'b0);
    queue_request(1, tag_small[1], 5 + tag_count[tag_small[1]], 1'b0);
    queue_request(1, tag_full[0], 31, 1'b0);
    queue_request(2, tag_degenerate_record, 0, 1'b0);
    queue_request(2, tag_degenerate_record, 3, 1'b0);
    queue_request(3, tag_full[1], 0, 1'b0);
    wait_planes(500, "errors, requests past the count");

    // zero planes and reads wait for room behind stalled ports
    @(negedge clk);
    for (int p = 0; p < PORTS; p++) begin
      plane_hold[p] = 1'b1;
      for (int i = 0; i < 12; i++) begin
        queue_request(p, ((i + p) % 3 == 0) ? tag_full[0] : 29, i, 1'b0);
      end
    end
    wait_cycles(80);
    for (int p = 0; p < PORTS; p++) begin
      plane_hold[p] = 1'b0;
    end
    wait_planes(500, "errors, stalled ports");

    // duplicate release, then a request to the released tag
    released = releases_accepted;
    queue_release(tag_small[0], 0);
    queue_release(tag_small[0], 0);
    wait_releases(released + 2, 500, "errors, duplicate release");
    @(negedge clk);
    queue_request(3, tag_small[0], 0, 1'b0);
    wait_planes(500, "errors, request to a released tag");

    // the released tag is taken again while its duplicate release arrives
    tri_hold = 1'b1;
    first = records_seen;
    released = units_accepted;
    push_units(mixed, 4, 1);
    while (units_accepted == released) begin
      @(negedge clk);
    end
    wait_cycles(250);
    tag_reused = tag_small[0];
    released = releases_accepted;
    queue_release(tag_reused, 0);
    wait_releases(released + 1, 500, "errors, release of a reallocated tag");

    // early release of the tags that the next triangles are computing under
    @(negedge clk);
    released = units_accepted;
    push_units(mixed, 5, 1);
    while (units_accepted == released) begin
      @(negedge clk);
    end
    wait_cycles(60);
    lowest[0] = -1;
    lowest[1] = -1;
    for (int t = 0; t < TAGS; t++) begin
      if (!tag_announced[t] && t != tag_reused) begin
        if (lowest[0] < 0) begin
          lowest[0] = t;
        end
        else if (lowest[1] < 0) begin
          lowest[1] = t;
        end
      end
    end
    released = releases_accepted;
    queue_release(lowest[0], 0);
    queue_release(lowest[1], 0);
    wait_releases(released + 2, 500, "errors, early release");
    @(negedge clk);
    push_units(mixed, 6, 1);
    wait_cycles(300);
    tri_hold = 1'b0;
    wait_records(first + 3, 2000, "errors, records after the illegal releases");
    wait_cycles(2);
    for (int i = 4; i < 7; i++) begin
      int tag = tag_of_record(set_record_first[mixed] + (i % set_units[mixed]));
      if (tag < 0) begin
        fail($sformatf("errors: mixed triangle %0d not announced", i));
      end
      else begin
        request_planes(tag, tag_count[tag], i, REQUEST_SPREAD);
      end
    end

    // planes of the untouched triangles again
    request_planes(tag_full[0], 32, 1, REQUEST_SPREAD);
    request_planes(tag_full[1], 32, 2, REQUEST_RANDOM);
    request_planes(tag_small[1], tag_count[tag_small[1]], 3, REQUEST_SPREAD);
    wait_planes(3000, "errors, planes after the illegal accesses");
    auto_release = 1'b1;
    request_policy = REQUEST_SPREAD;
    release_all_announced();
    wait_quiet(4000, "errors");
    check_idle_status("errors");
    check_counters("errors");
  endtask

  // zero-area and overflowing triangles between good ones
  task automatic test_degenerate();
    int degenerate;
    int workload;
    load_set("degenerate", degenerate);
    load_set("workload", workload);
    probe_degenerate = 1'b1;
    start_up();
    @(negedge clk);
    push_units(workload, 0, 1);
    push_set(degenerate);
    push_units(workload, 1, 1);
    wait_quiet(20000, "degenerate");
    if (expected_degenerate != set_degenerates[degenerate]) begin
      fail($sformatf("degenerate: %0d degenerate records, the case set has %0d", expected_degenerate,
                     set_degenerates[degenerate]));
    end
    check_idle_status("degenerate");
    check_counters("degenerate");
  endtask

  // queued requests of a released tag while the tag is taken again
  task automatic test_tag_reuse();
    int set;
    int tag;
    int released;
    int left;
    int first;
    int request_errors;
    int release_errors;
    int other;
    load_set("workload", set);
    request_policy = REQUEST_NONE;
    auto_release = 1'b0;
    start_up();
    @(negedge clk);
    push_units(set, 0, 32);
    wait_records(32, 12000, "tag_reuse, all tags");
    wait_cycles(2);
    if (tags_announced() != TAGS) begin
      fail($sformatf("tag_reuse: %0d tags announced, expected all", tags_announced()));
    end
    for (int t = 0; t < TAGS; t++) begin
      if (tag_record[t] != set_record_first[set] + t) begin
        fail($sformatf("tag_reuse: tag %0d carries triangle %0d, expected the lowest free tag for each triangle from reset",
                       t, tag_record[t] - set_record_first[set]));
      end
    end
    push_units(set, 32, TAGS);
    wait_cycles(200);

    // every tag in turn, the first with a stall of 100 cycles, the others with one that outlasts the next setup
    for (int round = 0; round < TAGS; round++) begin
      tag = (5 + 9 * round) % TAGS;

      // eight requests behind stalled ports, then the release
      // Port 0 takes the first six and port 1 the last two, because a port need not take eight requests while its
      // planes are stalled.
      plane_hold[0] = 1'b1;
      plane_hold[1] = 1'b1;
      for (int k = 0; k < 8; k++) begin
        queue_request(k < 6 ? 0 : 1, tag, k, 1'b1);
      end
      wait_ports_drained(4'b0011, 1'b0, left);
      if (left > 0) begin
        fail($sformatf("tag_reuse: %0d of 8 requests taken behind the stalled ports", 8 - left));
      end
      released = releases_accepted;
      queue_release(tag, 0);
      wait_releases(released + 1, 200, "tag_reuse, release");
      wait_cycles(round == 0 ? 100 : 250);
      plane_hold[0] = 1'b0;
      plane_hold[1] = 1'b0;
      wait_planes(1000, "tag_reuse, stalled planes");

      // the next triangle takes the only free tag
      wait_records(33 + round, 2000, "tag_reuse, triangle on the reused tag");
      wait_cycles(2);
      if (!tag_announced[tag] || tag_record[tag] != set_record_first[set] + ((32 + round) % set_units[set])) begin
        fail($sformatf("tag_reuse: triangle %0d did not get the released tag %0d", 32 + round, tag));
      end
      else begin
        request_planes(tag, tag_count[tag], round, REQUEST_SPREAD);
      end
      wait_planes(2000, "tag_reuse, planes of the new triangle");
    end

    // a request and a second release after the release, while reads behind a stalled port keep the tag draining
    // Port 0 holds four planes of the tag and two more requests that have not read their bank. The request on
    // port 1 and the second release come after the release was accepted, so both are illegal.
    tag = 7;
    plane_hold[0] = 1'b1;
    for (int k = 0; k < 6; k++) begin
      queue_request(0, tag, k, 1'b1);
    end
    wait_ports_drained(4'b0001, 1'b0, left);
    if (left > 0) begin
      fail($sformatf("tag_reuse: %0d of 6 requests taken behind the stalled port", 6 - left));
    end
    first = records_seen;
    push_units(set, 2 * TAGS, 1);
    wait_cycles(200);
    if (records_seen != first) begin
      fail("tag_reuse: a record came while every tag was announced");
    end
    request_errors = expected_request_errors;
    release_errors = expected_release_errors;
    released = releases_accepted;
    queue_release(tag, 0);
    wait_releases(released + 1, 200, "tag_reuse, release with reads queued");
    @(negedge clk);
    queue_request(1, tag, 0, 1'b0);
    queue_release(tag, 0);
    wait_releases(released + 2, 200, "tag_reuse, second release while draining");
    wait_ports_drained(4'b0010, 1'b1, left);
    if (left > 0) begin
      fail("tag_reuse: no plane on port 1 for the request after the release");
    end
    if (expected_request_errors != request_errors + 1 || expected_release_errors != release_errors + 1) begin
      fail($sformatf("tag_reuse: the bench judged %0d requests and %0d releases illegal after the release, expected one each",
                     expected_request_errors - request_errors, expected_release_errors - release_errors));
    end
    check_counters("tag_reuse, illegal accesses while draining");
    if (records_seen != first) begin
      fail($sformatf("tag_reuse: tag %0d taken again before its queued reads", tag));
    end

    // the queued reads return the old planes, then the waiting triangle takes the tag
    plane_hold[0] = 1'b0;
    wait_planes(1000, "tag_reuse, planes queued before the release");
    wait_records(first + 1, 2000, "tag_reuse, triangle after the drain");
    wait_cycles(2);
    if (!tag_announced[tag] || tag_record[tag] != set_record_first[set] + ((2 * TAGS) % set_units[set])) begin
      fail($sformatf("tag_reuse: the triangle after the drain did not get tag %0d", tag));
    end
    else begin
      request_planes(tag, tag_count[tag], 0, REQUEST_SPREAD);
    end
    wait_planes(2000, "tag_reuse, planes after the drain");

    // a request in the cycle that releases its tag is illegal
    other = 20;
    request_errors = expected_request_errors;
    released = releases_accepted;
    @(negedge clk);
    queue_request(2, other, 0, 1'b0);
    queue_release(other, 0);
    @(negedge clk);
    if (!(req_valid[2] && req_ready[2] && req_tag[2] == 5'(other) && release_valid && release_ready
          && release_tag == 5'(other))) begin
      fail("tag_reuse: the request and the release of one tag are not in the same cycle");
    end
    wait_releases(released + 1, 200, "tag_reuse, release with a request in its cycle");
    wait_planes(200, "tag_reuse, request in the cycle of the release");
    if (expected_request_errors != request_errors + 1) begin
      fail("tag_reuse: the bench judged the request in the cycle of its release legal");
    end
    check_counters("tag_reuse, request in the cycle of the release");
    auto_release = 1'b1;
    request_policy = REQUEST_SPREAD;
    release_all_announced();
    wait_quiet(10000, "tag_reuse");
    check_idle_status("tag_reuse");
    check_counters("tag_reuse");
  endtask

  // register map, configuration bursts, configuration across core resets, enable
  task automatic test_config();
    int set;
    int start;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] burst [4];
    start_up();

    // register map
    for (int i = 0; i < 100; i++) begin
      ahb_read(ADDRESS_STATUS, status);
      if (status[0]) begin
        break;
      end
    end
    if (!status[0]) begin
      fail("config: STATUS.core_ready not set after reset");
    end
    expect_register(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE, "config, ID");
    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, CONTROL_DEFAULT, "config, CONTROL default");
    expect_register(12'h024, 32'hFFFF_FFFF, 32'h0, "config, unmapped 0x024");
    expect_register(12'hFFC, 32'hFFFF_FFFF, 32'h0, "config, unmapped 0xFFC");
    ahb_write_word(ADDRESS_ID, 32'hFFFF_FFFF);
    ahb_write_word(ADDRESS_TRIANGLES, 32'h0000_1234);
    ahb_write_word(12'h030, 32'hFFFF_FFFF);
    expect_register(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE, "config, ID after a write");
    expect_register(ADDRESS_TRIANGLES, 32'hFFFF_FFFF, 32'h0, "config, TRIANGLES after a write");
    expect_register(12'h030, 32'hFFFF_FFFF, 32'h0, "config, unmapped 0x030 after a write");
    ahb_write_word(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h0000_3F01, "config, CONTROL reserved bits");
    ahb_write_word(ADDRESS_CONTROL, CONTROL_DEFAULT);

    // bus cycles that are no transfer, and transfers of other kinds
    ahb_access(1'b1, ADDRESS_CONTROL, 32'h0000_0700, 2'b01, 3'b010, 1'b1, 1'b1, data);
    ahb_access(1'b1, ADDRESS_CONTROL, 32'h0000_0700, 2'b10, 3'b010, 1'b0, 1'b1, data);
    ahb_access(1'b1, ADDRESS_CONTROL, 32'h0000_0700, 2'b10, 3'b010, 1'b1, 1'b0, data);
    ahb_access(1'b1, ADDRESS_CONTROL, 32'h0000_0700, 2'b00, 3'b010, 1'b1, 1'b1, data);
    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, CONTROL_DEFAULT, "config, CONTROL after idle, busy and unselected cycles");
    ahb_access(1'b0, ADDRESS_ID, 32'h0, 2'b11, 3'b000, 1'b1, 1'b1, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("config: a sequential byte read of ID gives %h", data));
    end
    ahb_access(1'b1, ADDRESS_CONTROL, 32'h0000_1101, 2'b11, 3'b001, 1'b1, 1'b1, data);
    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h0000_1101, "config, CONTROL after a sequential halfword write");
    ahb_write_word(ADDRESS_CONTROL, CONTROL_DEFAULT);
    load_set("workload", set);

    // zero-wait burst during traffic, the last write wins
    @(negedge clk);
    push_units(set, 0, 10);
    wait_records(2, 4000, "config traffic");
    burst[0] = 32'h0000_0101;
    burst[1] = 32'h0000_1F01;
    burst[2] = 32'h0000_0301;
    burst[3] = 32'h0000_0501;
    ahb_write_burst(ADDRESS_CONTROL, burst);
    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h0000_0501, "config, CONTROL after a burst");
    wait_quiet(20000, "config, burst");
    check_tag_limit(set, 10, 5, "config, tag_limit after a burst");

    // a write while the core is in reset
    core_reset_assert();
    wait_cycles(3);
    ahb_write_word(ADDRESS_CONTROL, 32'h0000_0401);
    wait_cycles(80);
    expect_register(ADDRESS_STATUS, 32'h0000_3F03, 32'h0, "config, STATUS in core reset");
    expect_register(ADDRESS_TRIANGLES, 32'hFFFF_FFFF, 32'h0, "config, TRIANGLES in core reset");
    core_reset_release();
    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h0000_0401, "config, CONTROL written in core reset");
    check_tag_limit(set, 20, 4, "config, tag_limit written in core reset");

    // a core reset alone after configuration
    core_reset_assert();
    wait_cycles(10);
    core_reset_release();
    check_tag_limit(set, 30, 4, "config, tag_limit after a core reset");

    // enable low lets the triangle in progress finish and holds the next header
    ahb_write_word(ADDRESS_CONTROL, CONTROL_DEFAULT);
    @(negedge clk);
    push_units(set, 0, 8);
    while (units_accepted < 2 || unit_position < 20) begin
      @(negedge clk);
    end
    ahb_write_word(ADDRESS_CONTROL, 32'h0000_2000);
    wait_cycles(150);
    for (int waited = 0; waited < 300 && !stream_at_boundary; waited++) begin
      @(negedge clk);
    end
    start = beats_accepted;
    wait_cycles(500);
    if (beats_accepted != start || !stream_at_boundary || stream_queue.size() == 0) begin
      fail($sformatf("config: with enable low %0d beats were taken, at boundary %0d, beats waiting %0d",
                     beats_accepted - start, stream_at_boundary, stream_queue.size()));
    end
    else begin
      note($sformatf("config: enable low holds the stream after %0d triangles", units_accepted));
    end
    wait_planes(3000, "config, planes with enable low");
    wait_cycles(100);
    ahb_read(ADDRESS_STATUS, status);
    if (status[1:0] != 2'b01) begin
      fail($sformatf("config: STATUS %h with enable low and no triangle in flight, expected core_ready only", status));
    end
    ahb_write_word(ADDRESS_CONTROL, CONTROL_DEFAULT);
    wait_quiet(20000, "config, enable high again");

    // enable low kept across a 1 ns core reset and a 50-cycle one, with a header waiting
    // At the 1,111 ps clock the 1 ns pulse falls just after a clk edge and ends before the next, so no clk edge
    // sees rst_n low. Until the resent copy arrives, the core must not run on its reset values, which have enable
    // high.
    for (int pass = 0; pass < 2; pass++) begin
      string what = (pass == 0) ? "config, 1 ns core reset with enable low" : "config, 50-cycle core reset with enable low";
      ahb_write_word(ADDRESS_CONTROL, 32'h0000_2000);
      wait_cycles(40);
      push_units(set, 12 + pass, 1);
      wait_cycles(20);
      start = beats_accepted;
      if (!vtx_valid || vtx_ready) begin
        fail($sformatf("%s: no header waiting before the reset (vtx_valid %b vtx_ready %b)", what, vtx_valid, vtx_ready));
      end
      vtx_ready_held = 1'b1;
      @(posedge clk);
      if (pass == 0) begin
        #0.05;
        rst_n = 1'b0;
        #1.0;
        rst_n = 1'b1;
      end
      else begin
        #(clk_high_ns * 0.37);
        rst_n = 1'b0;
        repeat (50) @(posedge clk);
        #(clk_high_ns * 0.61);
        rst_n = 1'b1;
      end
      note($sformatf("%s: rst_n released", what));

      // counters cleared by the reset
      expected_triangles = 0;
      expected_degenerate = 0;
      expected_format_errors = 0;
      expected_request_errors = 0;
      expected_release_errors = 0;

      expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h0000_2000, {what, ", CONTROL"});
      check_idle_status(what);
      wait_cycles(200);
      vtx_ready_held = 1'b0;
      if (beats_accepted != start || !vtx_valid) begin
        fail($sformatf("%s: %0d beats taken, vtx_valid %b", what, beats_accepted - start, vtx_valid));
      end

      // enable high lets the waiting triangle through
      ahb_write_word(ADDRESS_CONTROL, CONTROL_DEFAULT);
      wait_quiet(4000, what);
      check_counters(what);
      if (expected_triangles != 1) begin
        fail($sformatf("%s: %0d records after enable, expected 1", what, expected_triangles));
      end
    end
    check_idle_status("config");
    check_counters("config");
  endtask

  // special values, the 4,096-texel span and rounding on the sticky bit
  task automatic test_special();
    int special;
    int span;
    int rounding;
    load_set("special", special);
    load_set("span4096", span);
    load_set("rounding", rounding);
    start_up();
    @(negedge clk);
    push_set(special);
    push_set(span);
    push_set(rounding);
    wait_quiet(20000, "special");
    check_idle_status("special");
    check_counters("special");
  endtask

  // STATUS.busy against each kind of work left inside, every other kind idle
  task automatic test_busy();
    int set;
    int copy;
    int tag;
    int first;
    int released;
    int left;
    int waited;
    int fall_cycles;
    real release_ns;
    logic [31:0] status;
    logic [31:0] held_status;
    load_set("workload", set);
    request_policy = REQUEST_NONE;
    auto_release = 1'b0;
    start_up();
    for (int i = 0; i < 100; i++) begin
      ahb_read(ADDRESS_STATUS, status);
      if (status[0]) begin
        break;
      end
    end
    if (!status[0]) begin
      fail("busy: STATUS.core_ready not set after reset");
    end

    // head of a triangle in staging with every tag FREE
    // A tag is taken only when the triangle reaches the triangle-constant unit, so here only the staging term
    // holds busy. Release 1.1 passes this read as well.
    copy = copy_unit(set, 0);
    @(negedge clk);
    push_beats(copy, 12);
    for (waited = 0; waited < 200 && (stream_queue.size() > 0 || vtx_valid); waited++) begin
      @(negedge clk);
    end
    repeat (STATUS_SETTLE_CYCLES) @(posedge hclk);
    expect_register(ADDRESS_STATUS, 32'h0000_3F03, 32'h0000_0003, "busy, head of a triangle in staging");
    @(negedge clk);
    push_beats(copy + 12, unit_beats[set_unit_first[set]] - 12);
    record_queue.push_back(set_record_first[set]);
    wait_records(1, 2000, "busy, triangle after its head waited");
    wait_cycles(2);
    tag = tag_of_record(set_record_first[set]);
    if (tag < 0) begin
      fail("busy: the first triangle is not announced");
      return;
    end

    // one tag announced, record taken, no request and no triangle in flight
    repeat (STATUS_SETTLE_CYCLES) @(posedge hclk);
    expect_register(ADDRESS_STATUS, 32'h0000_3F03, 32'h0000_0103, "busy, one tag announced and nothing else inside");

    // plane of a released tag held at port 0, every tag FREE
    // The release waits for the plane at the port, so the tag has no read left and leaves DRAINING at once.
    plane_hold[0] = 1'b1;
    queue_request(0, tag, 0, 1'b1);
    for (waited = 0; waited < 40 && !plane_valid[0]; waited++) begin
      @(negedge clk);
    end
    released = releases_accepted;
    queue_release(tag, 0);
    wait_releases(released + 1, 200, "busy, release with its plane held");
    repeat (STATUS_SETTLE_CYCLES) @(posedge hclk);
    expect_register(ADDRESS_STATUS, 32'h0000_3F03, 32'h0000_0003, "busy, plane of a released tag held at port 0");
    plane_hold[0] = 1'b0;
    wait_planes(200, "busy, plane of a released tag");

    // zero plane of a request to a FREE tag held at port 1
    plane_hold[1] = 1'b1;
    queue_request(1, 3, 0, 1'b0);
    for (waited = 0; waited < 40 && !plane_valid[1]; waited++) begin
      @(negedge clk);
    end
    repeat (STATUS_SETTLE_CYCLES) @(posedge hclk);
    expect_register(ADDRESS_STATUS, 32'h0000_3F03, 32'h0000_0003, "busy, zero plane of an illegal request held at port 1");
    plane_hold[1] = 1'b0;
    wait_planes(200, "busy, zero plane");

    // fall after the last plane and release
    // Busy is first read high with planes held at port 2 and their tag announced. The planes are then taken, the
    // tag released, and STATUS read back to back, each read giving the shadow at the hclk edge that ends its
    // address phase.
    @(negedge clk);
    first = records_seen;
    push_units(set, 1, 1);
    wait_records(first + 1, 2000, "busy, second triangle");
    wait_cycles(2);
    tag = tag_of_record(set_record_first[set] + 1);
    if (tag < 0) begin
      fail("busy: the second triangle is not announced");
      return;
    end
    plane_hold[2] = 1'b1;
    for (int k = 0; k < 4; k++) begin
      queue_request(2, tag, k, 1'b1);
    end
    wait_ports_drained(4'b0100, 1'b0, left);
    repeat (STATUS_SETTLE_CYCLES) @(posedge hclk);
    ahb_read(ADDRESS_STATUS, held_status);
    plane_hold[2] = 1'b0;
    wait_planes(200, "busy, planes before the last release");
    released = releases_accepted;
    queue_release(tag, 0);
    wait_releases(released + 1, 200, "busy, last release");
    release_ns = $realtime - clk_high_ns;
    fall_cycles = -1;
    for (int i = 0; i < 20 && fall_cycles < 0; i++) begin
      ahb_read(ADDRESS_STATUS, status);
      if (!status[1]) begin
        fall_cycles = int'($ceil(($realtime - 1.25 - release_ns) / 2.5));
      end
    end
    if (held_status[1:0] != 2'b11) begin
      fail($sformatf("busy, fall after the last release: STATUS %h with planes held at port 2, expected busy before the release",
                     held_status));
    end
    else if (fall_cycles < 0 || fall_cycles > BUSY_FALL_LIMIT || !status[0]) begin
      fail($sformatf("busy, fall after the last release: STATUS %h, busy %s, limit %0d hclk cycles", status,
                     fall_cycles < 0 ? "still high 40 hclk cycles after the release"
                                     : $sformatf("low %0d hclk cycles after the release", fall_cycles),
                     BUSY_FALL_LIMIT));
    end
    else begin
      note($sformatf("busy: STATUS.busy read low %0d hclk cycles after the last release", fall_cycles));
    end

    auto_release = 1'b1;
    request_policy = REQUEST_SPREAD;
    release_all_announced();
    wait_quiet(4000, "busy");
    check_idle_status("busy");
    check_counters("busy");
  endtask
