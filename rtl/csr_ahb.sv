// AHB-Lite register block on hclk with zero wait states, for a core that runs on clk.
// CONTROL reaches the core as a transfer copy under a four-phase handshake, which the hclk side starts whenever a
// CONTROL write, a fabric reset or a core reset has left a copy pending. A second handshake, also started from the
// hclk side, copies a core snapshot of the counters and status into hclk shadows over and over, so that a read never
// waits on the core domain and completes while the core is in reset.
module csr_ahb #(
  parameter int LANES = 4
) (
  input  logic        hclk,
  input  logic        hresetn,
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
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        cfg_update,
  output logic        cfg_enable,
  output logic [5:0]  cfg_tag_limit,
  input  logic        evt_triangle,
  input  logic        evt_degenerate,
  input  logic        evt_format_error,
  input  logic [3:0]  evt_request_error,
  input  logic        evt_release_error,
  input  logic        core_busy,
  input  logic        core_configured,
  input  logic [5:0]  tags_in_use
);

  // Register map, by word index
  localparam logic [9:0] ID_INDEX = 10'd0;
  localparam logic [9:0] LANES_INDEX = 10'd1;
  localparam logic [9:0] CONTROL_INDEX = 10'd2;
  localparam logic [9:0] STATUS_INDEX = 10'd3;
  localparam logic [9:0] TRIANGLES_INDEX = 10'd4;
  localparam logic [9:0] DEGENERATE_INDEX = 10'd5;
  localparam logic [9:0] FORMAT_ERRORS_INDEX = 10'd6;
  localparam logic [9:0] REQUEST_ERRORS_INDEX = 10'd7;
  localparam logic [9:0] RELEASE_ERRORS_INDEX = 10'd8;

  // The low byte is the revision: 0x01 for the first base layers, 0x02 for their metal change, 0x03 for the second base layers
  localparam logic [31:0] ID_VALUE = 32'h5053_0003;
  localparam logic [31:0] LANES_VALUE = 32'(LANES);
  localparam logic [5:0] TAG_LIMIT_DEFAULT = 6'd32;

  // Address phase
  logic       transfer;
  logic [9:0] word;

  assign transfer = ahb_sel & ahb_trans[1] & ahb_ready;
  assign word = ahb_addr[11:2];

  // Write data phase
  logic control_write;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      control_write <= 1'b0;
    end else begin
      control_write <= transfer & ahb_write & (word == CONTROL_INDEX);
    end
  end

  // CONTROL
  logic       control_enable;
  logic [5:0] control_tag_limit;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      control_enable <= 1'b1;
      control_tag_limit <= TAG_LIMIT_DEFAULT;
    end else if (control_write) begin
      control_enable <= ahb_wdata[0];
      control_tag_limit <= ahb_wdata[13:8];
    end
  end

  // Restart after a fabric reset
  // A fabric reset can cut off a request that the core has already seen. Eight hclk cycles pass before the next
  // request, so that the core's answer to the old one has died out before the transfer copy may change.
  logic [2:0] settle_count;
  logic       settled;

  assign settled = &settle_count;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle_count <= 3'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  // Configuration request
  logic       config_pending;
  logic       config_req;
  logic       config_ack;
  logic       config_wanted;
  logic       config_start;
  logic       copy_enable;
  logic [5:0] copy_tag_limit;
  logic [5:0] effective_tag_limit;

  assign config_start = settled & ~config_req & ~config_ack & (config_pending | config_wanted);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_pending <= 1'b1;
    end else if (control_write) begin
      config_pending <= 1'b1;
    end else if (config_start) begin
      config_pending <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_req <= 1'b0;
    end else if (config_start) begin
      config_req <= 1'b1;
    end else if (config_ack) begin
      config_req <= 1'b0;
    end
  end

  // Transfer copy
  assign effective_tag_limit = (control_tag_limit == 6'd0 || control_tag_limit > 6'd32) ? 6'd32 : control_tag_limit;

  always_ff @(posedge hclk) begin
    if (config_start) begin
      copy_enable <= control_enable;
      copy_tag_limit <= effective_tag_limit;
    end
  end

  // Shadow request
  logic shadow_req;
  logic shadow_ack;
  logic shadow_load;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      shadow_req <= 1'b0;
    end else if (settled & ~shadow_req & ~shadow_ack) begin
      shadow_req <= 1'b1;
    end else if (shadow_ack) begin
      shadow_req <= 1'b0;
    end
  end

  assign shadow_load = shadow_req & shadow_ack;

  // Shadows
  logic        shadow_clk;
  logic        shadow_ready;
  logic        shadow_busy;
  logic [5:0]  shadow_tags_in_use;
  logic [31:0] shadow_triangles;
  logic [31:0] shadow_degenerate;
  logic [31:0] shadow_format_errors;
  logic [31:0] shadow_request_errors;
  logic [31:0] shadow_release_errors;
  logic        snapshot_ready;
  logic        snapshot_busy;
  logic [5:0]  snapshot_tags_in_use;
  logic [31:0] snapshot_triangles;
  logic [31:0] snapshot_degenerate;
  logic [31:0] snapshot_format_errors;
  logic [31:0] snapshot_request_errors;
  logic [31:0] snapshot_release_errors;

  clock_gate u_shadow_gate (
    .clk     (hclk),
    .enable  (shadow_load | ~hresetn),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!hresetn) begin
      shadow_ready <= 1'b0;
      shadow_busy <= 1'b0;
      shadow_tags_in_use <= 6'd0;
      shadow_triangles <= 32'd0;
      shadow_degenerate <= 32'd0;
      shadow_format_errors <= 32'd0;
      shadow_request_errors <= 32'd0;
      shadow_release_errors <= 32'd0;
    end else begin
      shadow_ready <= snapshot_ready;
      shadow_busy <= snapshot_busy;
      shadow_tags_in_use <= snapshot_tags_in_use;
      shadow_triangles <= snapshot_triangles;
      shadow_degenerate <= snapshot_degenerate;
      shadow_format_errors <= snapshot_format_errors;
      shadow_request_errors <= snapshot_request_errors;
      shadow_release_errors <= snapshot_release_errors;
    end
  end

  // Read data
  // A read right behind a CONTROL write takes the written fields from the bus, because the register loads only at
  // the end of that data phase.
  logic [31:0] control_value;
  logic [31:0] read_value;

  assign control_value = control_write ? {18'd0, ahb_wdata[13:8], 7'd0, ahb_wdata[0]} : {18'd0, control_tag_limit, 7'd0, control_enable};

  always_comb begin
    case (word)
      ID_INDEX: read_value = ID_VALUE;
      LANES_INDEX: read_value = LANES_VALUE;
      CONTROL_INDEX: read_value = control_value;
      STATUS_INDEX: read_value = {18'd0, shadow_tags_in_use, 6'd0, shadow_busy, shadow_ready};
      TRIANGLES_INDEX: read_value = shadow_triangles;
      DEGENERATE_INDEX: read_value = shadow_degenerate;
      FORMAT_ERRORS_INDEX: read_value = shadow_format_errors;
      REQUEST_ERRORS_INDEX: read_value = shadow_request_errors;
      RELEASE_ERRORS_INDEX: read_value = shadow_release_errors;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_rdata <= 32'd0;
    end else if (transfer & ~ahb_write) begin
      ahb_rdata <= read_value;
    end
  end

  assign ahb_readyout = 1'b1;
  assign ahb_resp = 1'b0;

  // The core-side handshake flops take no core reset, so that a core reset never cuts off a transfer in flight.
  // They follow the hclk side's requests, which a fabric reset clears.
  logic config_req_core;
  logic config_ack_core;
  logic config_wanted_core;
  logic shadow_req_core;
  logic shadow_ack_core;

  sync_bit u_config_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (config_req),
    .q     (config_req_core)
  );

  sync_bit u_config_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (config_ack_core),
    .q     (config_ack)
  );

  sync_bit u_config_wanted_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (config_wanted_core),
    .q     (config_wanted)
  );

  sync_bit u_shadow_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (shadow_req),
    .q     (shadow_req_core)
  );

  sync_bit u_shadow_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (shadow_ack_core),
    .q     (shadow_ack)
  );

  // Configuration capture
  logic config_capture;

  always_ff @(posedge clk) begin
    config_ack_core <= config_req_core;
  end

  assign config_capture = config_req_core & ~config_ack_core;

  // Held configuration
  // config_wanted_core tells the hclk side that the core has been reset since its last copy. A copy that arrives
  // during the reset is dropped, and the flag stays set, so that it is sent again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_update <= 1'b0;
      cfg_enable <= 1'b1;
      cfg_tag_limit <= TAG_LIMIT_DEFAULT;
      config_wanted_core <= 1'b1;
    end else begin
      cfg_update <= config_capture;
      if (config_capture) begin
        cfg_enable <= copy_enable;
        cfg_tag_limit <= copy_tag_limit;
        config_wanted_core <= 1'b0;
      end
    end
  end

  // Event registers
  logic       triangle_event;
  logic       degenerate_event;
  logic       format_error_event;
  logic [3:0] request_error_events;
  logic       release_error_event;
  logic [2:0] request_errors_added;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      triangle_event <= 1'b0;
      degenerate_event <= 1'b0;
      format_error_event <= 1'b0;
      request_error_events <= 4'd0;
      release_error_event <= 1'b0;
    end else begin
      triangle_event <= evt_triangle;
      degenerate_event <= evt_degenerate;
      format_error_event <= evt_format_error;
      request_error_events <= evt_request_error;
      release_error_event <= evt_release_error;
    end
  end

  assign request_errors_added = 3'(request_error_events[0]) + 3'(request_error_events[1]) + 3'(request_error_events[2]) + 3'(request_error_events[3]);

  // Counters
  // The gate stays open during reset, because the counters clear synchronously.
  logic        counter_clk;
  logic        counter_enable;
  logic [31:0] triangle_count;
  logic [31:0] degenerate_count;
  logic [31:0] format_error_count;
  logic [31:0] request_error_count;
  logic [31:0] release_error_count;

  assign counter_enable = ~rst_n | triangle_event | degenerate_event | format_error_event | (|request_error_events) | release_error_event;

  clock_gate u_counter_gate (
    .clk     (clk),
    .enable  (counter_enable),
    .scan_en (scan_en),
    .gclk    (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      triangle_count <= 32'd0;
      degenerate_count <= 32'd0;
      format_error_count <= 32'd0;
      request_error_count <= 32'd0;
      release_error_count <= 32'd0;
    end else begin
      triangle_count <= triangle_count + 32'(triangle_event);
      degenerate_count <= degenerate_count + 32'(degenerate_event);
      format_error_count <= format_error_count + 32'(format_error_event);
      request_error_count <= request_error_count + 32'(request_errors_added);
      release_error_count <= release_error_count + 32'(release_error_event);
    end
  end

  // Snapshot for the shadows
  logic snapshot_clk;
  logic snapshot_load;

  always_ff @(posedge clk) begin
    shadow_ack_core <= shadow_req_core;
  end

  assign snapshot_load = shadow_req_core & ~shadow_ack_core;

  clock_gate u_snapshot_gate (
    .clk     (clk),
    .enable  (snapshot_load),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_ready <= core_configured;
    snapshot_busy <= core_busy;
    snapshot_tags_in_use <= tags_in_use;
    snapshot_triangles <= triangle_count;
    snapshot_degenerate <= degenerate_count;
    snapshot_format_errors <= format_error_count;
    snapshot_request_errors <= request_error_count;
    snapshot_release_errors <= release_error_count;
  end

endmodule
