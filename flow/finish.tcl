# Final database, DEF, netlist, SPEF and constraints

source flow/settings.tcl
set out build/final
file mkdir $out
set_thread_count $threads

# Corners and constraints
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [concat $libs($corner) $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db build/eco/plane_setup.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $set_rc
set block [ord::get_db_block]

# Fill
# Routing and the ECO leave the rows filled. This pass only closes gaps, so that every n-well
# reaches a tap. Each threshold voltage has its own filler, because the implant layers must match.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# Final checks
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "[llength $unrouted] nets have no wires, among them [lrange $unrouted 0 4]"
}

# Database, DEF and netlist
# The DEF and the database go out before extraction, which drops the router's patches.
write_db $out/plane_setup.odb
write_def $out/plane_setup.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $out/plane_setup.v
write_sdc -no_timestamp $out/plane_setup.sdc

# Parasitics
# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/plane_setup.spef
# The SPEF header carries the time of writing, which two builds of one commit would not share
exec sed -i {1,10s/^\*DATE ".*"$/*DATE ""/} $out/plane_setup.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/plane_setup.spef
}

# Reports
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $out/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end > $out/hold_fast.rpt
report_clock_skew > $out/skew.rpt
report_clock_latency > $out/latency.rpt
report_wire_length -summary -detailed_route -file $out/wire_length.rpt
report_cell_usage -file $out/cell_usage.rpt
set file [open $out/finish.rpt w]
foreach corner {slow fast} {
    puts $file [format "%s: setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
puts $file "instances: [llength [$block getInsts]], nets: [llength [$block getNets]]"
close $file

# Picture of the routed design
# Qt needs no display with the offscreen platform.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $out/plane_setup.png
