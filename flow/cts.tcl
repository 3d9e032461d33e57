# Clock tree and post-tree timing repair

source flow/settings.tcl
set out build/cts
file mkdir $out
set_thread_count $threads

# Corners and constraints
# The macros have only a typical view, which serves both corners.
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [concat $libs($corner) $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db build/place/plane_setup.odb
read_sdc $::env(FUNC_SDC)
source $set_rc
source $fastroute
set_dont_use $flow_dont_use
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M7, mostly on M5
# at 19 ohm/um.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, balanced apart from the
# flops, so they are taken off here and join the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_pins $pin [$pin getNet]
    $pin disconnect
}

# Clock trees
set start [clock seconds]
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none
set tree_seconds [expr {[clock seconds] - $start}]

# SRAM clock pins onto the register tree
# An SRAM clock pin loads 25 fF, as much as fifty flops, so each SRAM gets a buffer of its own
# beside the pin. The buffer is driven from the ungated net that feeds the nearest clock gate.
# The SRAM is then clocked with the gated branches of its bank, a little ahead of the flops that
# launch its inputs, which keeps hold on its inputs small and gives the read path time. A leaf of
# the ungated flops would clock it 100 ps later than the gated write-data flops.
set gate_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set source [[$inst findITerm CLK] getNet]
    set trace $source
    while {[llength [$trace getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$trace getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
        set trace [[$driver findITerm A] getNet]
    }
    # Gates behind another gate are left out.
    if {[llength [$trace getBTerms]] == 0} continue
    lappend gate_nets [list $inst $source [$trace getName]]
}

set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_report {}
set index 0
foreach {pin root} $sram_pins {
    set pin_box [$pin getBBox]
    set best_distance ""
    foreach gate $gate_nets {
        lassign $gate inst source root_name
        if {$root_name ne [$root getName]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best_distance $distance
            set best_gate $inst
            set best_source $source
        }
    }
    if {$best_distance eq ""} {
        error "no clock gate of [$root getName] found for [[$pin getInst] getName]"
    }
    set buffer [odb::dbInst_create $block $sram_buffer sram_clkbuf_$index]
    set net [odb::dbNet_create $block sram_clknet_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best_source
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [$pin_box xCenter] [$pin_box yCenter]
    $buffer setPlacementStatus PLACED
    lappend sram_report [format "%s through %s on %s, beside gate %s at %.1f um" [[$pin getInst] getName] \
        [$buffer getName] [$best_source getName] [$best_gate getName] [ord::dbu_to_microns $best_distance]]
    incr index
}
detailed_placement
global_connect

# Constraints on the built tree
# Reading the SDC again gives the port delays the reference pins of the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Scan paths share the functional tree, so the repairs here also see them: scan_en is set free,
# and the hold repair then covers each chain's hops between clock branches.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

set file [open $out/cts.rpt w]
puts $file [join $sram_report "\n"]
foreach corner {slow fast} {
    puts $file [format "before repair, %s: setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $file
report_clock_skew > $out/skew_before_repair.rpt
report_clock_latency > $out/latency_before_repair.rpt
write_db $out/tree.odb

# Timing repair
# Hold gets 15 ps over the SDC's uncertainty, because hold inside a block reads a few ps worse in
# flat timing at the top than alone. The HB delay cells, which the flow's *xp* pattern bars, are
# freed for hold repair in LVT and RVT, since they give more delay for their area than BUFx2.
set start [clock seconds]
repair_timing -setup -setup_margin 0 -verbose
set setup_seconds [expr {[clock seconds] - $start}]
set start [clock seconds]
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
repair_timing -hold -hold_margin 15 -verbose
set_dont_use $flow_dont_use
set hold_seconds [expr {[clock seconds] - $start}]

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $out/plane_setup.odb

# Reports
estimate_parasitics -placement
report_clock_skew > $out/skew.rpt
report_clock_latency > $out/latency.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $out/setup_slow.rpt
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} > $out/setup_slow_path.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end > $out/hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -format end > $out/hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

set file [open $out/cts.rpt a]
foreach corner {slow fast} {
    puts $file [format "after repair, %s: setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
set buffers 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { incr buffers }
}
puts $file "clock buffers: $buffers"
puts $file [format "run time: tree %d s, setup repair %d s, hold repair %d s" $tree_seconds $setup_seconds $hold_seconds]
close $file
