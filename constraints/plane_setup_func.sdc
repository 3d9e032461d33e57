# plane_setup functional mode, in ps and fF

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have only a typical timing view, so their own delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Test controls
# Scan shift is timed in its own mode, so every clock gate follows its enable here.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizer is bypassed only for scan; here the core leaves reset through it.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Core clock: vertex stream, west edge
set core_clock [at_mean_arrival clk]
set vertex_inputs [get_ports {vtx_valid vtx_data[*] vtx_last vtx_first}]
set_input_delay {*}$core_clock -max 410 $vertex_inputs
set_input_delay {*}$core_clock -min 0 $vertex_inputs
set_output_delay {*}$core_clock -max 410 [get_ports vtx_ready]
set_output_delay {*}$core_clock -min 0 [get_ports vtx_ready]

# Core clock: plane ports, triangle records and releases, east edge
set interpolator_inputs [get_ports {ip*_req_valid ip*_req_tag[*] ip*_req_attr[*] ip*_plane_ready ip_tri_ready ip_release_valid ip_release_tag[*]}]
set interpolator_outputs [get_ports {ip*_req_ready ip*_plane_valid ip*_plane_data[*] ip*_plane_tag[*] ip_tri_valid ip_tri_tag[*] ip_tri_count[*] ip_tri_degenerate ip_tri_plane[*] ip_release_ready}]
set_input_delay {*}$core_clock -max 455 $interpolator_inputs
set_input_delay {*}$core_clock -min 0 $interpolator_inputs
set_output_delay {*}$core_clock -max 455 $interpolator_outputs
set_output_delay {*}$core_clock -min 0 $interpolator_outputs

# Core clock: reset
# rst_n is asserted asynchronously and only reaches the reset synchronizer, so it gets a
# bound of its own and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Core clock: scan chains 0 to 6
# Outside shift mode the chains only pass register outputs to scan_out, so each scan port gets half a period.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 555 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 555 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

# Fabric clock: AHB-Lite slave and its reset, south edge
set fabric_clock [at_mean_arrival hclk]
set fabric_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready hresetn}]
set fabric_outputs [get_ports {ahb_rdata[*] ahb_readyout ahb_resp}]
set_input_delay {*}$fabric_clock -max 1000 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 1000 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0 $fabric_outputs

# Fabric clock: scan chain 7, which holds only the hclk registers
set_input_delay {*}$fabric_clock -max 1250 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_clock -max 1250 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[7]}]

# Clock crossings
# clk and hclk are asynchronous. Every crossing goes through a synchronizer or carries data held
# stable by the configuration handshake, so each direction is bounded to 1 ns and not hold-checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
