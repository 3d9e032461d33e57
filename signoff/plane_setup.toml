# Sign-off configuration of plane_setup
include = "signoff/plane_setup.limits.toml"
design = "design.json"

[files]
synth = "build/synth/plane_setup.v"
odb = "build/final/plane_setup.odb"
gds = "build/gds/plane_setup.gds"

# Seven-layer stack written by the kit set-up
[platform]
lef = ["build/kit/asap7_tech_7m.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

# Ports beyond the specification's budgets
# Clocks and resets get the specification's driver, and hresetn, which is synchronous to hclk,
# the AHB budget.
[[timing.port]]
name = ["clk", "hclk", "rst_n", "hresetn"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.0]

# In func the scan ports carry no data; they get half a period so that nothing is unconstrained.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# In shift every port gets the scan ports' budget.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Power and IR drop
# The SRAMs have no power view, so each gets the specification's estimate at one access a
# cycle. The window is the workload's steady stream, between the figures that the bench prints.
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
macro_mw.fakeram_256x64 = 2.4
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_128x64 = 1.8

# Modes
[[mode]]
name = "func"
sdc = ["constraints/plane_setup_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plane_setup_shift.sdc"]

# Terms of STATUS.busy
# Each fault drops one group of terms from the top, and the bench must catch it.
[[fault]]
name = "busy_without_crossbar"
build = "sed -i '/assign core_busy =/s/ | crossbar_busy//' rtl/plane_setup.sv"
fails = "bench"

[[fault]]
name = "busy_without_tags"
build = "sed -i '/assign core_busy =/s/ | (tags_in_use != 6.d0)//' rtl/plane_setup.sv"
fails = "bench"

[[fault]]
name = "busy_without_core_terms"
build = "sed -i '/assign core_busy =/s/stage_busy | constants_busy | (|lane_busy) | store_busy | //' rtl/plane_setup.sv"
fails = "bench"

# Kit macros, simulated by the project's models
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after synthesis and drive scan_out, which the RTL ties low"

# Merged product bits
[[retimed]]
registers = ["gen_lane[0].u_setup_lane.u_fma.stage2_product_sum", "gen_lane[1].u_setup_lane.u_fma.stage2_product_sum",
             "gen_lane[2].u_setup_lane.u_fma.stage2_product_sum", "u_triangle_constants.u_fma.stage2_product_sum"]
reason = "synthesis keeps 51 of the 75 stage-2 carry-save sum bits in every FMA (bits 50 to 72 and 74, the sign-extension part, have no flop of their own in the netlist), and the rtl check pairs the remaining bits with a different FMA copy from run to run"

# Structure
[[allow]]
what = "constant_output"
names = ["ahb_readyout", "ahb_resp"]
reason = "the slave has no wait state and no error response, so HREADYOUT is always high and HRESP always OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_size", "ahb_trans[0]", "ahb_addr[0]", "ahb_addr[1]"]
reason = "every register is a word, so the size and byte offset are not decoded, and NONSEQ and SEQ are served alike"

[[allow]]
what = "unread_input"
names = [
  "ahb_wdata[1]", "ahb_wdata[2]", "ahb_wdata[3]", "ahb_wdata[4]", "ahb_wdata[5]", "ahb_wdata[6]",
  "ahb_wdata[7]", "ahb_wdata[14]", "ahb_wdata[15]", "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]",
  "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]",
  "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]",
  "ahb_wdata[31]"
]
reason = "CONTROL holds only bit 0 and bits 13 to 8, and every other register is read-only"

# Crossings
# Registers go by their instance names, which synthesis gives the _reg suffix.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the two flops of the reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_ahb.config_req_reg", "u_csr_ahb.shadow_req_reg"]
reason = "the hclk side's configuration and shadow requests, each taken into clk by a sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_ahb.config_ack_core_reg", "u_csr_ahb.config_wanted_core_reg", "u_csr_ahb.shadow_ack_core_reg"]
reason = "the core's acknowledges and its request for a configuration after reset, each taken into hclk by a sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_csr_ahb.copy_*_reg"]
reason = "the CONTROL transfer copy is held while its request is up and is captured once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_csr_ahb.snapshot_*_reg"]
reason = "the counter and status snapshot is held until the next request and is captured through the shadow clock gate on the synchronized acknowledge"
