# Placement: global placement, scan stitching, repair and legalization

source flow/settings.tcl
source flow/common.tcl
set out build/place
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
read_db build/scan/plane_setup.odb
read_sdc $::env(FUNC_SDC)
source $set_rc
source $fastroute
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use $flow_dont_use
set block [ord::get_db_block]

# Global placement
# The placer's congestion estimate reads about 1.08 here where global routing finds no overflow
# at 23% usage, so the routability target is 1.15. With the default of 1.01 the placer spends
# over a thousand more iterations without reaching it.
# CI sets PLACE_TIMING_DRIVEN to 0: its checks read constraints, macros, supplies and chains,
# which do not depend on the timing-driven passes, and those take 17 of the stage's 22 minutes.
set timing_driven {-timing_driven}
if {[info exists ::env(PLACE_TIMING_DRIVEN)] && !$::env(PLACE_TIMING_DRIVEN)} {
    set timing_driven {}
}
set start [clock seconds]
global_placement {*}$timing_driven -routability_driven -routability_target_rc_metric 1.15 \
    -density 0.62 -pad_left 1 -pad_right 1
set global_seconds [expr {[clock seconds] - $start}]

# Scan chains by location
set start [clock seconds]
set scan_step stitch
source flow/scan.tcl
set scan_seconds [expr {[clock seconds] - $start}]

# Port buffers and electrical repair
# The func constraints hold scan_en at 0, and the repair leaves a constant net alone, so
# scan_en is freed here to get its buffer tree. It stays held through global placement, whose
# timing-driven passes take twice as long with its 20,000 loads free.
set start [clock seconds]
unset_case_analysis [get_ports scan_en]
buffer_ports
estimate_parasitics -placement
repair_design
foreach {cell port} [concat $tie_high $tie_low] {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}
set repair_seconds [expr {[clock seconds] - $start}]

# Legalization
set start [clock seconds]
detailed_placement
# No optimize_mirroring: from one input it flipped a different few cells in different builds,
# at eight threads (tests/repro/mirroring_threads.sh) and at one within a full stage, and every
# later stage then differs. It saved about 1% of wire length.
check_placement -verbose
set legal_seconds [expr {[clock seconds] - $start}]
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/plane_setup.odb

# Utilization and density by band
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set bands [floorplan_bands]
set cell_area 0.0
set macro_area 0.0
set band_cells {}
dict for {band edges} $bands {
    dict set band_cells $band 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set box [$inst getBBox]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict for {band edges} $bands {
        if {$y >= [lindex $edges 0] && $y < [lindex $edges 1]} {
            dict set band_cells $band [expr {[dict get $band_cells $band] + $area}]
        }
    }
}
set band_rows {}
dict for {band edges} $bands {
    dict set band_rows $band 0.0
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set area [expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
    dict for {band edges} $bands {
        if {$y >= [lindex $edges 0] && $y < [lindex $edges 1]} {
            dict set band_rows $band [expr {[dict get $band_rows $band] + $area}]
        }
    }
}

set file [open $out/place.rpt w]
puts $file [format "core %.1f um2, cells %.1f um2 (taps and buffers included), macros %.1f um2" \
    $core_area $cell_area $macro_area]
puts $file [format "utilization %.1f%% of the core" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
dict for {band edges} $bands {
    puts $file [format "band %-7s cells %8.1f um2 on %8.1f um2 of rows: density %.1f%%" $band \
        [dict get $band_cells $band] [dict get $band_rows $band] \
        [expr {100 * [dict get $band_cells $band] / [dict get $band_rows $band]}]]
}

# Placed timing with ideal clocks
estimate_parasitics -placement
puts $file [format "setup slow: worst slack %.1f ps, total negative slack %.1f ps" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts $file [format "hold fast: worst slack %.1f ps, total negative slack %.1f ps" \
    [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
puts $file [format "run time: global placement %d s, scan %d s, repair %d s, legalization %d s" \
    $global_seconds $scan_seconds $repair_seconds $legal_seconds]
close $file
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $out/setup_slow.rpt
report_checks -path_delay max -corner slow -fields {slew capacitance fanout} > $out/setup_slow_path.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $out/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# Picture of the placement
# Qt needs no display with the offscreen platform.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $out/plane_setup.png

# Congestion estimate
# Global routing took 16 minutes at this size, so it runs only on request.
if {[info exists ::env(PLACE_GLOBAL_ROUTE)] && $::env(PLACE_GLOBAL_ROUTE)} {
    set start [clock seconds]
    global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
    set file [open $out/place.rpt a]
    puts $file [format "global route estimate: %d s" [expr {[clock seconds] - $start}]]
    close $file
}
