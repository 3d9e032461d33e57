# Global route, repair, decap, detailed route and fill

source flow/settings.tcl
set out build/route
file mkdir $out
set_thread_count $threads

# Corners and constraints
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [concat $libs($corner) $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db build/cts/plane_setup.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Scan paths share the functional tree, so the repairs here also see them: scan_en is set free,
# and the hold repair then covers each chain's hops between clock branches.
unset_case_analysis [get_ports scan_en]
source $set_rc
set_dont_use $flow_dont_use
set block [ord::get_db_block]

# The netlist reader leaves an empty constant net (zero_) typed as ground, which the detailed
# router refuses (DRT-0305). Supply-typed nets with no pins are deleted.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && ![$net isSpecial]
        && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Routing layers and capacity
# Signals use M2 to M7 and the tree M4 to M7, as the RC estimates assume. With the kit's flat
# 0.25, global routing ended without overflow but took 34% of M2 and 41% of M3 against 18 to 22%
# of M4 and M5 and under 6% of M6 and M7. M2 and M3 therefore keep more in reserve for pin access
# in detailed routing, and the upper layers give up less.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# Global route
set start [clock seconds]
global_route -congestion_report_file $out/congestion.rpt -verbose
set global_seconds [expr {[clock seconds] - $start}]
estimate_parasitics -global_routing
set file [open $out/route.rpt w]
foreach corner {slow fast} {
    puts $file [format "global route, %s: setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $file

# Repair on global-route parasitics
set start [clock seconds]
repair_design
repair_timing -setup -setup_margin 0 -verbose
# Hold margin 12 ps: in run 8 the 6 ps margin gave +3.9 and -0.2 ps after the repair at the slow and
# fast corners, and -1.7 and -4.1 ps once extracted after detailed routing. The HB delay cells are
# freed here as at the tree stage, since in run 10 this repair put in 1,297 BUFx2 and larger
# buffers where fewer delay cells serve.
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
repair_timing -hold -hold_margin 12 -verbose
set_dont_use $flow_dont_use
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
set repair_seconds [expr {[clock seconds] - $start}]
estimate_parasitics -global_routing
set file [open $out/route.rpt a]
foreach corner {slow fast} {
    puts $file [format "after repair, %s: setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $file
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $out/setup_slow_global.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end > $out/hold_fast_global.rpt
write_db $out/global_route.odb

# Decap
# DECAP cells draw M1 inside the cell, so they go in ahead of detailed routing, where the static
# drop at the slow corner's supply is worst. They take about a tenth of the free row area.
set free_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set free_area [expr {$free_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set free_area [expr {$free_area - [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
# Capacitance counted in DECAPx1 units, in proportion to each cell's drive suffix
set decap_cells {DECAPx10_ASAP7_75t_L 10 DECAPx6_ASAP7_75t_L 6 DECAPx4_ASAP7_75t_L 4 DECAPx2_ASAP7_75t_L 2}
set decap_x10_area [expr {1.188 * 0.27}]
set decap_target [expr {round(0.1 * $free_area / $decap_x10_area * 10)}]
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -corner slow
insert_decap -target_cap $decap_target -cells $decap_cells -net VDD
global_connect
# The placer's view still lacks the decap cells after insert_decap, and filler placement would
# overlap them (DPL-0033). check_placement reads the database again.
check_placement -verbose

# Detailed route
set start [clock seconds]
detailed_route -output_drc $out/drc.rpt \
    -droute_end_iter 64 -verbose 1
set detailed_seconds [expr {[clock seconds] - $start}]
write_db $out/detailed_route.odb

# Fill
# Filler cells carry only the rails, so they go in after routing.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $out/plane_setup.odb

# Reports
# Extraction comes after write_db, because it drops the router's patches.
set markers 0
if {[file exists $out/drc.rpt]} {
    set channel [open $out/drc.rpt r]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" $line]} { incr markers }
    }
    close $channel
}
report_wire_length -summary -detailed_route -file $out/wire_length.rpt
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/plane_setup.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/plane_setup.spef
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $out/setup_slow.rpt
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} > $out/setup_slow_path.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end > $out/hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -format end > $out/hold_slow.rpt
report_clock_skew > $out/skew.rpt
set file [open $out/route.rpt a]
foreach corner {slow fast} {
    puts $file [format "detailed route, %s: setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
puts $file [format "decap target %d DECAPx1 units over %.0f um2 of free rows" $decap_target $free_area]
puts $file "detailed route markers: $markers"
puts $file [format "run time: global route %d s, repair %d s, detailed route %d s" \
    $global_seconds $repair_seconds $detailed_seconds]
close $file
