# Limits from the block implementation specification

kind = "block"
kit = "asap7"
cells = 104000

[timing]
max_delay_ns = 1.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Vertex stream, west edge
[[timing.port]]
name = "vtx_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Interpolator side, east edge
[[timing.port]]
name = "ip*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AHB-Lite, south edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power at one access per cycle
[power.macro_mw]
fakeram_256x64 = 2.4
fakeram7_256x32 = 1.5
fakeram7_128x64 = 1.8

# Sustained throughput, triangles of 32 scalars: about 90 cycles at four lanes, linear in the lane count
[[goal]]
figure = "lane_cycles"
value = "bench_triangle_cycles * bench_lanes"
max = 368

# Outline fixed at RTL freeze: a 2:1 die at 52% starting utilization of the frozen netlist
# (140.40 x 276.48 um)
[[goal]]
figure = "die_area_um2"
max = 38820
