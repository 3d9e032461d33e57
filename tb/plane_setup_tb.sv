// Top-level testbench of plane_setup
module plane_setup_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 4;
  localparam int TAGS = 32;
  localparam int RECORD_LINES = 33;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_RECORDS = 512;
  localparam int MAX_SETS = 8;
  localparam int MAX_UNITS = 512;
  localparam int LATENCY_LIMIT = 5;
  localparam int ERROR_LIMIT = 20;

  // STATUS is a copy of the core about every 16 hclk cycles, so a read waits for two copies after the core
  // has settled, and busy must read low within one copy after the last plane and release
  localparam int STATUS_SETTLE_CYCLES = 40;
  localparam int BUSY_FALL_LIMIT = 16;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_LANES = 12'h004;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_TRIANGLES = 12'h010;
  localparam logic [11:0] ADDRESS_DEGENERATE = 12'h014;
  localparam logic [11:0] ADDRESS_FORMAT_ERRORS = 12'h018;
  localparam logic [11:0] ADDRESS_REQUEST_ERRORS = 12'h01C;
  localparam logic [11:0] ADDRESS_RELEASE_ERRORS = 12'h020;
  localparam logic [31:0] CONTROL_DEFAULT = 32'h0000_2001;
  localparam logic [31:0] ID_VALUE = 32'h5053_0003;

  // request placement policies
  localparam int REQUEST_NONE = 0;
  localparam int REQUEST_SPREAD = 1;
  localparam int REQUEST_EVERY_PORT = 2;
  localparam int REQUEST_RANDOM = 3;

  // clocks and resets
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  real clk_high_ns;
  real clk_low_ns;

  // vertex stream
  logic vtx_valid;
  logic vtx_ready;
  logic [63:0] vtx_data;
  logic vtx_last;
  logic vtx_first;

  // plane ports
  logic [PORTS-1:0] req_valid;
  logic [PORTS-1:0] req_ready;
  logic [4:0] req_tag [PORTS];
  logic [4:0] req_attr [PORTS];
  logic [PORTS-1:0] plane_valid;
  logic [PORTS-1:0] plane_ready;
  logic [95:0] plane_data [PORTS];
  logic [4:0] plane_tag [PORTS];

  // records and releases
  logic tri_valid;
  logic tri_ready;
  logic [4:0] tri_tag;
  logic [5:0] tri_count;
  logic tri_degenerate;
  logic [95:0] tri_plane;
  logic release_valid;
  logic release_ready;
  logic [4:0] release_tag;

  // AHB
  logic ahb_sel;
  logic [11:0] ahb_addr;
  logic [1:0] ahb_trans;
  logic ahb_write;
  logic [2:0] ahb_size;
  logic [31:0] ahb_wdata;
  logic ahb_ready;
  logic [31:0] ahb_rdata;
  logic ahb_readyout;
  logic ahb_resp;

  // scan
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  logic bus_ready;

  assign ahb_ready = ahb_readyout & bus_ready;

  plane_setup dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .vtx_valid(vtx_valid),
    .vtx_ready(vtx_ready),
    .vtx_data(vtx_data),
    .vtx_last(vtx_last),
    .vtx_first(vtx_first),
    .ip0_req_valid(req_valid[0]),
    .ip0_req_ready(req_ready[0]),
    .ip0_req_tag(req_tag[0]),
    .ip0_req_attr(req_attr[0]),
    .ip0_plane_valid(plane_valid[0]),
    .ip0_plane_ready(plane_ready[0]),
    .ip0_plane_data(plane_data[0]),
    .ip0_plane_tag(plane_tag[0]),
    .ip1_req_valid(req_valid[1]),
    .ip1_req_ready(req_ready[1]),
    .ip1_req_tag(req_tag[1]),
    .ip1_req_attr(req_attr[1]),
    .ip1_plane_valid(plane_valid[1]),
    .ip1_plane_ready(plane_ready[1]),
    .ip1_plane_data(plane_data[1]),
    .ip1_plane_tag(plane_tag[1]),
    .ip2_req_valid(req_valid[2]),
    .ip2_req_ready(req_ready[2]),
    .ip2_req_tag(req_tag[2]),
    .ip2_req_attr(req_attr[2]),
    .ip2_plane_valid(plane_valid[2]),
    .ip2_plane_ready(plane_ready[2]),
    .ip2_plane_data(plane_data[2]),
    .ip2_plane_tag(plane_tag[2]),
    .ip3_req_valid(req_valid[3]),
    .ip3_req_ready(req_ready[3]),
    .ip3_req_tag(req_tag[3]),
    .ip3_req_attr(req_attr[3]),
    .ip3_plane_valid(plane_valid[3]),
    .ip3_plane_ready(plane_ready[3]),
    .ip3_plane_data(plane_data[3]),
    .ip3_plane_tag(plane_tag[3]),
    .ip_tri_valid(tri_valid),
    .ip_tri_ready(tri_ready),
    .ip_tri_tag(tri_tag),
    .ip_tri_count(tri_count),
    .ip_tri_degenerate(tri_degenerate),
    .ip_tri_plane(tri_plane),
    .ip_release_valid(release_valid),
    .ip_release_ready(release_ready),
    .ip_release_tag(release_tag),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_rdata(ahb_rdata),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run bookkeeping
  string test_name;
  int errors;
  longint cycle;
  bit checks_on;
  bit hclk_checks_on;
  int unsigned random_state;

  // case files
  logic [67:0] beat_memory [MAX_BEATS];
  logic [111:0] expect_memory [MAX_RECORDS * RECORD_LINES];
  logic [67:0] file_beats [MAX_BEATS];
  logic [111:0] file_expect [MAX_RECORDS * RECORD_LINES];
  logic [31:0] file_info [4];
  int beat_total;
  int record_total;
  int set_count;
  string set_name [MAX_SETS];
  int set_beat_first [MAX_SETS];
  int set_beats [MAX_SETS];
  int set_record_first [MAX_SETS];
  int set_records [MAX_SETS];
  int set_format_errors [MAX_SETS];
  int set_degenerates [MAX_SETS];
  int set_unit_first [MAX_SETS];
  int set_units [MAX_SETS];
  int unit_total;
  int unit_beat_first [MAX_UNITS];
  int unit_beats [MAX_UNITS];

  // traffic queues
  typedef struct packed {
    logic [4:0] tag;
    logic [4:0] attr;
    logic tracked;
    logic [15:0] serial;
  } request_t;

  typedef struct packed {
    logic [4:0] tag;
    logic [4:0] attr;
    logic tracked;
    logic [15:0] serial;
    logic legal;
    logic [95:0] data;
    logic [31:0] accepted;
  } pending_t;

  typedef struct packed {
    logic [4:0] tag;
    logic [31:0] due;
  } release_t;

  int stream_queue [$];
  int record_queue [$];
  request_t request_queue [PORTS][$];
  pending_t pending_queue [PORTS][$];
  release_t release_queue [$];

  // tag view of the bench
  bit tag_announced [TAGS];
  int tag_record [TAGS];
  int tag_count [TAGS];
  bit tag_degenerate [TAGS];
  int tag_owed [TAGS];
  logic [15:0] tag_serial [TAGS];

  // traffic knobs
  int vtx_gap_percent;
  int request_gap_percent;
  int plane_ready_percent [PORTS];
  bit plane_hold [PORTS];
  int tri_ready_percent;
  bit tri_hold;
  int request_policy;
  bit probe_degenerate;
  int extra_requests;
  bit auto_release;
  int release_delay_max;
  bit latency_check;

  // counts and expected register values
  int records_seen;
  longint record_cycle [MAX_RECORDS * 4];
  int beats_accepted;
  int units_accepted;
  longint unit_end_cycle;
  bit stream_at_boundary;
  int unit_position;
  int requests_accepted;
  int releases_accepted;
  int max_latency;
  int expected_triangles;
  int expected_degenerate;
  int expected_format_errors;
  int expected_request_errors;
  int expected_release_errors;

  // core reset bookkeeping
  bit flush_request;
  bit core_reset_watch;
  longint core_reset_release_cycle;
  longint first_ready_cycle [PORTS + 2];
  longint first_access_cycle [PORTS + 2];
  longint ready_delay [PORTS + 1];

  // messages
  function automatic void fail(string message);
    if (errors >= ERROR_LIMIT) begin
      return;
    end
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d, test %s: %s", $realtime, cycle, test_name, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // xorshift32
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random_next() % 100) < percent;
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 0) ? 0 : int'(random_next() % limit);
  endfunction

  // expected records
  function automatic bit record_degenerate(int record);
    return expect_memory[record * RECORD_LINES][104];
  endfunction

  function automatic int record_count(int record);
    return int'(expect_memory[record * RECORD_LINES][101:96]);
  endfunction

  function automatic logic [95:0] record_plane(int record);
    return expect_memory[record * RECORD_LINES][95:0];
  endfunction

  function automatic logic [95:0] record_scalar(int record, int attr);
    return expect_memory[record * RECORD_LINES + 1 + attr][95:0];
  endfunction

  // clocks
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high_ns;
    clk = 1'b0;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // hclk at 2.5 ns, offset from clk
  initial begin
    hclk = 1'b0;
    #0.377;
    forever begin
      #1.25;
      hclk = ~hclk;
    end
  end

  initial begin
    int seed;
    rst_n = 1'b1;
    hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    vtx_valid = 1'b0;
    vtx_data = 64'h0;
    vtx_last = 1'b0;
    vtx_first = 1'b0;
    req_valid = '0;
    plane_ready = '0;
    tri_ready = 1'b0;
    release_valid = 1'b0;
    release_tag = 5'd0;
    ahb_sel = 1'b0;
    ahb_addr = 12'h000;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_size = 3'b010;
    bus_ready = 1'b1;
    ahb_wdata = 32'h0;
    for (int p = 0; p < PORTS; p++) begin
      req_tag[p] = 5'd0;
      req_attr[p] = 5'd0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ seed;
    errors = 0;
    cycle = 0;
    checks_on = 1'b0;
    hclk_checks_on = 1'b0;
    beat_total = 0;
    record_total = 0;
    set_count = 0;
    unit_total = 0;
    flush_request = 1'b0;
    core_reset_watch = 1'b0;
    core_reset_release_cycle = 0;
    clear_core_view();
    set_traffic_defaults();

    // rst_n falls 100 ps in, before the first clk edge. A reset that is low from time zero gives a simulated flop
    // no falling edge, so after a random start the core would stay random until clk has taken the reset through
    // the synchronizer.
    #0.1;
    rst_n = 1'b0;
  end

  // watchdog
  initial begin
    #200000;
    fail("watchdog: the run did not finish within 200 us");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  `include "plane_setup_tb_traffic.sv"
  `include "plane_setup_tb_checks.sv"
  `include "plane_setup_tb_tasks.sv"
  `include "plane_setup_tb_tests.sv"

  // run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    @(posedge clk);
    case (test_name)
      "workload": test_workload();
      "mixed": test_mixed();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "latency": test_latency();
      "errors": test_errors();
      "degenerate": test_degenerate();
      "tag_reuse": test_tag_reuse();
      "config": test_config();
      "special": test_special();
      "busy": test_busy();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule

