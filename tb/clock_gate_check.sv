// Gated clock waveform check, bound into every clock_gate instance by plane_setup_tb
module clock_gate_check (
  input logic clk,
  input logic gclk
);
  timeunit 1ns;
  timeprecision 1ps;

  // A gated clock may only copy edges of clk: it rises with a rising clk edge and falls with a falling one.
  // A gate on the inverted clock, or one whose latch opens while clk is high, loads its registers half a cycle
  // early, which no port shows in a zero-delay run.
  always @(posedge gclk) begin
    if (clk !== 1'b1) begin
      $error("clock gate: gclk rose while clk is %b", clk);
    end
  end

  always @(negedge gclk) begin
    if (clk !== 1'b0) begin
      $error("clock gate: gclk fell while clk is %b", clk);
    end
  end

  // low through every low phase of clk
  always @(negedge clk) begin
    #0.005;
    if (!clk && gclk !== 1'b0) begin
      $error("clock gate: gclk is %b while clk is low", gclk);
    end
  end

endmodule

// Netlists have no clock_gate module, so there the bind adds nothing.
bind clock_gate clock_gate_check u_clock_gate_check (
  .clk  (clk),
  .gclk (gclk)
);
