// One FMA lane of the plane setup unit. The lane takes scalar k of a triangle
// when (k + rot) mod LANES equals LANE, loads that scalar's three vertex words
// from the staging read-out into a free half of its operand file, and runs the
// eleven setup operations over its scalars in waves: one operation for every
// scalar in turn, each wave at least six cycles long, so that a dependent
// operation always finds its producer's result written back. Finished planes
// wait in a write queue for their bank, and tri_done reports every triangle in
// order once its last plane is written.
module setup_lane #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic rd_valid,
  input  logic [1:0] rd_vertex,
  input  logic [4:0] rd_pair,
  input  logic [63:0] rd_data,

  input  logic tri_load,
  input  logic [5:0] load_count,
  input  logic [2:0] load_rot,
  input  logic [4:0] load_tag,

  input  logic const_valid,
  input  logic [31:0] const_x0,
  input  logic [31:0] const_y0,
  input  logic [31:0] const_q0,
  input  logic [31:0] const_q1,
  input  logic [31:0] const_q2,
  input  logic [31:0] const_ea1,
  input  logic [31:0] const_ea2,
  input  logic [31:0] const_eb1,
  input  logic [31:0] const_eb2,
  input  logic const_degenerate,

  output logic lane_free,

  output logic wr_valid,
  input  logic wr_ready,
  output logic [1:0] wr_bank,
  output logic [7:0] wr_row,
  output logic [95:0] wr_data,

  output logic tri_done,
  output logic busy
);

  localparam int S = (32 + LANES - 1) / LANES;
  localparam int SLOT_BITS = S > 8 ? 4 : 3;
  localparam int FMA_STAGES = 4;
  localparam int STAGES = FMA_STAGES + 1;
  localparam int MIN_WAVE = 6;
  localparam int QUEUE_DEPTH = 8;

  localparam logic [31:0] ONE = 32'h3f80_0000;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  typedef struct packed {
    logic [31:0] x0;
    logic [31:0] y0;
    logic [31:0] q0;
    logic [31:0] q1;
    logic [31:0] q2;
    logic [31:0] ea1;
    logic [31:0] ea2;
    logic [31:0] eb1;
    logic [31:0] eb2;
    logic degenerate;
  } constants_t;

  typedef struct packed {
    logic marker;
    logic last;
    logic [SLOT_BITS-1:0] slot;
    logic [31:0] c;
  } entry_t;

  // Destination words
  // Word 0 holds u0, p0 and t3, word 1 u1, p1, d1, t2 and B, word 2 u2, p2
  // and d2, word 3 t and A.
  function automatic logic [1:0] destination(input logic [3:0] number);
    case (number)
      4'd1: destination = 2'd0;
      4'd3: destination = 2'd2;
      4'd5: destination = 2'd2;
      4'd6: destination = 2'd3;
      4'd7: destination = 2'd3;
      4'd10: destination = 2'd0;
      default: destination = 2'd1;
    endcase
  endfunction

  // Entry registers
  // The read-out bus and the constants cross the block from the middle band,
  // so they go straight into flops here with no gate in front. The two
  // constant copies further down are the entry registers of the constants.
  logic tri_load_q;
  logic [5:0] load_count_q;
  logic [2:0] load_rot_q;
  logic [4:0] load_tag_q;
  logic rd_valid_q;
  logic const_valid_q;
  logic [1:0] rd_vertex_q;
  logic [4:0] rd_pair_q;
  logic [63:0] rd_data_q;

  logic beat_clock;
  logic expect_beats;
  logic load_clock;

  always_ff @(posedge clk) begin
    tri_load_q <= tri_load;
    rd_valid_q <= rd_valid;
    const_valid_q <= const_valid;
  end

  // The triangle's count, rotation and tag are read only with tri_load_q
  clock_gate u_load_gate (
    .clk(clk),
    .enable(tri_load),
    .scan_en(scan_en),
    .gclk(load_clock)
  );

  always_ff @(posedge load_clock) begin
    load_count_q <= load_count;
    load_rot_q <= load_rot;
    load_tag_q <= load_tag;
  end

  clock_gate u_beat_gate (
    .clk(clk),
    .enable(expect_beats),
    .scan_en(scan_en),
    .gclk(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    rd_vertex_q <= rd_vertex;
    rd_pair_q <= rd_pair;
    rd_data_q <= rd_data;
  end

  // Lane clock
  logic lane_clock;

  clock_gate u_lane_gate (
    .clk(clk),
    .enable(busy || !rst_n),
    .scan_en(scan_en),
    .gclk(lane_clock)
  );

  // Half state
  // Half h of the operand file and constant copy h always serve the same
  // triangle. Triangles take the halves in turn.
  logic [1:0] half_used;
  logic [1:0] half_loaded;
  logic [1:0] half_constants;
  logic [3:0] half_count [2];
  logic [2:0] half_offset [2];
  logic [4:0] half_tag [2];
  logic fill_half;
  logic [4:0] last_pair;
  logic [2:0] new_offset;
  logic [3:0] new_count;
  logic [1:0] half_ready;
  logic [1:0] half_work;
  constants_t half_constant_copy [2];

  logic loading;
  logic beat;
  logic last_beat;
  logic finish;
  logic run_half;

  assign new_offset = (load_rot_q <= 3'(LANE)) ? 3'(LANE) - load_rot_q : 3'(LANE + LANES) - load_rot_q;
  assign new_count = 4'((7'(load_count_q) + 7'(LANES - 1) - 7'(new_offset)) / 7'(LANES));

  always_ff @(posedge lane_clock) begin
    if (!rst_n) begin
      half_used <= '0;
      half_loaded <= '0;
      half_constants <= '0;
      fill_half <= 1'b1;
    end else begin
      if (finish) begin
        half_used[run_half] <= 1'b0;
        half_loaded[run_half] <= 1'b0;
        half_constants[run_half] <= 1'b0;
      end
      if (tri_load_q) begin
        half_used[!fill_half] <= 1'b1;
        fill_half <= !fill_half;
      end
      if (beat && last_beat) begin
        half_loaded[fill_half] <= 1'b1;
      end
      if (const_valid_q) begin
        half_constants[fill_half] <= 1'b1;
      end
    end
  end

  always_ff @(posedge lane_clock) begin
    if (tri_load_q) begin
      half_count[!fill_half] <= new_count;
      half_offset[!fill_half] <= new_offset;
      half_tag[!fill_half] <= load_tag_q;
      last_pair <= 5'((load_count_q + 6'd2) >> 1);
    end
  end

  // Constant copies
  // A copy samples the broadcast in every cycle from its triangle's tri_load
  // until const_valid, and then holds. A half counts as loaded and filled in
  // the cycle that registers the last beat or const_valid, which saves the
  // sequencer a cycle.
  for (genvar h = 0; h < 2; h++) begin : g_copy
    logic filling;
    logic copy_clock;
    constants_t value;

    assign filling = half_used[h] && fill_half == 1'(h);

    clock_gate u_gate (
      .clk(clk),
      .enable((tri_load_q && fill_half != 1'(h)) || (filling && !half_constants[h] && !const_valid_q)),
      .scan_en(scan_en),
      .gclk(copy_clock)
    );

    always_ff @(posedge copy_clock) begin
      value <= {const_x0, const_y0, const_q0, const_q1, const_q2, const_ea1, const_ea2, const_eb1, const_eb2, const_degenerate};
    end

    assign half_constant_copy[h] = value;
    assign half_ready[h] = half_used[h] && (half_loaded[h] || (filling && beat && last_beat)) && (half_constants[h] || (filling && const_valid_q));
    assign half_work[h] = half_count[h] != 4'd0 && !value.degenerate;
  end

  assign loading = half_used[fill_half] && !half_loaded[fill_half];
  assign expect_beats = tri_load_q || loading;
  assign lane_free = !half_used[!fill_half] && !tri_load_q;

  // Load mapping
  // Word w of a vertex is scalar w - 3, and slot j holds scalar
  // j * LANES + offset, so a beat carries at most one word of this lane.
  logic [6:0] beat_base;
  logic [S-1:0] hit_low;
  logic [S-1:0] hit_high;
  logic load_write;
  logic load_high;
  logic [SLOT_BITS-1:0] load_slot;
  logic [31:0] load_data;

  assign beat = rd_valid_q && loading;
  assign last_beat = rd_vertex_q == 2'd2 && rd_pair_q == last_pair;
  assign beat_base = {1'b0, rd_pair_q, 1'b0} - 7'(half_offset[fill_half]) - 7'd3;

  always_comb begin
    for (int j = 0; j < S; j++) begin
      hit_low[j] = 4'(j) < half_count[fill_half] && beat_base == 7'(j * LANES);
      hit_high[j] = 4'(j) < half_count[fill_half] && beat_base + 7'd1 == 7'(j * LANES);
    end
  end

  always_comb begin
    load_slot = '0;
    load_high = 1'b0;
    for (int j = 0; j < S; j++) begin
      if (hit_low[j] || hit_high[j]) begin
        load_slot = SLOT_BITS'(j);
        load_high = hit_high[j];
      end
    end
  end

  assign load_write = beat && (hit_low != '0 || hit_high != '0);
  assign load_data = load_high ? rd_data_q[63:32] : rd_data_q[31:0];

  // Sequencer
  // Step 0 is a marker that carries tri_done of a triangle with no planes
  // through the queue behind the planes of earlier triangles.
  logic running;
  logic [3:0] step;
  logic [SLOT_BITS-1:0] slot;
  logic [3:0] run_count;
  logic [3:0] wave_last;
  logic [3:0] credits;
  logic queue_step;
  logic drain_wait;
  logic stall;
  logic issue;
  logic next_half;
  logic [4:0] write_tag;
  logic [2:0] write_offset;

  assign run_count = half_count[run_half];
  assign wave_last = (run_count > 4'(MIN_WAVE) ? run_count : 4'(MIN_WAVE)) - 4'd1;
  assign queue_step = step == 4'd0 || step == 4'd11;
  assign drain_wait = step == 4'd7 && slot == '0 && credits != 4'(QUEUE_DEPTH);
  assign stall = (queue_step && credits == 4'd0) || drain_wait;
  assign issue = running && !stall && (step == 4'd0 || 4'(slot) < run_count);
  assign finish = issue && (step == 4'd0 || (step == 4'd11 && 4'(slot) == run_count - 4'd1));
  assign next_half = finish ? !run_half : run_half;

  always_ff @(posedge lane_clock) begin
    if (!rst_n) begin
      running <= 1'b0;
      run_half <= 1'b0;
      step <= 4'd0;
      slot <= '0;
    end else if (!running || finish) begin
      running <= half_ready[next_half];
      run_half <= next_half;
      step <= (half_ready[next_half] && half_work[next_half]) ? 4'd1 : 4'd0;
      slot <= '0;
    end else if (!stall) begin
      if (4'(slot) == wave_last) begin
        step <= step + 4'd1;
        slot <= '0;
      end else begin
        slot <= slot + 1'b1;
      end
    end
  end

  always_ff @(posedge lane_clock) begin
    if (issue && step == 4'd7 && slot == '0) begin
      write_tag <= half_tag[run_half];
      write_offset <= half_offset[run_half];
    end
  end

  // Operand selection
  logic [1:0] word_a;
  logic [1:0] word_c;
  logic negate_a;
  logic negate_c;
  logic use_c;
  logic [31:0] read_a;
  logic [31:0] read_c;
  logic [31:0] operand_b;
  logic [31:0] operand_a_q;
  logic [31:0] operand_b_q;
  logic [31:0] operand_c_q;
  constants_t run_constants;

  assign run_constants = half_constant_copy[run_half];

  always_comb begin
    word_a = 2'd1;
    word_c = 2'd0;
    negate_a = 1'b0;
    negate_c = 1'b0;
    use_c = 1'b0;
    operand_b = ONE;
    case (step)
      4'd1: begin
        word_a = 2'd0;
        operand_b = run_constants.q0;
      end
      4'd2: begin
        operand_b = run_constants.q1;
      end
      4'd3: begin
        word_a = 2'd2;
        operand_b = run_constants.q2;
      end
      4'd4: begin
        use_c = 1'b1;
        negate_c = 1'b1;
      end
      4'd5: begin
        word_a = 2'd2;
        use_c = 1'b1;
        negate_c = 1'b1;
      end
      4'd6: begin
        operand_b = run_constants.ea1;
      end
      4'd7: begin
        word_a = 2'd2;
        word_c = 2'd3;
        use_c = 1'b1;
        operand_b = run_constants.ea2;
      end
      4'd8: begin
        operand_b = run_constants.eb1;
      end
      4'd9: begin
        word_a = 2'd2;
        word_c = 2'd1;
        use_c = 1'b1;
        operand_b = run_constants.eb2;
      end
      4'd10: begin
        word_a = 2'd3;
        negate_a = 1'b1;
        use_c = 1'b1;
        operand_b = run_constants.x0;
      end
      4'd11: begin
        negate_a = 1'b1;
        use_c = 1'b1;
        operand_b = run_constants.y0;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge lane_clock) begin
    operand_a_q <= {read_a[31] ^ negate_a, read_a[30:0]};
    operand_b_q <= operand_b;
    operand_c_q <= use_c ? {read_c[31] ^ negate_c, read_c[30:0]} : NEGATIVE_ZERO;
  end

  // FMA
  logic [31:0] result;

  fp_fma u_fma (
    .clk(lane_clock),
    .a(operand_a_q),
    .b(operand_b_q),
    .c(operand_c_q),
    .result(result)
  );

  // Step pipeline
  // Stage i describes the operation issued i + 1 cycles ago, so the last
  // stage lines up with the FMA result.
  logic [STAGES-1:0] stage_valid;
  logic [3:0] stage_step [STAGES];
  logic stage_half [STAGES];
  logic [SLOT_BITS-1:0] stage_slot [STAGES];
  logic stage_last [STAGES];

  always_ff @(posedge lane_clock) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], issue};
    end
  end

  always_ff @(posedge lane_clock) begin
    stage_step[0] <= step;
    stage_half[0] <= run_half;
    stage_slot[0] <= slot;
    stage_last[0] <= finish;
    for (int i = 1; i < STAGES; i++) begin
      stage_step[i] <= stage_step[i-1];
      stage_half[i] <= stage_half[i-1];
      stage_slot[i] <= stage_slot[i-1];
      stage_last[i] <= stage_last[i-1];
    end
  end

  // Write-back
  logic done_valid;
  logic [3:0] done_step;
  logic [SLOT_BITS-1:0] done_slot;
  logic result_write;
  logic [1:0] result_word;

  assign done_valid = stage_valid[STAGES-1];
  assign done_step = stage_step[STAGES-1];
  assign done_slot = stage_slot[STAGES-1];
  assign result_write = done_valid && done_step != 4'd0 && done_step != 4'd11;

  assign result_word = destination(done_step);

  operand_file #(.S(S)) u_operands (
    .clk(clk),
    .scan_en(scan_en),
    .read_half(run_half),
    .read_slot(slot),
    .read_word_a(word_a),
    .read_word_c(word_c),
    .read_a(read_a),
    .read_c(read_c),
    .result_write(result_write),
    .result_half(stage_half[STAGES-1]),
    .result_slot(done_slot),
    .result_word(result_word),
    .result(result),
    .load_write(load_write),
    .load_half(fill_half),
    .load_slot(load_slot),
    .load_word(rd_vertex_q),
    .load_data(load_data)
  );

  // Plane assembly buffer
  logic [31:0] plane_a [S];
  logic [31:0] plane_b [S];

  for (genvar j = 0; j < S; j++) begin : g_plane
    logic a_clock;
    logic b_clock;
    logic [31:0] a_value;
    logic [31:0] b_value;

    clock_gate u_a_gate (
      .clk(clk),
      .enable(done_valid && done_step == 4'd7 && done_slot == SLOT_BITS'(j)),
      .scan_en(scan_en),
      .gclk(a_clock)
    );

    clock_gate u_b_gate (
      .clk(clk),
      .enable(done_valid && done_step == 4'd9 && done_slot == SLOT_BITS'(j)),
      .scan_en(scan_en),
      .gclk(b_clock)
    );

    always_ff @(posedge a_clock) begin
      a_value <= result;
    end

    always_ff @(posedge b_clock) begin
      b_value <= result;
    end

    assign plane_a[j] = a_value;
    assign plane_b[j] = b_value;
  end

  // Write queue
  // An issue of step 11 or a marker takes a credit, and the credit comes
  // back when its entry leaves the queue, so results in the FMA pipeline
  // always find room. An entry keeps only C and the slot. A and B stay in
  // the plane buffer and the tag in write_tag, because step 7 of the next
  // triangle waits for an empty queue before it overwrites either.
  logic push;
  logic pop;
  logic [4:0] scalar;
  entry_t push_entry;
  entry_t head;
  entry_t queue [QUEUE_DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] queue_count;

  assign push = done_valid && (done_step == 4'd0 || done_step == 4'd11);
  assign push_entry.marker = done_step == 4'd0;
  assign push_entry.last = stage_last[STAGES-1];
  assign push_entry.slot = done_slot;
  assign push_entry.c = result;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic entry_clock;
    entry_t value;

    clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == 3'(e)),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= push_entry;
    end

    assign queue[e] = value;
  end

  assign head = queue[read_pointer];
  assign pop = queue_count != 4'd0 && (head.marker || wr_ready);

  always_ff @(posedge lane_clock) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      credits <= 4'(QUEUE_DEPTH);
      tri_done <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer <= read_pointer + 3'(pop);
      queue_count <= queue_count + 4'(push) - 4'(pop);
      credits <= credits - 4'(issue && queue_step) + 4'(pop);
      tri_done <= pop && head.last;
    end
  end

  assign scalar = 5'(head.slot) * 5'(LANES) + 5'(write_offset);
  assign wr_valid = queue_count != 4'd0 && !head.marker;
  assign wr_bank = scalar[1:0];
  assign wr_row = {write_tag, scalar[4:2]};
  assign wr_data = {head.c, plane_b[head.slot], plane_a[head.slot]};

  // Activity
  assign busy = tri_load_q || half_used != '0 || stage_valid != '0 || queue_count != 4'd0 || tri_done;

  // Checks
  // A source word must not be the destination of any operation still in the
  // FMA pipeline, which holds the operations of the last five cycles.
  logic hazard;
  logic [2*S-1:0] hits;

  assign hits = {hit_low, hit_high};

  always_comb begin
    hazard = 1'b0;
    for (int i = 0; i < STAGES; i++) begin
      if (stage_valid[i] && stage_step[i] != 4'd0 && stage_step[i] != 4'd11 && stage_half[i] == run_half && stage_slot[i] == slot) begin
        if (destination(stage_step[i]) == word_a || (use_c && destination(stage_step[i]) == word_c)) begin
          hazard = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      loop_within_wave: assert (FMA_STAGES + 2 <= MIN_WAVE);
      dependent_issue: assert (!(issue && step != 4'd0 && hazard));
      one_word_per_beat: assert (!beat || (hits & (hits - 1'b1)) == '0);
      queue_room: assert (!push || queue_count != 4'(QUEUE_DEPTH) || pop);
      load_when_free: assert (!tri_load_q || (!half_used[!fill_half] && (!half_used[fill_half] || (half_loaded[fill_half] && half_constants[fill_half]))));
      beat_while_loading: assert (!rd_valid_q || loading);
      constants_while_filling: assert (!const_valid_q || (half_used[fill_half] && !half_constants[fill_half]));
    end
  end

endmodule
