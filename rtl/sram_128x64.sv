// 64-bit single-port RAM of 128 words on the kit macro fakeram7_128x64

module sram_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_en,
  input  logic        wr_en,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  fakeram7_128x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (wr_en),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (rd_en | wr_en)
  );

  // One access per cycle
  // The core reset is an input only for this check: its enables are random until reset acts.
  assert property (@(posedge clk) disable iff (!rst_n) !(rd_en && wr_en));

endmodule
