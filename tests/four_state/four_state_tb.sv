// Four-state check of the control outputs through reset and a little traffic
`timescale 1ns / 1ps

module four_state_tb;

  localparam int MAX_BEATS = 128;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic vtx_valid = 1'b0;
  logic vtx_ready;
  logic [63:0] vtx_data = '0;
  logic vtx_last = 1'b0;
  logic vtx_first = 1'b0;

  logic [3:0] req_valid = '0;
  logic [3:0] req_ready;
  logic [4:0] req_tag = '0;
  logic [4:0] req_attr = '0;
  logic [3:0] plane_valid;
  logic [3:0] plane_ready = '0;
  logic [95:0] plane_data [4];
  logic [4:0] plane_tag [4];

  logic tri_valid;
  logic tri_ready = 1'b0;
  logic [4:0] tri_tag;
  logic [5:0] tri_count;
  logic tri_degenerate;
  logic [95:0] tri_plane;
  logic release_valid = 1'b0;
  logic release_ready;
  logic [4:0] release_tag = '0;

  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = 2'b00;
  logic ahb_write = 1'b0;
  logic [31:0] ahb_rdata;
  logic ahb_readyout;
  logic ahb_resp;

  logic [7:0] scan_out;

  plane_setup dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .vtx_valid(vtx_valid), .vtx_ready(vtx_ready), .vtx_data(vtx_data), .vtx_last(vtx_last), .vtx_first(vtx_first),
    .ip0_req_valid(req_valid[0]), .ip0_req_ready(req_ready[0]), .ip0_req_tag(req_tag), .ip0_req_attr(req_attr),
    .ip0_plane_valid(plane_valid[0]), .ip0_plane_ready(plane_ready[0]), .ip0_plane_data(plane_data[0]),
    .ip0_plane_tag(plane_tag[0]),
    .ip1_req_valid(req_valid[1]), .ip1_req_ready(req_ready[1]), .ip1_req_tag(req_tag), .ip1_req_attr(req_attr),
    .ip1_plane_valid(plane_valid[1]), .ip1_plane_ready(plane_ready[1]), .ip1_plane_data(plane_data[1]),
    .ip1_plane_tag(plane_tag[1]),
    .ip2_req_valid(req_valid[2]), .ip2_req_ready(req_ready[2]), .ip2_req_tag(req_tag), .ip2_req_attr(req_attr),
    .ip2_plane_valid(plane_valid[2]), .ip2_plane_ready(plane_ready[2]), .ip2_plane_data(plane_data[2]),
    .ip2_plane_tag(plane_tag[2]),
    .ip3_req_valid(req_valid[3]), .ip3_req_ready(req_ready[3]), .ip3_req_tag(req_tag), .ip3_req_attr(req_attr),
    .ip3_plane_valid(plane_valid[3]), .ip3_plane_ready(plane_ready[3]), .ip3_plane_data(plane_data[3]),
    .ip3_plane_tag(plane_tag[3]),
    .ip_tri_valid(tri_valid), .ip_tri_ready(tri_ready), .ip_tri_tag(tri_tag), .ip_tri_count(tri_count),
    .ip_tri_degenerate(tri_degenerate), .ip_tri_plane(tri_plane),
    .ip_release_valid(release_valid), .ip_release_ready(release_ready), .ip_release_tag(release_tag),
    .ahb_sel(ahb_sel), .ahb_addr(ahb_addr), .ahb_trans(ahb_trans), .ahb_write(ahb_write), .ahb_size(3'b010),
    .ahb_wdata(32'h0), .ahb_ready(ahb_readyout), .ahb_rdata(ahb_rdata), .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  always #0.5555 clk = ~clk;

  initial begin
    #0.377;
    forever #1.25 hclk = ~hclk;
  end

  // X and Z watch
  bit watching = 1'b0;
  int unknown_count = 0;
  int checked_cycles = 0;

  task automatic check_known(string clock);
    logic [20:0] control;
    string names [21] = '{"scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]",
                          "scan_out[6]", "scan_out[7]", "ahb_resp", "ahb_readyout", "ip_release_ready",
                          "ip_tri_valid", "ip0_plane_valid", "ip1_plane_valid", "ip2_plane_valid", "ip3_plane_valid",
                          "ip0_req_ready", "ip1_req_ready", "ip2_req_ready", "ip3_req_ready", "vtx_ready"};
    control = {vtx_ready, req_ready, plane_valid, tri_valid, release_ready, ahb_readyout, ahb_resp, scan_out};
    for (int i = 0; i < 21; i++) begin
      if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
        unknown_count++;
        if (unknown_count <= 20) begin
          $display("UNKNOWN %s = %b at %0.3f ns (%s edge)", names[i], control[i], $realtime, clock);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (watching) begin
      check_known("clk");
      checked_cycles++;
    end
  end

  always @(negedge hclk) begin
    if (watching) begin
      check_known("hclk");
    end
  end

  // One triangle of the workload set
  logic [67:0] beats [MAX_BEATS];
  int beat_count;

  initial begin
    $readmemh("tests/cases/workload_stream.hex", beats, 0, MAX_BEATS - 1);
    beat_count = 0;
    while (beat_count < MAX_BEATS && beats[beat_count][64] !== 1'b1) begin
      beat_count++;
    end
    beat_count++;
  end

  task automatic send_triangle();
    for (int i = 0; i < beat_count; i++) begin
      vtx_valid = 1'b1;
      vtx_data = beats[i][63:0];
      vtx_last = beats[i][64];
      vtx_first = (i == 0);
      @(posedge clk);
      while (vtx_ready !== 1'b1) begin
        @(posedge clk);
      end
      @(negedge clk);
    end
    vtx_valid = 1'b0;
    vtx_last = 1'b0;
    vtx_first = 1'b0;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_addr = address;
    ahb_trans = 2'b10;
    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    @(posedge hclk);
    data = ahb_rdata;
  endtask

  // Sequence
  logic [31:0] id_word;
  logic [4:0] tag;
  bit traffic_done = 1'b0;

  initial begin
    repeat (8) @(negedge clk);
    watching = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("resets released at %0d ps", longint'($realtime * 1000.0));

    fork
      begin
        ahb_read(12'h000, id_word);
        $display("ID read 0x%h", id_word);
      end
      send_triangle();
    join

    // record, one plane request and the release
    @(negedge clk);
    tri_ready = 1'b1;
    while (tri_valid !== 1'b1) begin
      @(negedge clk);
    end
    tag = tri_tag;
    @(negedge clk);
    tri_ready = 1'b0;
    req_valid[0] = 1'b1;
    req_tag = tag;
    req_attr = 5'd3;
    plane_ready[0] = 1'b1;
    @(posedge clk);
    while (req_ready[0] !== 1'b1) begin
      @(posedge clk);
    end
    @(negedge clk);
    req_valid[0] = 1'b0;
    while (plane_valid[0] !== 1'b1) begin
      @(negedge clk);
    end
    $display("plane of tag %0d scalar 3 at %0.3f ns", tag, $realtime);
    release_valid = 1'b1;
    release_tag = tag;
    @(posedge clk);
    while (release_ready !== 1'b1) begin
      @(posedge clk);
    end
    @(negedge clk);
    release_valid = 1'b0;
    traffic_done = 1'b1;
  end

  // End of run
  initial begin
    wait (watching);
    wait (rst_n);
    repeat (RUN_CYCLES) @(negedge clk);
    $display("%0d clk cycles checked, %0d unknown values", checked_cycles, unknown_count);
    if (traffic_done && id_word === 32'h5053_0003) begin
      $display("traffic done: record of tag %0d, one plane, release, ID read", tag);
    end else begin
      $display("TRAFFIC INCOMPLETE: record tag %b, ID 0x%h", tag, id_word);
    end
    if (unknown_count == 0 && traffic_done && id_word === 32'h5053_0003) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
