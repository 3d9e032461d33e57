// Latch-based clock gate, mapped to the kit's integrated clock gate in synthesis
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic enable_latched;

  // Transparent while clk is low, so the enable settles before the rising edge and gclk never glitches
  always_latch begin
    if (!clk) enable_latched = enable || scan_en;
  end

  assign gclk = clk && enable_latched;

endmodule
