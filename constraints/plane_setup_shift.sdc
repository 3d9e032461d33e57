# plane_setup scan shift mode, in ps and fF

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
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
# Shift mode holds scan_en high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# The tester drives the core reset directly, past the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]
# The tester holds rst_n inactive while it shifts. Through the bypass it would otherwise reach
# the core outputs' valid and ready masks, where no 1 ns bound can cover the outputs' 2 ns of
# external delay.
set_case_analysis 1 [get_ports rst_n]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Core clock: scan chains 0 to 6
set core_clock [at_mean_arrival clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 2000 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 2000 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

# Core clock: functional ports, held or ignored by the tester while shifting
set core_inputs [get_ports {vtx_valid vtx_data[*] vtx_last vtx_first ip*_req_valid ip*_req_tag[*] ip*_req_attr[*] ip*_plane_ready ip_tri_ready ip_release_valid ip_release_tag[*]}]
set core_outputs [get_ports {vtx_ready ip*_req_ready ip*_plane_valid ip*_plane_data[*] ip*_plane_tag[*] ip_tri_valid ip_tri_tag[*] ip_tri_count[*] ip_tri_degenerate ip_tri_plane[*] ip_release_ready}]
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Fabric clock: scan chain 7, which holds only the hclk registers
set fabric_clock [at_mean_arrival hclk]
set_input_delay {*}$fabric_clock -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_clock -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[7]}]

# Fabric clock: AHB-Lite ports and hresetn
set fabric_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready hresetn}]
set fabric_outputs [get_ports {ahb_rdata[*] ahb_readyout ahb_resp}]
set_input_delay {*}$fabric_clock -max 2000 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 2000 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0 $fabric_outputs

# Clock crossings
# No chain crosses between clk and hclk, and the functional crossings go through synchronizers or
# carry held data, so each direction keeps the functional 1 ns bound and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
