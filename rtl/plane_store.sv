// Plane store: four banks of plane RAM, the tag table and the triangle records.
// Lanes write {C, B, A} planes through a round-robin arbiter per bank, and a lane
// write always goes ahead of a port read on the same bank. A tag goes from FREE
// to COMPUTING, ANNOUNCED and DRAINING, and is FREE again once no legal request
// for it is left unread. Records leave in arrival order, each once every lane
// has reported its planes of that triangle written.

module plane_store #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [LANES-1:0]     wr_valid,
  output logic [LANES-1:0]     wr_ready,
  input  logic [2*LANES-1:0]   wr_bank,
  input  logic [8*LANES-1:0]   wr_row,
  input  logic [96*LANES-1:0]  wr_data,
  input  logic [LANES-1:0]     tri_done,
  input  logic [5:0]           tag_limit,
  output logic                 tag_avail,
  output logic [4:0]           tag_next,
  input  logic                 tag_take,
  input  logic                 desc_valid,
  output logic                 desc_ready,
  input  logic [4:0]           desc_tag,
  input  logic [5:0]           desc_count,
  input  logic                 desc_degenerate,
  input  logic [95:0]          desc_plane,
  output logic                 ip_tri_valid,
  input  logic                 ip_tri_ready,
  output logic [4:0]           ip_tri_tag,
  output logic [5:0]           ip_tri_count,
  output logic                 ip_tri_degenerate,
  output logic [95:0]          ip_tri_plane,
  input  logic                 ip_release_valid,
  output logic                 ip_release_ready,
  input  logic [4:0]           ip_release_tag,
  input  logic [3:0]           chk_valid,
  input  logic [19:0]          chk_tag,
  input  logic [19:0]          chk_attr,
  output logic [3:0]           chk_legal,
  input  logic [3:0]           bank_rd_req,
  input  logic [31:0]          bank_rd_row,
  output logic [3:0]           bank_rd_grant,
  output logic [383:0]         bank_rd_data,
  output logic                 record_issued,
  output logic                 degenerate_issued,
  output logic                 release_error,
  output logic [5:0]           tags_in_use,
  output logic                 busy
);

  localparam int LANE_BITS = LANES > 4 ? 3 : 2;
  localparam int RECORDS = 2;

  typedef enum logic [1:0] {
    TAG_FREE,
    TAG_COMPUTING,
    TAG_ANNOUNCED,
    TAG_DRAINING
  } tag_state_t;

  // Lane write arbitration
  logic [LANES-1:0]     lane_request [4];
  logic [LANES-1:0]     lane_grant [4];
  logic [LANE_BITS-1:0] lane_winner [4];
  logic [LANE_BITS-1:0] lane_last [4];
  logic [3:0]           bank_lane_write;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int l = 0; l < LANES; l++) begin
        lane_request[b][l] = wr_valid[l] && wr_bank[2*l +: 2] == 2'(b);
      end
    end
  end

  // round robin from the lane after the last winner
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic found;
      int   index;
      found = 1'b0;
      lane_grant[b] = '0;
      lane_winner[b] = '0;
      for (int k = 1; k <= LANES; k++) begin
        index = int'(lane_last[b]) + k;
        if (index >= LANES) begin
          index = index - LANES;
        end
        if (!found && lane_request[b][index]) begin
          found = 1'b1;
          lane_grant[b][index] = 1'b1;
          lane_winner[b] = LANE_BITS'(index);
        end
      end
      bank_lane_write[b] = found;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      wr_ready[l] = lane_grant[wr_bank[2*l +: 2]][l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        lane_last[b] <= LANE_BITS'(LANES - 1);
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (bank_lane_write[b]) begin
          lane_last[b] <= lane_winner[b];
        end
      end
    end
  end

  // Port reads wait for lane writes
  assign bank_rd_grant = bank_rd_req & ~bank_lane_write;

  // Banks
  // Every RAM input is registered in the bank, so a bank access happens the
  // cycle after its grant and read data sits on the RAM outputs one cycle later.
  logic [3:0]  bank_read;
  logic [3:0]  bank_write;
  logic [7:0]  bank_addr [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= 4'b0000;
      bank_write <= 4'b0000;
    end else begin
      bank_read <= bank_rd_grant;
      bank_write <= bank_lane_write;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        write_clk;
    logic [95:0] write_data;
    logic [7:0]  lane_row;
    logic [95:0] lane_data;

    always_comb begin
      lane_row = '0;
      lane_data = '0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_grant[b][l]) begin
          lane_row = lane_row | wr_row[8*l +: 8];
          lane_data = lane_data | wr_data[96*l +: 96];
        end
      end
    end

    always_ff @(posedge clk) begin
      bank_addr[b] <= bank_lane_write[b] ? lane_row : bank_rd_row[8*b +: 8];
    end

    clock_gate u_gate_write (
      .clk     (clk),
      .enable  (bank_lane_write[b]),
      .scan_en (scan_en),
      .gclk    (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_data <= lane_data;
    end

    sram_256x64 u_ram_ab (
      .clk   (clk),
      .rst_n (rst_n),
      .rd_en (bank_read[b]),
      .wr_en (bank_write[b]),
      .addr  (bank_addr[b]),
      .wdata (write_data[63:0]),
      .rdata (bank_rd_data[96*b +: 64])
    );

    sram_256x32 u_ram_c (
      .clk   (clk),
      .rst_n (rst_n),
      .rd_en (bank_read[b]),
      .wr_en (bank_write[b]),
      .addr  (bank_addr[b]),
      .wdata (write_data[95:64]),
      .rdata (bank_rd_data[96*b+64 +: 32])
    );

    // Each row written once per tag
    // Only the assertion reads this map, so synthesis removes it.
    logic [255:0] row_written;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_written <= '0;
      end else begin
        if (tag_take) begin
          row_written[8*tag_next +: 8] <= 8'h00;
        end
        if (bank_lane_write[b]) begin
          row_written[lane_row] <= 1'b1;
        end
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(bank_lane_write[b] && row_written[lane_row]));
  end

  // Tag table
  tag_state_t  tag_state [32];
  logic [5:0]  tag_count [32];
  logic [3:0]  outstanding [32];
  logic        release_valid;
  logic [4:0]  release_tag;
  logic        release_legal;
  logic [31:0] take_hit;
  logic [31:0] announce_hit;
  logic [31:0] release_hit;
  logic [31:0] drain_done;
  logic [31:0] not_free;
  logic        record_handshake;

  assign record_handshake = ip_tri_valid && ip_tri_ready;

  // Release port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ip_release_ready <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      ip_release_ready <= 1'b1;
      release_valid <= ip_release_valid && ip_release_ready;
    end
  end

  always_ff @(posedge clk) begin
    release_tag <= ip_release_tag;
  end

  // A release is judged one cycle after its handshake. A record handshake in
  // that same port cycle left the tag ANNOUNCED only at its end, so the release
  // is refused. The record's tag is still on ip_tri_tag while record_issued is
  // high, because the record register reloads only when empty.
  assign release_legal = tag_state[release_tag] == TAG_ANNOUNCED && !(record_issued && ip_tri_tag == release_tag);

  always_comb begin
    for (int t = 0; t < 32; t++) begin
      take_hit[t] = tag_take && tag_next == 5'(t);
      announce_hit[t] = record_handshake && ip_tri_tag == 5'(t);
      release_hit[t] = release_valid && release_legal && release_tag == 5'(t);
      drain_done[t] = tag_state[t] == TAG_DRAINING && outstanding[t] == 4'd0;
      not_free[t] = tag_state[t] != TAG_FREE;
    end
  end

  // Tag table clock gates
  // Every state change comes from a take, a record handshake, a release or a
  // finished drain, so the states are clocked only then and in reset. The
  // counts load only on a record handshake.
  logic state_enable;
  logic state_clk;
  logic count_clk;

  assign state_enable = !rst_n || tag_take || record_handshake || release_valid || |drain_done;

  clock_gate u_gate_state (
    .clk     (clk),
    .enable  (state_enable),
    .scan_en (scan_en),
    .gclk    (state_clk)
  );

  clock_gate u_gate_count (
    .clk     (clk),
    .enable  (record_handshake),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      for (int t = 0; t < 32; t++) begin
        tag_state[t] <= TAG_FREE;
      end
    end else begin
      for (int t = 0; t < 32; t++) begin
        case (tag_state[t])
          TAG_FREE: begin
            if (take_hit[t]) begin
              tag_state[t] <= TAG_COMPUTING;
            end
          end
          TAG_COMPUTING: begin
            if (announce_hit[t]) begin
              tag_state[t] <= TAG_ANNOUNCED;
            end
          end
          TAG_ANNOUNCED: begin
            if (release_hit[t]) begin
              tag_state[t] <= TAG_DRAINING;
            end
          end
          default: begin
            if (drain_done[t]) begin
              tag_state[t] <= TAG_FREE;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge count_clk) begin
    for (int t = 0; t < 32; t++) begin
      if (announce_hit[t]) begin
        tag_count[t] <= ip_tri_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_error <= 1'b0;
    end else begin
      release_error <= release_valid && !release_legal;
    end
  end

  // Allocation
  // The free list is read from this cycle's states, so a tag freed now shows
  // up one cycle later. After a take the outputs are one cycle stale, so the
  // next cycle is blocked.
  logic [5:0] limit;
  logic [5:0] in_use;
  logic [4:0] lowest_free;

  assign limit = (tag_limit == 6'd0 || tag_limit > 6'd32) ? 6'd32 : tag_limit;

  always_comb begin
    in_use = '0;
    lowest_free = '0;
    for (int t = 31; t >= 0; t--) begin
      in_use = in_use + 6'(not_free[t]);
      if (!not_free[t]) begin
        lowest_free = 5'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_in_use <= 6'd0;
      tag_avail <= 1'b0;
      tag_next <= 5'd0;
    end else begin
      tags_in_use <= in_use;
      tag_avail <= !tag_take && in_use < limit;
      tag_next <= lowest_free;
    end
  end

  // Legality checks
  // A request is judged the cycle after its handshake, when a release accepted
  // in the same port cycle is still in the release register, so that release
  // already counts here.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [4:0] tag;
      logic [4:0] attr;
      tag = chk_tag[5*p +: 5];
      attr = chk_attr[5*p +: 5];
      chk_legal[p] = chk_valid[p] && tag_state[tag] == TAG_ANNOUNCED && {1'b0, attr} < tag_count[tag] && !(release_valid && release_legal && release_tag == tag);
    end
  end

  // Outstanding reads
  // Legal checks and bank reads are both counted one cycle late. The count never
  // runs below the true figure, and no legal check reaches a DRAINING tag, so
  // the tag is freed no earlier than its last read.
  logic [3:0] increment_valid;
  logic [4:0] increment_tag [4];
  logic [3:0] decrement_valid;
  logic [4:0] decrement_tag [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_valid <= 4'b0000;
      decrement_valid <= 4'b0000;
    end else begin
      increment_valid <= chk_legal;
      decrement_valid <= bank_rd_grant;
    end
  end

  // The tags are read only under their valid bits, so they load only with a
  // check or a grant, and the counts move only with a counted check or read.
  logic increment_clk;
  logic decrement_clk;
  logic outstanding_enable;
  logic outstanding_clk;

  assign outstanding_enable = !rst_n || |increment_valid || |decrement_valid;

  clock_gate u_gate_outstanding (
    .clk     (clk),
    .enable  (outstanding_enable),
    .scan_en (scan_en),
    .gclk    (outstanding_clk)
  );

  clock_gate u_gate_increment (
    .clk     (clk),
    .enable  (|chk_valid),
    .scan_en (scan_en),
    .gclk    (increment_clk)
  );

  clock_gate u_gate_decrement (
    .clk     (clk),
    .enable  (|bank_rd_grant),
    .scan_en (scan_en),
    .gclk    (decrement_clk)
  );

  always_ff @(posedge increment_clk) begin
    for (int i = 0; i < 4; i++) begin
      increment_tag[i] <= chk_tag[5*i +: 5];
    end
  end

  always_ff @(posedge decrement_clk) begin
    for (int i = 0; i < 4; i++) begin
      decrement_tag[i] <= bank_rd_row[8*i+3 +: 5];
    end
  end

  always_ff @(posedge outstanding_clk) begin
    if (!rst_n) begin
      for (int t = 0; t < 32; t++) begin
        outstanding[t] <= 4'd0;
      end
    end else begin
      for (int t = 0; t < 32; t++) begin
        logic [2:0] increments;
        logic [2:0] decrements;
        increments = '0;
        decrements = '0;
        for (int i = 0; i < 4; i++) begin
          increments = increments + 3'(increment_valid[i] && increment_tag[i] == 5'(t));
          decrements = decrements + 3'(decrement_valid[i] && decrement_tag[i] == 5'(t));
        end
        outstanding[t] <= outstanding[t] + 4'(increments) - 4'(decrements);
      end
    end
  end

  // Record queue
  logic [4:0]          record_tag [RECORDS];
  logic [5:0]          record_count [RECORDS];
  logic                record_degenerate [RECORDS];
  logic [95:0]         record_plane [RECORDS];
  logic [1:0]          record_fill;
  logic                record_write;
  logic                record_read;
  logic [2:0]          done_count [LANES];
  logic                all_done;
  logic                record_push;
  logic                record_issue;
  logic                output_clk;

  assign desc_ready = record_fill != 2'(RECORDS);
  assign record_push = desc_valid && desc_ready;

  always_comb begin
    all_done = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      if (done_count[l] == 3'd0) begin
        all_done = 1'b0;
      end
    end
  end

  assign record_issue = record_fill != 2'd0 && all_done && !ip_tri_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_fill <= 2'd0;
      record_write <= 1'b0;
      record_read <= 1'b0;
      for (int l = 0; l < LANES; l++) begin
        done_count[l] <= 3'd0;
      end
    end else begin
      record_fill <= record_fill + 2'(record_push) - 2'(record_issue);
      if (record_push) begin
        record_write <= !record_write;
      end
      if (record_issue) begin
        record_read <= !record_read;
      end
      for (int l = 0; l < LANES; l++) begin
        done_count[l] <= done_count[l] + 3'(tri_done[l]) - 3'(record_issue);
      end
    end
  end

  for (genvar e = 0; e < RECORDS; e++) begin : g_record
    logic entry_clk;

    clock_gate u_gate_entry (
      .clk     (clk),
      .enable  (record_push && record_write == 1'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [4:0]  tag;
    logic [5:0]  count;
    logic        degenerate;
    logic [95:0] plane;

    always_ff @(posedge entry_clk) begin
      tag <= desc_tag;
      count <= desc_count;
      degenerate <= desc_degenerate;
      plane <= desc_plane;
    end

    assign record_tag[e] = tag;
    assign record_count[e] = count;
    assign record_degenerate[e] = degenerate;
    assign record_plane[e] = plane;
  end

  // Record register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ip_tri_valid <= 1'b0;
      record_issued <= 1'b0;
      degenerate_issued <= 1'b0;
    end else begin
      if (record_issue) begin
        ip_tri_valid <= 1'b1;
      end else if (ip_tri_ready) begin
        ip_tri_valid <= 1'b0;
      end
      record_issued <= record_handshake;
      degenerate_issued <= record_handshake && ip_tri_degenerate;
    end
  end

  clock_gate u_gate_output (
    .clk     (clk),
    .enable  (record_issue),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  // count and plane of a degenerate triangle go out as zero
  always_ff @(posedge output_clk) begin
    ip_tri_tag <= record_tag[record_read];
    ip_tri_degenerate <= record_degenerate[record_read];
    ip_tri_count <= record_degenerate[record_read] ? 6'd0 : record_count[record_read];
    ip_tri_plane <= record_degenerate[record_read] ? 96'd0 : record_plane[record_read];
  end

  logic lanes_reported;

  always_comb begin
    lanes_reported = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (done_count[l] != 3'd0) begin
        lanes_reported = 1'b1;
      end
    end
  end

  assign busy = record_fill != 2'd0 || ip_tri_valid || lanes_reported || (|bank_write);

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !(tag_take && !tag_avail));

  for (genvar l = 0; l < LANES; l++) begin : g_done_check
    assert property (@(posedge clk) disable iff (!rst_n) !(tri_done[l] && done_count[l] == 3'd7 && !record_issue));
  end

endmodule
