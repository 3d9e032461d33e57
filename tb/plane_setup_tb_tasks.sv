// Sequencing tasks, included by plane_setup_tb

  // case sets
  task automatic load_set(input string name, output int set);
    string prefix = {"tests/cases/", name};
    int unit_start;
    for (int i = 0; i < 4; i++) begin
      file_info[i] = 32'h0;
    end
    $readmemh({prefix, "_info.hex"}, file_info);
    if (file_info[0] == 0 || int'(file_info[0]) + beat_total > MAX_BEATS
        || int'(file_info[1]) + record_total > MAX_RECORDS || set_count >= MAX_SETS) begin
      fail($sformatf("case set %s is missing or too large (info %h %h %h %h)", name,
                     file_info[0], file_info[1], file_info[2], file_info[3]));
      set = 0;
      return;
    end
    $readmemh({prefix, "_stream.hex"}, file_beats, 0, int'(file_info[0]) - 1);
    if (file_info[1] != 0) begin
      $readmemh({prefix, "_expect.hex"}, file_expect, 0, int'(file_info[1]) * RECORD_LINES - 1);
    end
    set = set_count;
    set_count++;
    set_name[set] = name;
    set_beat_first[set] = beat_total;
    set_beats[set] = int'(file_info[0]);
    set_record_first[set] = record_total;
    set_records[set] = int'(file_info[1]);
    set_format_errors[set] = int'(file_info[2]);
    set_degenerates[set] = int'(file_info[3]);
    for (int i = 0; i < set_beats[set]; i++) begin
      beat_memory[beat_total + i] = file_beats[i];
    end
    for (int i = 0; i < set_records[set] * RECORD_LINES; i++) begin
      expect_memory[record_total * RECORD_LINES + i] = file_expect[i];
    end

    // units end at a beat with vtx_last
    set_unit_first[set] = unit_total;
    unit_start = 0;
    for (int i = 0; i < set_beats[set]; i++) begin
      if (file_beats[i][64] && unit_total < MAX_UNITS) begin
        unit_beat_first[unit_total] = beat_total + unit_start;
        unit_beats[unit_total] = i + 1 - unit_start;
        unit_total++;
        unit_start = i + 1;
      end
    end
    set_units[set] = unit_total - set_unit_first[set];
    beat_total += set_beats[set];
    record_total += set_records[set];
    note($sformatf("case set %s: %0d beats, %0d records, %0d format errors, %0d degenerate", name,
                   set_beats[set], set_records[set], set_format_errors[set], set_degenerates[set]));
  endtask

  // stream a set's triangles first .. first + count - 1; only for sets whose every triangle gives a record
  function automatic void push_units(int set, int first, int count);
    if (set_format_errors[set] != 0 || set_units[set] != set_records[set]) begin
      fail($sformatf("case set %s cannot be streamed by triangle", set_name[set]));
      return;
    end
    for (int u = first; u < first + count; u++) begin
      int unit = set_unit_first[set] + (u % set_units[set]);
      for (int i = 0; i < unit_beats[unit]; i++) begin
        stream_queue.push_back(unit_beat_first[unit] + i);
      end
      record_queue.push_back(set_record_first[set] + (u % set_units[set]));
    end
  endfunction

  // stream a whole set as it stands
  function automatic void push_set(int set);
    for (int i = 0; i < set_beats[set]; i++) begin
      stream_queue.push_back(set_beat_first[set] + i);
    end
    for (int r = 0; r < set_records[set]; r++) begin
      record_queue.push_back(set_record_first[set] + r);
    end
    expected_format_errors += set_format_errors[set];
  endfunction

  // waits, all on the falling clk edge so that queues change between handshakes
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_records(int count, int limit, string what);
    int waited = 0;
    while (records_seen < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (records_seen < count) begin
      fail($sformatf("%s: %0d records after %0d cycles, expected %0d", what, records_seen, limit, count));
    end
  endtask

  task automatic wait_quiet(int limit, string what);
    int waited = 0;
    while ((stream_queue.size() > 0 || record_queue.size() > 0 || pending_total() > 0 || release_queue.size() > 0
            || release_valid || vtx_valid || (|req_valid)) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: traffic not done after %0d cycles (beats left %0d, records left %0d, requests left %0d, releases left %0d)",
                     what, limit, stream_queue.size(), record_queue.size(), pending_total(), release_queue.size()));
    end
  endtask

  // no record for quiet_cycles in a row
  task automatic wait_records_settle(int quiet_cycles, int limit, string what);
    int waited = 0;
    int still = 0;
    int seen = records_seen;
    while (still < quiet_cycles && waited < limit) begin
      @(negedge clk);
      waited++;
      still++;
      if (records_seen != seen) begin
        seen = records_seen;
        still = 0;
      end
    end
    if (still < quiet_cycles) begin
      fail($sformatf("%s: records did not settle within %0d cycles", what, limit));
    end
  endtask

  function automatic bit release_queued(int tag);
    for (int i = 0; i < release_queue.size(); i++) begin
      if (int'(release_queue[i].tag) == tag) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic release_all_announced();
    @(negedge clk);
    for (int t = 0; t < TAGS; t++) begin
      if (tag_announced[t] && tag_owed[t] == 0 && !release_queued(t)) begin
        queue_release(t, 0);
      end
    end
  endtask

  // AHB master
  // Every bus signal changes 100 ps after the hclk edge and rdata is taken at the falling edge of its data phase.
  // A task that resumes on an edge and assigns there would race the design's registers in Verilator.
  task automatic ahb_edge();
    @(posedge hclk);
    #0.1;
  endtask

  task automatic ahb_address(input bit write, input logic [11:0] address);
    ahb_sel = 1'b1;
    ahb_addr = address;
    ahb_trans = 2'b10;
    ahb_write = write;
  endtask

  task automatic ahb_idle();
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_edge();
    ahb_address(1'b0, address);
    ahb_edge();
    ahb_idle();
    @(negedge hclk);
    data = ahb_rdata;
  endtask

  task automatic ahb_write_word(input logic [11:0] address, input logic [31:0] data);
    ahb_edge();
    ahb_address(1'b1, address);
    ahb_edge();
    ahb_idle();
    ahb_wdata = data;
    @(negedge hclk);
  endtask

  // one transfer with any HTRANS, HSIZE, HSEL and HREADY in its address phase
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [1:0] trans, input logic [2:0] size, input logic select, input logic ready,
                            output logic [31:0] rdata);
    ahb_edge();
    ahb_address(write, address);
    ahb_trans = trans;
    ahb_size = size;
    ahb_sel = select;
    bus_ready = ready;
    ahb_edge();
    ahb_idle();
    ahb_size = 3'b010;
    bus_ready = 1'b1;
    ahb_wdata = wdata;
    @(negedge hclk);
    rdata = ahb_rdata;
  endtask

  // zero-wait burst of single writes to one address
  task automatic ahb_write_burst(input logic [11:0] address, input logic [31:0] values [4]);
    for (int i = 0; i < 4; i++) begin
      ahb_edge();
      ahb_address(1'b1, address);
      if (i > 0) begin
        ahb_wdata = values[i - 1];
      end
    end
    ahb_edge();
    ahb_idle();
    ahb_wdata = values[3];
    @(negedge hclk);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
    end
  endtask

  // shadows may lag by a few handshakes, so wait before comparing counters
  task automatic check_counters(string what);
    repeat (60) @(posedge hclk);
    expect_register(ADDRESS_TRIANGLES, 32'hFFFF_FFFF, 32'(expected_triangles), {what, ", TRIANGLES"});
    expect_register(ADDRESS_DEGENERATE, 32'hFFFF_FFFF, 32'(expected_degenerate), {what, ", DEGENERATE"});
    expect_register(ADDRESS_FORMAT_ERRORS, 32'hFFFF_FFFF, 32'(expected_format_errors), {what, ", FORMAT_ERRORS"});
    expect_register(ADDRESS_REQUEST_ERRORS, 32'hFFFF_FFFF, 32'(expected_request_errors), {what, ", REQUEST_ERRORS"});
    expect_register(ADDRESS_RELEASE_ERRORS, 32'hFFFF_FFFF, 32'(expected_release_errors), {what, ", RELEASE_ERRORS"});
    note($sformatf("%s: counters triangles %0d degenerate %0d format %0d request %0d release %0d", what,
                   expected_triangles, expected_degenerate, expected_format_errors, expected_request_errors,
                   expected_release_errors));
  endtask

  // STATUS tags_in_use against the bench's announced tags, once the core is idle
  task automatic check_tags_in_use(int expected, string what);
    repeat (60) @(posedge hclk);
    expect_register(ADDRESS_STATUS, 32'h0000_3F01, {18'h0, 6'(expected), 6'h0, 2'b01}, {what, ", STATUS"});
  endtask

  // both resets from the start, released apart
  task automatic start_up();
    repeat (6) @(posedge clk);
    #(clk_high_ns * 0.4);
    rst_n = 1'b1;
    ahb_edge();
    hresetn = 1'b1;
    @(negedge clk);
  endtask

  // rst_n alone, asserted and released away from both clock edges
  task automatic core_reset_assert();
    @(posedge clk);
    #(clk_high_ns * 0.37);
    rst_n = 1'b0;
    flush_request = 1'b1;
    note("rst_n asserted");
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(clk_high_ns * 0.61);
    rst_n = 1'b1;
    core_reset_release_cycle = cycle;
    note("rst_n released");
    @(negedge clk);
  endtask

  // hresetn alone, synchronous to hclk; the access in the first cycle after it is done by the caller
  task automatic fabric_reset_assert();
    ahb_edge();
    hresetn = 1'b0;
    note("hresetn asserted");
  endtask

  // releases hresetn and puts an address phase in the same hclk cycle
  task automatic fabric_reset_release_with_access(input bit write, input logic [11:0] address,
                                                  input logic [31:0] wdata, output logic [31:0] rdata);
    ahb_edge();
    hresetn = 1'b1;
    ahb_address(write, address);
    ahb_edge();
    ahb_idle();
    ahb_wdata = wdata;
    @(negedge hclk);
    rdata = ahb_rdata;
  endtask

  // tags in use with releases held, counted once allocation has stopped
  task automatic check_tag_limit(int set, int first, int limit, string what);
    int announced;
    @(negedge clk);
    auto_release = 1'b0;
    push_units(set, first, limit + 4);
    wait_records_settle(600, 6000, what);
    announced = tags_announced();
    if (announced != limit) begin
      fail($sformatf("%s: %0d tags announced with releases held, tag limit %0d", what, announced, limit));
    end
    else begin
      note($sformatf("%s: allocation stopped at %0d tags", what, announced));
    end
    check_tags_in_use(limit, what);
    auto_release = 1'b1;
    release_all_announced();
    wait_quiet(8000, what);
  endtask

  // watch the first ready cycle and the first access of every core port
  function automatic void watch_first_access();
    for (int i = 0; i < PORTS + 2; i++) begin
      first_ready_cycle[i] = 0;
      first_access_cycle[i] = 0;
    end
    core_reset_watch = 1'b1;
  endfunction

  // an illegal request that waited through reset: taken in its port's first ready cycle, answered within the
  // latency limit and counted once
  task automatic expect_first_request(int port, string what);
    int waited = 0;
    while (first_access_cycle[port] == 0 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    core_reset_watch = 1'b0;
    if (first_access_cycle[port] == 0) begin
      fail($sformatf("%s: port %0d took no request within 400 cycles", what, port));
    end
    else if (first_access_cycle[port] != first_ready_cycle[port]) begin
      fail($sformatf("%s: port %0d ready in cycle %0d, request taken in cycle %0d", what, port,
                     first_ready_cycle[port], first_access_cycle[port]));
    end
    latency_check = 1'b1;
    wait_planes(20, what);
    latency_check = 1'b0;
    note($sformatf("%s: port %0d request taken in its first ready cycle %0d, zero plane within %0d cycles", what, port,
                   first_access_cycle[port], max_latency));
    repeat (60) @(posedge hclk);
    expect_register(ADDRESS_REQUEST_ERRORS, 32'hFFFF_FFFF, 32'd1, {what, ", REQUEST_ERRORS"});
  endtask
