// Shift through every scan chain of the layout netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  // chain lengths (chain 0 in the low word) and one probe per flop, written from the chain list
  `include "chains.svh"

  localparam int EXTRA_SHIFTS = 64;
  localparam int PROBE_CYCLES = 32;
  localparam int SHIFTS = MAX_LENGTH + EXTRA_SHIFTS;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  plane_setup dut (
    .clk(clk), .rst_n(1'b1), .hclk(hclk), .hresetn(1'b1),
    .vtx_valid(1'b0), .vtx_ready(), .vtx_data(64'd0), .vtx_last(1'b0), .vtx_first(1'b0),
    .ip0_req_valid(1'b0), .ip0_req_ready(), .ip0_req_tag(5'd0), .ip0_req_attr(5'd0),
    .ip0_plane_valid(), .ip0_plane_ready(1'b0), .ip0_plane_data(), .ip0_plane_tag(),
    .ip1_req_valid(1'b0), .ip1_req_ready(), .ip1_req_tag(5'd0), .ip1_req_attr(5'd0),
    .ip1_plane_valid(), .ip1_plane_ready(1'b0), .ip1_plane_data(), .ip1_plane_tag(),
    .ip2_req_valid(1'b0), .ip2_req_ready(), .ip2_req_tag(5'd0), .ip2_req_attr(5'd0),
    .ip2_plane_valid(), .ip2_plane_ready(1'b0), .ip2_plane_data(), .ip2_plane_tag(),
    .ip3_req_valid(1'b0), .ip3_req_ready(), .ip3_req_tag(5'd0), .ip3_req_attr(5'd0),
    .ip3_plane_valid(), .ip3_plane_ready(1'b0), .ip3_plane_data(), .ip3_plane_tag(),
    .ip_tri_valid(), .ip_tri_ready(1'b0), .ip_tri_tag(), .ip_tri_count(), .ip_tri_degenerate(), .ip_tri_plane(),
    .ip_release_valid(1'b0), .ip_release_ready(), .ip_release_tag(5'd0),
    .ahb_sel(1'b0), .ahb_addr(12'd0), .ahb_trans(2'd0), .ahb_write(1'b0), .ahb_size(3'b010), .ahb_wdata(32'd0),
    .ahb_ready(1'b1), .ahb_rdata(), .ahb_readyout(), .ahb_resp(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Shift mode runs both clocks at 10 ns, in phase
  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  logic [7:0] pattern [SHIFTS];
  int output_errors [CHAINS];
  int order_errors [CHAINS];
  int reports = 0;

  function automatic int chain_length(int chain);
    return int'(CHAIN_LENGTHS[32*chain +: 32]);
  endfunction

  // xorshift32
  int unsigned random_state;

  function automatic logic [7:0] random_byte();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[7:0];
  endfunction

  // Bit t enters flop 0 at edge t and reaches flop k at edge t + k. Every SDFH stage inverts, so flop k's QN
  // holds the bit inverted k + 1 times and scan_out shows bit t inverted L times after edge t + L - 1.
  function automatic logic expected_qn(int chain, int position, int last_edge);
    return pattern[last_edge - position][chain] ^ logic'((position + 1) % 2);
  endfunction

  task automatic check_output(int last_edge);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (last_edge >= chain_length(chain) - 1
          && scan_out[chain] !== expected_qn(chain, chain_length(chain) - 1, last_edge)) begin
        output_errors[chain]++;
        if (reports++ < REPORT_LIMIT) begin
          $display("MISMATCH scan_out[%0d] = %b after edge %0d", chain, scan_out[chain], last_edge);
        end
      end
    end
  endtask

  task automatic check_order(int last_edge);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_length(chain); position++) begin
        if (probe[chain][position] !== expected_qn(chain, position, last_edge)) begin
          order_errors[chain]++;
          if (reports++ < REPORT_LIMIT) begin
            $display("MISMATCH chain %0d position %0d holds %b after edge %0d", chain, position,
                     probe[chain][position], last_edge);
          end
        end
      end
    end
  endtask

  initial begin
    int seed;
    int failed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ seed;
    for (int t = 0; t < SHIFTS; t++) begin
      pattern[t] = random_byte();
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      output_errors[chain] = 0;
      order_errors[chain] = 0;
    end

    // Shift
    for (int t = 0; t < SHIFTS; t++) begin
      @(negedge clk);
      if (t > 0) begin
        check_output(t - 1);
      end
      if (t > SHIFTS - PROBE_CYCLES) begin
        check_order(t - 1);
      end
      scan_in = pattern[t];
    end
    @(negedge clk);
    check_output(SHIFTS - 1);
    check_order(SHIFTS - 1);

    // Verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d wrong bits at scan_out, %0d wrong flop states", chain,
               chain_length(chain), output_errors[chain], order_errors[chain]);
      if (output_errors[chain] != 0 || order_errors[chain] != 0) begin
        failed++;
      end
    end
    $display("%0d shifts", SHIFTS);
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL (%0d chains)", failed);
    end
    $finish;
  end

endmodule
