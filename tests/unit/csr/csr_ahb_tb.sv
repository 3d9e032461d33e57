// Unit testbench of the register block
`timescale 1ns/1ps

module csr_ahb_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real HCLK_PERIOD = 2.5;
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] LANES_ADDRESS = 12'h004;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] TRIANGLES_ADDRESS = 12'h010;
  localparam logic [11:0] DEGENERATE_ADDRESS = 12'h014;
  localparam logic [11:0] FORMAT_ERRORS_ADDRESS = 12'h018;
  localparam logic [11:0] REQUEST_ERRORS_ADDRESS = 12'h01C;
  localparam logic [11:0] RELEASE_ERRORS_ADDRESS = 12'h020;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic core_rst_n;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // Device under test
  logic        ahb_sel = 1'b0;
  logic [11:0] ahb_addr = 12'h000;
  logic [1:0]  ahb_trans = 2'b00;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size = 3'b010;
  logic [31:0] ahb_wdata = 32'h0;
  logic        ahb_ready = 1'b1;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic        cfg_update;
  logic        cfg_enable;
  logic [5:0]  cfg_tag_limit;
  logic        evt_triangle = 1'b0;
  logic        evt_degenerate = 1'b0;
  logic        evt_format_error = 1'b0;
  logic [3:0]  evt_request_error = 4'b0;
  logic        evt_release_error = 1'b0;
  logic        core_busy = 1'b0;
  logic        core_configured;
  logic [5:0]  tags_in_use = 6'd0;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_rst_n)
  );

  csr_ahb #(.LANES(4)) dut (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_sel           (ahb_sel),
    .ahb_addr          (ahb_addr),
    .ahb_trans         (ahb_trans),
    .ahb_write         (ahb_write),
    .ahb_size          (ahb_size),
    .ahb_wdata         (ahb_wdata),
    .ahb_ready         (ahb_ready),
    .ahb_rdata         (ahb_rdata),
    .ahb_readyout      (ahb_readyout),
    .ahb_resp          (ahb_resp),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (1'b0),
    .cfg_update        (cfg_update),
    .cfg_enable        (cfg_enable),
    .cfg_tag_limit     (cfg_tag_limit),
    .evt_triangle      (evt_triangle),
    .evt_degenerate    (evt_degenerate),
    .evt_format_error  (evt_format_error),
    .evt_request_error (evt_request_error),
    .evt_release_error (evt_release_error),
    .core_busy         (core_busy),
    .core_configured   (core_configured),
    .tags_in_use       (tags_in_use)
  );

  // Checks
  int errors = 0;

  task automatic check(input bit good, input string what);
    if (!good) begin
      errors++;
      $display("ERROR at %t: %s", $time, what);
    end
  endtask

  // The slave answers OKAY with no wait state in every cycle, resets included.
  always @(negedge hclk) begin
    if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) begin
      errors++;
      $display("ERROR at %t: readyout %b resp %b", $time, ahb_readyout, ahb_resp);
    end
  end

  // Core side: the vertex stage's view of the configuration
  // Values that a CONTROL write may legally deliver are collected in allowed[].
  logic [6:0] allowed[$];
  logic [6:0] held = 7'h60;
  int         updates = 0;

  function automatic logic [6:0] delivered(input logic [31:0] control);
    logic [5:0] limit;
    limit = control[13:8];
    if (limit == 6'd0 || limit > 6'd32) begin
      limit = 6'd32;
    end
    return {control[0], limit};
  endfunction

  always @(negedge clk) begin
    if (core_rst_n !== 1'b1) begin
      held = {cfg_enable, cfg_tag_limit};
    end else if (cfg_update === 1'b1) begin
      updates++;
      held = {cfg_enable, cfg_tag_limit};
      if (!({cfg_enable, cfg_tag_limit} inside {allowed})) begin
        errors++;
        $display("ERROR at %t: the core took enable %b tag limit %0d, which was never written", $time, cfg_enable, cfg_tag_limit);
      end
    end else if ({cfg_enable, cfg_tag_limit} !== held) begin
      errors++;
      $display("ERROR at %t: the core configuration changed without cfg_update", $time);
      held = {cfg_enable, cfg_tag_limit};
    end
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      core_configured <= 1'b0;
    end else if (cfg_update) begin
      core_configured <= 1'b1;
    end
  end

  // Held data across the clock domains
  // The transfer copy may change only while both sides of its handshake are idle, and the snapshot only while the
  // hclk side is not about to capture it.
  logic [6:0]   copy_seen;
  logic         config_idle_seen = 1'b1;
  logic [167:0] snapshot_seen;

  always @(negedge hclk) begin
    if ({dut.copy_enable, dut.copy_tag_limit} !== copy_seen && !config_idle_seen) begin
      errors++;
      $display("ERROR at %t: the transfer copy changed during a handshake", $time);
    end
    copy_seen = {dut.copy_enable, dut.copy_tag_limit};
    config_idle_seen = !dut.config_req && !dut.config_ack && !dut.config_req_core && !dut.config_ack_core && !dut.u_config_req_sync.first;
  end

  always @(negedge clk) begin
    logic [167:0] snapshot;
    snapshot = {dut.snapshot_ready, dut.snapshot_busy, dut.snapshot_tags_in_use, dut.snapshot_triangles, dut.snapshot_degenerate,
                dut.snapshot_format_errors, dut.snapshot_request_errors, dut.snapshot_release_errors};
    if (snapshot !== snapshot_seen && (dut.shadow_ack || dut.u_shadow_ack_sync.first)) begin
      errors++;
      $display("ERROR at %t: the snapshot changed while the hclk side was taking it", $time);
    end
    snapshot_seen = snapshot;
  end

  // Bus functional model
  // Transfers run back to back: the address phase of one shares a cycle with the data phase of the one before.
  typedef struct {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } transfer_t;

  transfer_t   queue[$];
  logic [31:0] read_data[$];

  task automatic run_queue();
    int count;
    count = queue.size();
    read_data = {};
    for (int i = 0; i <= count; i++) begin
      @(negedge hclk);
      if (i > 0 && queue[i - 1].write) begin
        ahb_wdata = queue[i - 1].data;
      end
      if (i > 0 && !queue[i - 1].write) begin
        read_data.push_back(ahb_rdata);
      end
      if (i < count) begin
        ahb_sel = 1'b1;
        ahb_trans = (i == 0) ? 2'b10 : 2'b11;
        ahb_write = queue[i].write;
        ahb_addr = queue[i].address;
      end else begin
        ahb_sel = 1'b0;
        ahb_trans = 2'b00;
        ahb_write = 1'b0;
      end
    end
    queue = {};
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    queue.push_back('{1'b1, address, data});
    if (address == CONTROL_ADDRESS) begin
      allowed.push_back(delivered(data));
    end
    run_queue();
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    queue.push_back('{1'b0, address, 32'h0});
    run_queue();
    data = read_data[0];
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_register(address, data);
    check(data === expected, $sformatf("%s read %h, expected %h", name, data, expected));
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // The core must hold the configuration that CONTROL reads back.
  task automatic expect_core(input logic [31:0] control, input string when);
    logic [6:0] expected;
    expected = delivered(control);
    wait_hclk(40);
    check({cfg_enable, cfg_tag_limit} === expected,
          $sformatf("%s: core holds enable %b tag limit %0d, expected %b %0d", when, cfg_enable, cfg_tag_limit, expected[6], expected[5:0]));
  endtask

  // Core events
  task automatic pulse_events(input logic triangle, input logic degenerate, input logic format_error,
                              input logic [3:0] request_error, input logic release_error);
    @(negedge clk);
    evt_triangle = triangle;
    evt_degenerate = degenerate;
    evt_format_error = format_error;
    evt_request_error = request_error;
    evt_release_error = release_error;
    @(negedge clk);
    evt_triangle = 1'b0;
    evt_degenerate = 1'b0;
    evt_format_error = 1'b0;
    evt_request_error = 4'b0;
    evt_release_error = 1'b0;
  endtask

  task automatic expect_counters(input int triangles, input int degenerate, input int format_errors,
                                 input int request_errors, input int release_errors, input string when);
    expect_register(TRIANGLES_ADDRESS, triangles, {when, ": TRIANGLES"});
    expect_register(DEGENERATE_ADDRESS, degenerate, {when, ": DEGENERATE"});
    expect_register(FORMAT_ERRORS_ADDRESS, format_errors, {when, ": FORMAT_ERRORS"});
    expect_register(REQUEST_ERRORS_ADDRESS, request_errors, {when, ": REQUEST_ERRORS"});
    expect_register(RELEASE_ERRORS_ADDRESS, release_errors, {when, ": RELEASE_ERRORS"});
  endtask

  // Watchdog
  initial begin
    #200us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Test sequence
  logic [31:0] data;
  int          updates_before;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    allowed.push_back(delivered(32'h0000_2001));

    // Power-up reset, with a write that must be ignored
    wait_hclk(4);
    queue.push_back('{1'b1, CONTROL_ADDRESS, 32'h0000_0000});
    run_queue();
    wait_hclk(6);

    // Write in the first cycle after the fabric reset
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = 1'b1;
    ahb_addr = CONTROL_ADDRESS;
    allowed.push_back(delivered(32'h0000_0A01));
    @(negedge hclk);
    ahb_wdata = 32'h0000_0A01;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    expect_register(CONTROL_ADDRESS, 32'h0000_0A01, "first-cycle write");
    wait_clk(10);
    rst_n = 1'b1;
    expect_core(32'h0000_0A01, "first-cycle write");
    check(updates > 0, "no configuration reached the core after reset");

    // Register map
    expect_register(ID_ADDRESS, 32'h5053_0003, "ID");
    expect_register(LANES_ADDRESS, 32'd4, "LANES");
    expect_register(STATUS_ADDRESS, 32'h0000_0001, "STATUS configured");
    expect_counters(0, 0, 0, 0, 0, "after reset");
    expect_register(12'h024, 32'h0, "unmapped 0x024");
    expect_register(12'h040, 32'h0, "unmapped 0x040");
    expect_register(12'hFFC, 32'h0, "unmapped 0xFFC");
    write_register(ID_ADDRESS, 32'hFFFF_FFFF);
    write_register(12'h030, 32'hFFFF_FFFF);
    write_register(STATUS_ADDRESS, 32'hFFFF_FFFF);
    expect_register(ID_ADDRESS, 32'h5053_0003, "ID after write");
    expect_register(STATUS_ADDRESS, 32'h0000_0001, "STATUS after write");
    expect_register(CONTROL_ADDRESS, 32'h0000_0A01, "CONTROL after other writes");
    write_register(CONTROL_ADDRESS, 32'hFFFF_FFFF);
    expect_register(CONTROL_ADDRESS, 32'h0000_3F01, "CONTROL reserved bits");
    expect_core(32'hFFFF_FFFF, "tag limit 63");
    write_register(CONTROL_ADDRESS, 32'h0000_0001);
    expect_core(32'h0000_0001, "tag limit 0");
    write_register(CONTROL_ADDRESS, 32'h0000_2100);
    expect_core(32'h0000_2100, "tag limit 33");
    write_register(CONTROL_ADDRESS, 32'h0000_2001);
    expect_core(32'h0000_2001, "tag limit 32");

    // Read right behind a write
    queue.push_back('{1'b1, CONTROL_ADDRESS, 32'h0000_1500});
    queue.push_back('{1'b0, CONTROL_ADDRESS, 32'h0});
    queue.push_back('{1'b0, CONTROL_ADDRESS, 32'h0});
    allowed.push_back(delivered(32'h0000_1500));
    run_queue();
    check(read_data[0] === 32'h0000_1500, $sformatf("read behind write gave %h", read_data[0]));
    check(read_data[1] === 32'h0000_1500, $sformatf("second read behind write gave %h", read_data[1]));
    expect_core(32'h0000_1500, "read behind write");

    // Transfers that must be ignored: no select, IDLE, BUSY, HREADY low
    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b10;
    ahb_write = 1'b1;
    ahb_addr = CONTROL_ADDRESS;
    @(negedge hclk);
    ahb_wdata = 32'h0000_0000;
    ahb_sel = 1'b1;
    ahb_trans = 2'b00;
    @(negedge hclk);
    ahb_trans = 2'b01;
    @(negedge hclk);
    ahb_trans = 2'b10;
    ahb_ready = 1'b0;
    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_ready = 1'b1;
    expect_register(CONTROL_ADDRESS, 32'h0000_1500, "after ignored transfers");

    // Zero-wait burst of CONTROL writes
    updates_before = updates;
    for (int i = 0; i < 8; i++) begin
      logic [31:0] value;
      value = {18'd0, 6'(i * 5 + 1), 7'd0, 1'(i)};
      queue.push_back('{1'b1, CONTROL_ADDRESS, value});
      allowed.push_back(delivered(value));
    end
    queue.push_back('{1'b1, CONTROL_ADDRESS, 32'h0000_2800});
    queue.push_back('{1'b1, CONTROL_ADDRESS, 32'h0000_0000});
    queue.push_back('{1'b1, CONTROL_ADDRESS, 32'h0000_1301});
    allowed.push_back(delivered(32'h0000_2800));
    allowed.push_back(delivered(32'h0000_0000));
    allowed.push_back(delivered(32'h0000_1301));
    run_queue();
    expect_register(CONTROL_ADDRESS, 32'h0000_1301, "after burst");
    expect_core(32'h0000_1301, "after burst");
    check(updates > updates_before, "the burst sent no configuration");

    // Counters and status
    core_busy = 1'b1;
    tags_in_use = 6'd17;
    pulse_events(1'b1, 1'b0, 1'b0, 4'b1011, 1'b0);
    pulse_events(1'b1, 1'b1, 1'b1, 4'b1111, 1'b1);
    pulse_events(1'b0, 1'b0, 1'b0, 4'b0000, 1'b0);
    pulse_events(1'b1, 1'b1, 1'b0, 4'b0100, 1'b1);
    wait_hclk(30);
    expect_counters(3, 2, 1, 8, 2, "after events");
    expect_register(STATUS_ADDRESS, 32'h0000_1103, "STATUS busy");
    core_busy = 1'b0;
    tags_in_use = 6'd0;
    wait_hclk(30);
    expect_register(STATUS_ADDRESS, 32'h0000_0001, "STATUS idle");

    // Core reset alone, with a write while it lasts
    write_register(CONTROL_ADDRESS, 32'h0000_0C00);
    expect_core(32'h0000_0C00, "updates_before core reset");
    @(negedge clk);
    rst_n = 1'b0;
    wait_hclk(30);
    check({cfg_enable, cfg_tag_limit} === 7'h60, "core configuration not at default during core reset");
    expect_register(STATUS_ADDRESS, 32'h0000_0000, "STATUS in core reset");
    expect_counters(0, 0, 0, 0, 0, "in core reset");
    expect_register(CONTROL_ADDRESS, 32'h0000_0C00, "CONTROL in core reset");
    write_register(CONTROL_ADDRESS, 32'h0000_0D01);
    wait_hclk(10);
    updates_before = updates;
    @(negedge clk);
    rst_n = 1'b1;
    expect_core(32'h0000_0D01, "write during core reset");
    check(updates > updates_before, "no configuration after the core reset");
    expect_register(STATUS_ADDRESS, 32'h0000_0001, "STATUS after core reset");

    // Core reset alone after configuration
    updates_before = updates;
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(3);
    rst_n = 1'b1;
    expect_core(32'h0000_0D01, "short core reset");
    check(updates > updates_before, "no configuration after a short core reset");

    // Core resets while a transfer is in flight
    for (int offset = 0; offset < 12; offset++) begin
      write_register(CONTROL_ADDRESS, {18'd0, 6'(offset + 2), 7'd0, 1'(offset)});
      wait_clk(offset);
      rst_n = 1'b0;
      wait_clk(1 + offset % 3);
      rst_n = 1'b1;
      expect_core({18'd0, 6'(offset + 2), 7'd0, 1'(offset)}, $sformatf("core reset at offset %0d", offset));
    end

    // Fabric reset alone, with events in flight
    write_register(CONTROL_ADDRESS, 32'h0000_0E00);
    expect_core(32'h0000_0E00, "updates_before fabric reset");
    pulse_events(1'b1, 1'b0, 1'b0, 4'b0001, 1'b0);
    @(negedge hclk);
    hresetn = 1'b0;
    pulse_events(1'b1, 1'b0, 1'b0, 4'b0000, 1'b0);
    wait_hclk(2);
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = 1'b0;
    ahb_addr = TRIANGLES_ADDRESS;
    @(negedge hclk);
    check(ahb_rdata === 32'h0, $sformatf("TRIANGLES read %h in the first cycle after fabric reset, expected 0", ahb_rdata));
    ahb_addr = CONTROL_ADDRESS;
    @(negedge hclk);
    check(ahb_rdata === 32'h0000_2001, $sformatf("CONTROL read %h right after fabric reset", ahb_rdata));
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    expect_core(32'h0000_2001, "fabric reset");
    expect_counters(2, 0, 0, 1, 0, "after fabric reset");

    // Fabric resets while a transfer is in flight
    for (int offset = 0; offset < 8; offset++) begin
      write_register(CONTROL_ADDRESS, {18'd0, 6'(offset + 20), 7'd0, 1'(offset)});
      wait_hclk(offset);
      @(negedge hclk);
      hresetn = 1'b0;
      @(negedge hclk);
      hresetn = 1'b1;
      expect_register(CONTROL_ADDRESS, 32'h0000_2001, $sformatf("CONTROL after fabric reset at offset %0d", offset));
      expect_core(32'h0000_2001, $sformatf("fabric reset at offset %0d", offset));
    end

    $display("configuration updates seen by the core: %0d", updates);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
