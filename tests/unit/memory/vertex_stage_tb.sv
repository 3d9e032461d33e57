// Unit testbench of vertex_stage
`timescale 1ns / 1ps

module vertex_stage_tb;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        vtx_valid;
  logic        vtx_ready;
  logic [63:0] vtx_data;
  logic        vtx_last;
  logic        vtx_first;
  logic        cfg_update;
  logic        cfg_enable;
  logic [5:0]  cfg_tag_limit;
  logic        applied_configured;
  logic [5:0]  applied_tag_limit;
  logic        format_error;
  logic        stage_avail;
  logic [5:0]  stage_count;
  logic        stage_start;
  logic        rd_valid;
  logic [1:0]  rd_vertex;
  logic [4:0]  rd_pair;
  logic [63:0] rd_data;
  logic        rd_last;
  logic        busy;

  vertex_stage dut (.*);

  initial clk = 1'b0;
  always #0.5555 clk = ~clk;

  // Stimulus and expectations
  logic [64:0] stream [$];
  int          expected_counts [$];
  logic [63:0] expected_beats [$];
  logic [71:0] readout [$];
  int          expected_errors;
  int          seen_errors;
  int          failures;
  int          corrupt;
  int          cycle;

  // Knobs, changed per phase
  int          valid_percent;
  int          start_percent;
  int          start_gap;
  bit          stream_hold;
  bit          stage_hold;

  // Statistics
  int          accepted;
  int          stalled;
  int          collisions;
  int          triangles_read;
  int          last_start;
  bit          in_readout;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  // Stream builders
  function automatic logic [63:0] random_word_pair();
    return {$urandom(), $urandom()};
  endfunction

  function automatic void add_header(input int count, input bit last);
    logic [63:0] header;
    header = random_word_pair();
    header[5:0] = 6'(count);
    stream.push_back({last, header});
  endfunction

  function automatic void add_good(input int count);
    int pairs;
    logic [63:0] beat;
    pairs = (count + 4) / 2;
    add_header(count, 1'b0);
    expected_counts.push_back(count);
    for (int i = 0; i < 3 * pairs; i++) begin
      beat = random_word_pair();
      stream.push_back({i == 3 * pairs - 1, beat});
      expected_beats.push_back(beat);
    end
  endfunction

  // A triangle whose vtx_last comes after `length` body beats, `length` differing from 3P
  function automatic void add_wrong_length(input int count, input int length);
    add_header(count, 1'b0);
    for (int i = 0; i < length; i++) begin
      stream.push_back({i == length - 1, random_word_pair()});
    end
    expected_errors++;
  endfunction

  function automatic void add_header_last(input int count);
    add_header(count, 1'b1);
    expected_errors++;
  endfunction

  // Clock and watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Stream driver
  // A beat is presented at the falling edge and held until it is taken. vtx_first is high on the beat after
  // one with vtx_last.
  bit holding;
  bit at_header = 1'b1;

  always @(negedge clk) begin
    if (!holding) begin
      if (stream.size() != 0 && !stream_hold && $urandom_range(99) < valid_percent) begin
        vtx_valid = 1'b1;
        vtx_data = stream[0][63:0];
        vtx_last = stream[0][64];
        vtx_first = at_header;
      end else begin
        vtx_valid = 1'b0;
      end
    end
    holding = vtx_valid && !vtx_ready;
    if (vtx_valid && vtx_ready) begin
      at_header = vtx_last;
      void'(stream.pop_front());
      accepted++;
    end
    if (vtx_valid && !vtx_ready) begin
      stalled++;
    end
  end

  // Triangle-constant side: starts read-outs, checks the count of each
  always @(negedge clk) begin
    stage_start = 1'b0;
    if (rst_n && stage_avail && !stage_hold && cycle - last_start >= start_gap && $urandom_range(99) < start_percent) begin
      int count;
      int pairs;
      logic [63:0] body [$];
      stage_start = 1'b1;
      last_start = cycle;
      body.delete();
      if (expected_counts.size() == 0) begin
        fail("stage_avail with no staged triangle expected");
      end else begin
        count = expected_counts.pop_front();
        if (int'(stage_count) != count) begin
          fail($sformatf("stage_count %0d, expected %0d", stage_count, count));
        end
        pairs = (count + 4) / 2;
        for (int i = 0; i < 3 * pairs; i++) begin
          body.push_back(expected_beats.pop_front());
        end
        for (int j = 0; j < pairs; j++) begin
          for (int v = 0; v < 3; v++) begin
            readout.push_back({v == 2 && j == pairs - 1, 2'(v), 5'(j), body[v * pairs + j]});
          end
        end
      end
    end
  end

  // Read-out monitor
  always @(negedge clk) begin
    if (rst_n && rd_valid) begin
      logic [71:0] expected;
      if (readout.size() == 0) begin
        fail("read-out beat with none expected");
      end else begin
        expected = readout.pop_front();
        if ({rd_last, rd_vertex, rd_pair, rd_data} !== expected) begin
          fail($sformatf("read-out vertex %0d pair %0d last %0d data %016h, expected vertex %0d pair %0d last %0d data %016h",
                         rd_vertex, rd_pair, rd_last, rd_data, expected[70:69], expected[68:64], expected[71], expected[63:0]));
        end
      end
      if (rd_last) begin
        triangles_read++;
      end
      in_readout = !rd_last;
    end else if (rst_n && in_readout) begin
      fail("gap in a read-out");
      in_readout = 1'b0;
    end
  end

  // Error pulses and staging collisions
  // A collision cycle is one where the next stream beat waits only because its
  // RAM is being read, which is the case the read-out priority exists for.
  always @(negedge clk) begin
    if (rst_n && format_error) begin
      seen_errors++;
    end
    if (rst_n && dut.read_active && dut.main_valid && dut.parse_state == dut.PARSE_BODY
        && !dut.half_occupied[dut.write_half] && dut.read_half[0] == dut.write_half[0]) begin
      collisions++;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((stream.size() != 0 || expected_counts.size() != 0 || readout.size() != 0 || busy) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("no drain: %0d beats, %0d triangles, %0d read-out beats left, busy %0d",
                     stream.size(), expected_counts.size(), readout.size(), busy));
    end
  endtask

  task automatic configure(input bit enable, input int limit);
    @(negedge clk);
    cfg_update = 1'b1;
    cfg_enable = enable;
    cfg_tag_limit = 6'(limit);
    @(negedge clk);
    cfg_update = 1'b0;
    cfg_enable = 1'bx;
    cfg_tag_limit = 6'bx;
  endtask

  // Phases
  initial begin
    int mark;
    int count;
    scan_en = 1'b0;
    rst_n = 1'b0;
    vtx_valid = 1'b0;
    vtx_data = '0;
    vtx_last = 1'b0;
    vtx_first = 1'b0;
    cfg_update = 1'b0;
    cfg_enable = 1'b0;
    cfg_tag_limit = '0;
    stage_start = 1'b0;
    cycle = 0;
    last_start = -1000;
    valid_percent = 100;
    start_percent = 100;
    start_gap = 0;
    stream_hold = 1'b0;
    stage_hold = 1'b0;
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = 0;
    end
    wait_cycles(8);
    rst_n = 1'b1;

    // Nothing is accepted mark the first configuration copy
    add_good(5);
    wait_cycles(30);
    if (accepted != 0 || vtx_ready) begin
      fail("stream accepted mark the first configuration");
    end
    if (applied_configured || applied_tag_limit != 6'd32) begin
      fail("configuration not at its reset value");
    end
    configure(1'b1, 20);
    wait_cycles(4);
    if (!applied_configured || applied_tag_limit != 6'd20) begin
      fail("first configuration not applied");
    end
    drain(2000);

    // Mixed counts with every format error, random gaps on both sides
    valid_percent = 70;
    start_percent = 30;
    add_good(32);
    add_good(32);
    add_good(1);
    add_good(1);
    add_wrong_length(0, 4);
    add_good(7);
    add_wrong_length(33, 6);
    add_good(2);
    add_wrong_length(63, 1);
    add_wrong_length(12, 3 * 8 - 5);
    add_good(12);
    add_wrong_length(12, 3 * 8 + 3);
    add_wrong_length(1, 5);
    add_good(3);
    add_header_last(4);
    add_header_last(0);
    add_good(31);
    add_wrong_length(32, 1);
    add_wrong_length(32, 53);
    add_wrong_length(32, 56);
    add_good(32);
    for (int i = 0; i < 24; i++) begin
      count = $urandom_range(32, 1);
      add_good(count);
      if (i % 6 == 5) begin
        add_wrong_length(count, 3 * ((count + 4) / 2) + 1);
      end
    end
    if (corrupt == 1) begin
      stream[40][17] = !stream[40][17];
    end
    if (corrupt == 2) begin
      add_header(9, 1'b0);
      for (int i = 0; i < 10; i++) begin
        stream.push_back({i == 9, 64'd0});
      end
      expected_counts.push_back(9);
      for (int i = 0; i < 10; i++) begin
        expected_beats.push_back(64'd0);
      end
    end
    drain(20000);

    // Back-to-back 32-scalar triangles with vtx_valid held high and read-outs
    // started every 88 cycles as the lanes would, which makes the stream meet
    // the read-out on one RAM
    valid_percent = 100;
    start_percent = 100;
    start_gap = 88;
    mark = collisions;
    for (int i = 0; i < 12; i++) begin
      add_good(32);
    end
    drain(20000);
    if (collisions == mark) begin
      fail("the stream never waited for a read-out on its RAM");
    end
    $display("collision cycles: %0d", collisions - mark);

    // Slow read-outs back up the stream
    start_gap = 0;
    start_percent = 3;
    valid_percent = 90;
    mark = stalled;
    for (int i = 0; i < 10; i++) begin
      add_good($urandom_range(32, 1));
    end
    drain(40000);
    if (stalled == mark) begin
      fail("vtx_ready never went low under back-pressure");
    end
    $display("stalled beats: %0d", stalled - mark);

    // Configuration sent during a triangle waits for its end
    start_percent = 100;
    valid_percent = 100;
    add_good(20);
    wait_cycles(6);
    stream_hold = 1'b1;
    wait_cycles(2);
    configure(1'b1, 9);
    wait_cycles(20);
    if (applied_tag_limit != 6'd20) begin
      fail("configuration applied inside a triangle");
    end
    stream_hold = 1'b0;
    drain(2000);
    if (applied_tag_limit != 6'd9) begin
      fail("configuration not applied after the triangle");
    end

    // Disabled: the next header is not taken
    configure(1'b0, 9);
    wait_cycles(4);
    mark = accepted;
    add_good(4);
    wait_cycles(40);
    if (accepted != mark || vtx_ready) begin
      fail("header accepted while disabled");
    end
    configure(1'b1, 9);
    drain(2000);

    // Disabled inside a triangle: that triangle completes, the next waits
    add_good(32);
    add_good(6);
    wait_cycles(10);
    configure(1'b0, 9);
    wait_cycles(100);
    if (expected_counts.size() != 1 || stream.size() != 1 + 3 * 5) begin
      fail($sformatf("disable inside a triangle: %0d triangles and %0d beats left", expected_counts.size(), stream.size()));
    end
    configure(1'b1, 0);
    drain(2000);
    if (applied_tag_limit != 6'd0) begin
      fail("tag limit 0 not applied");
    end

    // Result
    wait_cycles(10);
    if (seen_errors != expected_errors) begin
      fail($sformatf("%0d format errors, expected %0d", seen_errors, expected_errors));
    end
    if (busy) begin
      fail("busy with nothing in flight");
    end
    $display("vertex_stage: %0d beats, %0d triangles read, %0d format errors, %0d failures",
             accepted, triangles_read, seen_errors, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
