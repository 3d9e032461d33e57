// Plane setup unit: turns a stream of post-clip triangles into A, B, C plane equations of u/w for every scalar.
// The vertex stage stages each triangle in SRAM, the triangle-constant unit forms its area reciprocal and edge
// terms, and LANES setup lanes run the eleven-operation sequence per scalar into four plane banks. Interpolators
// read the planes back by tag through a crossbar and release each tag when done. Registers sit on AHB-Lite on hclk.
module plane_setup #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        vtx_valid,
  output logic        vtx_ready,
  input  logic [63:0] vtx_data,
  input  logic        vtx_last,
  input  logic        vtx_first,

  input  logic        ip0_req_valid,
  output logic        ip0_req_ready,
  input  logic [4:0]  ip0_req_tag,
  input  logic [4:0]  ip0_req_attr,
  output logic        ip0_plane_valid,
  input  logic        ip0_plane_ready,
  output logic [95:0] ip0_plane_data,
  output logic [4:0]  ip0_plane_tag,

  input  logic        ip1_req_valid,
  output logic        ip1_req_ready,
  input  logic [4:0]  ip1_req_tag,
  input  logic [4:0]  ip1_req_attr,
  output logic        ip1_plane_valid,
  input  logic        ip1_plane_ready,
  output logic [95:0] ip1_plane_data,
  output logic [4:0]  ip1_plane_tag,

  input  logic        ip2_req_valid,
  output logic        ip2_req_ready,
  input  logic [4:0]  ip2_req_tag,
  input  logic [4:0]  ip2_req_attr,
  output logic        ip2_plane_valid,
  input  logic        ip2_plane_ready,
  output logic [95:0] ip2_plane_data,
  output logic [4:0]  ip2_plane_tag,

  input  logic        ip3_req_valid,
  output logic        ip3_req_ready,
  input  logic [4:0]  ip3_req_tag,
  input  logic [4:0]  ip3_req_attr,
  output logic        ip3_plane_valid,
  input  logic        ip3_plane_ready,
  output logic [95:0] ip3_plane_data,
  output logic [4:0]  ip3_plane_tag,

  output logic        ip_tri_valid,
  input  logic        ip_tri_ready,
  output logic [4:0]  ip_tri_tag,
  output logic [5:0]  ip_tri_count,
  output logic        ip_tri_degenerate,
  output logic [95:0] ip_tri_plane,

  input  logic        ip_release_valid,
  output logic        ip_release_ready,
  input  logic [4:0]  ip_release_tag,

  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Core reset
  logic core_rst_n;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // Configuration
  logic       cfg_update;
  logic       cfg_enable;
  logic [5:0] cfg_tag_limit;
  logic       applied_configured;
  logic [5:0] applied_tag_limit;

  // Staging read-out
  logic        stage_avail;
  logic [5:0]  stage_count;
  logic        stage_start;
  logic        rd_valid;
  logic [1:0]  rd_vertex;
  logic [4:0]  rd_pair;
  logic [63:0] rd_data;
  logic        rd_last;

  // Tags and descriptors
  logic        tag_avail;
  logic [4:0]  tag_next;
  logic        tag_take;
  logic        desc_valid;
  logic        desc_ready;
  logic [4:0]  desc_tag;
  logic [5:0]  desc_count;
  logic        desc_degenerate;
  logic [95:0] desc_plane;

  // Triangle constants to the lanes
  logic        tri_load;
  logic [5:0]  load_count;
  logic [2:0]  load_rot;
  logic [4:0]  load_tag;
  logic        const_valid;
  logic [31:0] const_x0;
  logic [31:0] const_y0;
  logic [31:0] const_q0;
  logic [31:0] const_q1;
  logic [31:0] const_q2;
  logic [31:0] const_ea1;
  logic [31:0] const_ea2;
  logic [31:0] const_eb1;
  logic [31:0] const_eb2;
  logic        const_degenerate;

  // Lane writes
  logic [LANES-1:0]    lane_free;
  logic [LANES-1:0]    wr_valid;
  logic [LANES-1:0]    wr_ready;
  logic [2*LANES-1:0]  wr_bank;
  logic [8*LANES-1:0]  wr_row;
  logic [96*LANES-1:0] wr_data;
  logic [LANES-1:0]    tri_done;
  logic [LANES-1:0]    lane_busy;

  // Plane reads
  logic [3:0]   chk_valid;
  logic [19:0]  chk_tag;
  logic [19:0]  chk_attr;
  logic [3:0]   chk_legal;
  logic [3:0]   bank_rd_req;
  logic [31:0]  bank_rd_row;
  logic [3:0]   bank_rd_grant;
  logic [383:0] bank_rd_data;

  // Interpolator ports, packed by port
  logic [3:0]   req_ready;
  logic [3:0]   plane_valid;
  logic [383:0] plane_data;
  logic [19:0]  plane_tag;
  logic         tri_valid;
  logic         release_ready;

  // Events and status
  logic       format_error;
  logic       record_issued;
  logic       degenerate_issued;
  logic       release_error;
  logic [3:0] request_error;
  logic [5:0] tags_in_use;
  logic       stage_busy;
  logic       constants_busy;
  logic       store_busy;
  logic       crossbar_busy;
  logic       core_busy;
  logic       stage_ready;

  vertex_stage u_vertex_stage (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .vtx_valid          (vtx_valid),
    .vtx_ready          (stage_ready),
    .vtx_data           (vtx_data),
    .vtx_last           (vtx_last),
    .vtx_first          (vtx_first),
    .cfg_update         (cfg_update),
    .cfg_enable         (cfg_enable),
    .cfg_tag_limit      (cfg_tag_limit),
    .applied_configured (applied_configured),
    .applied_tag_limit  (applied_tag_limit),
    .format_error       (format_error),
    .stage_avail        (stage_avail),
    .stage_count        (stage_count),
    .stage_start        (stage_start),
    .rd_valid           (rd_valid),
    .rd_vertex          (rd_vertex),
    .rd_pair            (rd_pair),
    .rd_data            (rd_data),
    .rd_last            (rd_last),
    .busy               (stage_busy)
  );

  triangle_constants #(
    .LANES (LANES)
  ) u_triangle_constants (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .stage_avail      (stage_avail),
    .stage_count      (stage_count),
    .stage_start      (stage_start),
    .rd_valid         (rd_valid),
    .rd_vertex        (rd_vertex),
    .rd_pair          (rd_pair),
    .rd_data          (rd_data),
    .rd_last          (rd_last),
    .tag_avail        (tag_avail),
    .tag_next         (tag_next),
    .tag_take         (tag_take),
    .lane_free        (lane_free),
    .tri_load         (tri_load),
    .load_count       (load_count),
    .load_rot         (load_rot),
    .load_tag         (load_tag),
    .const_valid      (const_valid),
    .const_x0         (const_x0),
    .const_y0         (const_y0),
    .const_q0         (const_q0),
    .const_q1         (const_q1),
    .const_q2         (const_q2),
    .const_ea1        (const_ea1),
    .const_ea2        (const_ea2),
    .const_eb1        (const_eb1),
    .const_eb2        (const_eb2),
    .const_degenerate (const_degenerate),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_tag         (desc_tag),
    .desc_count       (desc_count),
    .desc_degenerate  (desc_degenerate),
    .desc_plane       (desc_plane),
    .busy             (constants_busy)
  );

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    setup_lane #(
      .LANES (LANES),
      .LANE  (i)
    ) u_setup_lane (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .rd_valid         (rd_valid),
      .rd_vertex        (rd_vertex),
      .rd_pair          (rd_pair),
      .rd_data          (rd_data),
      .tri_load         (tri_load),
      .load_count       (load_count),
      .load_rot         (load_rot),
      .load_tag         (load_tag),
      .const_valid      (const_valid),
      .const_x0         (const_x0),
      .const_y0         (const_y0),
      .const_q0         (const_q0),
      .const_q1         (const_q1),
      .const_q2         (const_q2),
      .const_ea1        (const_ea1),
      .const_ea2        (const_ea2),
      .const_eb1        (const_eb1),
      .const_eb2        (const_eb2),
      .const_degenerate (const_degenerate),
      .lane_free        (lane_free[i]),
      .wr_valid         (wr_valid[i]),
      .wr_ready         (wr_ready[i]),
      .wr_bank          (wr_bank[2*i +: 2]),
      .wr_row           (wr_row[8*i +: 8]),
      .wr_data          (wr_data[96*i +: 96]),
      .tri_done         (tri_done[i]),
      .busy             (lane_busy[i])
    );
  end

  plane_store #(
    .LANES (LANES)
  ) u_plane_store (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .wr_valid          (wr_valid),
    .wr_ready          (wr_ready),
    .wr_bank           (wr_bank),
    .wr_row            (wr_row),
    .wr_data           (wr_data),
    .tri_done          (tri_done),
    .tag_limit         (applied_tag_limit),
    .tag_avail         (tag_avail),
    .tag_next          (tag_next),
    .tag_take          (tag_take),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_tag          (desc_tag),
    .desc_count        (desc_count),
    .desc_degenerate   (desc_degenerate),
    .desc_plane        (desc_plane),
    .ip_tri_valid      (tri_valid),
    .ip_tri_ready      (ip_tri_ready),
    .ip_tri_tag        (ip_tri_tag),
    .ip_tri_count      (ip_tri_count),
    .ip_tri_degenerate (ip_tri_degenerate),
    .ip_tri_plane      (ip_tri_plane),
    .ip_release_valid  (ip_release_valid),
    .ip_release_ready  (release_ready),
    .ip_release_tag    (ip_release_tag),
    .chk_valid         (chk_valid),
    .chk_tag           (chk_tag),
    .chk_attr          (chk_attr),
    .chk_legal         (chk_legal),
    .bank_rd_req       (bank_rd_req),
    .bank_rd_row       (bank_rd_row),
    .bank_rd_grant     (bank_rd_grant),
    .bank_rd_data      (bank_rd_data),
    .record_issued     (record_issued),
    .degenerate_issued (degenerate_issued),
    .release_error     (release_error),
    .tags_in_use       (tags_in_use),
    .busy              (store_busy)
  );

  plane_crossbar u_plane_crossbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .req_valid     ({ip3_req_valid, ip2_req_valid, ip1_req_valid, ip0_req_valid}),
    .req_ready     (req_ready),
    .req_tag       ({ip3_req_tag, ip2_req_tag, ip1_req_tag, ip0_req_tag}),
    .req_attr      ({ip3_req_attr, ip2_req_attr, ip1_req_attr, ip0_req_attr}),
    .plane_valid   (plane_valid),
    .plane_ready   ({ip3_plane_ready, ip2_plane_ready, ip1_plane_ready, ip0_plane_ready}),
    .plane_data    (plane_data),
    .plane_tag     (plane_tag),
    .chk_valid     (chk_valid),
    .chk_tag       (chk_tag),
    .chk_attr      (chk_attr),
    .chk_legal     (chk_legal),
    .bank_rd_req   (bank_rd_req),
    .bank_rd_row   (bank_rd_row),
    .bank_rd_grant (bank_rd_grant),
    .bank_rd_data  (bank_rd_data),
    .request_error (request_error),
    .busy          (crossbar_busy)
  );

  // STATUS.busy covers staging, the lanes, the record queue, work held in the crossbar and every tag out of FREE.
  // A read shows it as of the last snapshot, so a transfer accepted shortly before the read may not show yet.
  assign core_busy = stage_busy | constants_busy | (|lane_busy) | store_busy | crossbar_busy | (tags_in_use != 6'd0);

  csr_ahb #(
    .LANES (LANES)
  ) u_csr_ahb (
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
    .scan_en           (scan_en),
    .cfg_update        (cfg_update),
    .cfg_enable        (cfg_enable),
    .cfg_tag_limit     (cfg_tag_limit),
    .evt_triangle      (record_issued),
    .evt_degenerate    (degenerate_issued),
    .evt_format_error  (format_error),
    .evt_request_error (request_error),
    .evt_release_error (release_error),
    .core_busy         (core_busy),
    .core_configured   (applied_configured),
    .tags_in_use       (tags_in_use)
  );

  // Core port handshakes
  // Every valid and ready is forced low by the synchronized reset, which falls with rst_n, so that no transfer
  // completes from the assertion of rst_n until every core register has left reset.
  assign vtx_ready = stage_ready & core_rst_n;
  assign ip0_req_ready = req_ready[0] & core_rst_n;
  assign ip1_req_ready = req_ready[1] & core_rst_n;
  assign ip2_req_ready = req_ready[2] & core_rst_n;
  assign ip3_req_ready = req_ready[3] & core_rst_n;
  assign ip0_plane_valid = plane_valid[0] & core_rst_n;
  assign ip1_plane_valid = plane_valid[1] & core_rst_n;
  assign ip2_plane_valid = plane_valid[2] & core_rst_n;
  assign ip3_plane_valid = plane_valid[3] & core_rst_n;
  assign ip_tri_valid = tri_valid & core_rst_n;
  assign ip_release_ready = release_ready & core_rst_n;

  // Plane data by port
  assign ip0_plane_data = plane_data[0 +: 96];
  assign ip1_plane_data = plane_data[96 +: 96];
  assign ip2_plane_data = plane_data[192 +: 96];
  assign ip3_plane_data = plane_data[288 +: 96];
  assign ip0_plane_tag = plane_tag[0 +: 5];
  assign ip1_plane_tag = plane_tag[5 +: 5];
  assign ip2_plane_tag = plane_tag[10 +: 5];
  assign ip3_plane_tag = plane_tag[15 +: 5];

  // Scan chains are stitched after synthesis and drive scan_out from there.
  assign scan_out = 8'd0;

endmodule
