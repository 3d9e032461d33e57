# Share of the M5, M6 and M7 routing tracks taken by power and by signal wires

source flow/settings.tcl

# CHECK_INPUT, else the final database, else the routed or the placed one
set design ""
if {[info exists ::env(CHECK_INPUT)]} {
    set design $::env(CHECK_INPUT)
} else {
    foreach candidate {build/final/plane_setup.odb build/route/plane_setup.odb build/place/plane_setup.odb} {
        if {[file exists $candidate]} {
            set design $candidate
            break
        }
    }
}
if {$design eq "" || ![file exists $design]} {
    puts "FAIL track_table: no database to read ($design)"
    exit 1
}
read_db $design
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set dbu [$block getDefUnits]

# Tracks of a layer cut by a wire, for every track a list of {from to} in DBU along the track
# A track counts as taken where a wire of minimum width on it would break the spacing to the shape.
proc add_shape {blocked_name tracks halo vertical box} {
    upvar $blocked_name blocked
    if {$vertical} {
        set low [expr {[$box xMin] - $halo}]
        set high [expr {[$box xMax] + $halo}]
        set from [$box yMin]
        set to [$box yMax]
    } else {
        set low [expr {[$box yMin] - $halo}]
        set high [expr {[$box yMax] + $halo}]
        set from [$box xMin]
        set to [$box xMax]
    }
    set index [lsearch -sorted -integer -bisect $tracks $low]
    if {$index < 0 || [lindex $tracks $index] <= $low} {
        incr index
    }
    for {} {$index < [llength $tracks] && [lindex $tracks $index] < $high} {incr index} {
        lappend blocked($index) [list $from $to]
    }
}

# Length of the union of intervals
proc covered_length {intervals} {
    set total 0
    set end -1
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval from to
        if {$from > $end} {
            incr total [expr {$to - $from}]
            set end $to
        } elseif {$to > $end} {
            incr total [expr {$to - $end}]
            set end $to
        }
    }
    return $total
}

# Signal wire per layer
# Each path segment counts from centre to centre, so its length is the long side of its rectangle less
# one width (the default extension is half a width at each end).
set signal_wire {}
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_nets
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set rect [odb::dbWirePathShape_shape_get $shape]
            if {[$rect isVia]} continue
            set layer [[odb::dbWirePathShape_layer_get $shape] getName]
            set long [expr {max([$rect getDX], [$rect getDY])}]
            set short [expr {min([$rect getDX], [$rect getDY])}]
            dict incr signal_wire $layer [expr {$long - $short}]
        }
    }
    odb::delete_dbWirePathItr $paths
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $shape
}

# Table
set lines {}
lappend lines [format "%-5s %-4s %8s %7s %10s %10s %7s %10s %7s %7s" layer dir pitch_um tracks track_mm \
    power_mm power% signal_mm signal% free%]
set problems {}
foreach layer_name {M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$layer eq "NULL" || $grid eq "NULL"} {
        lappend problems "$layer_name has no track grid"
        continue
    }
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    if {$vertical} {
        set tracks [lsort -integer [$grid getGridX]]
        set span [expr {[$die yMax] - [$die yMin]}]
    } else {
        set tracks [lsort -integer [$grid getGridY]]
        set span [expr {[$die xMax] - [$die xMin]}]
    }
    set track_length [expr {double([llength $tracks]) * $span}]
    set pitch [expr {([lindex $tracks end] - [lindex $tracks 0]) / double([llength $tracks] - 1)}]
    set halo [expr {[$layer getSpacing] + [$layer getWidth] / 2}]

    # Power straps and rings, vias left out
    array unset blocked
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                add_shape blocked $tracks $halo $vertical $box
            }
        }
    }
    set power 0
    foreach index [array names blocked] {
        incr power [covered_length $blocked($index)]
    }
    set signal [expr {[dict exists $signal_wire $layer_name] ? [dict get $signal_wire $layer_name] : 0}]

    set power_pct [expr {100.0 * $power / $track_length}]
    set signal_pct [expr {100.0 * $signal / $track_length}]
    lappend lines [format "%-5s %-4s %8.3f %7d %10.2f %10.2f %7.2f %10.2f %7.2f %7.2f" $layer_name \
        [expr {$vertical ? "V" : "H"}] [expr {$pitch / $dbu}] [llength $tracks] [expr {$track_length / $dbu / 1000}] \
        [expr {$power / $dbu / 1000.0}] $power_pct [expr {$signal / $dbu / 1000.0}] $signal_pct \
        [expr {100.0 - $power_pct - $signal_pct}]]
    if {$power == 0} {
        lappend problems "no power wire on $layer_name"
    }
    if {$power_pct + $signal_pct > 100.0} {
        lappend problems "$layer_name is over-full, so the measurement is wrong"
    }
}

if {$routed_nets == 0} {
    lappend lines "$design has no signal routing yet, so only power is counted"
    if {[string match */route/* $design]} {
        lappend problems "the routed database holds no signal wire"
    }
}
lappend lines "power: tracks within spacing of a VDD or VSS strap, vias left out; signal: routed wire length over track length"
lappend lines "source: $design"

# The table of record comes from the flow's own database, and any other input goes beside the checks.
set report build/reports/track_table.txt
if {[info exists ::env(CHECK_INPUT)]} {
    set report build/checks/track_table_[file rootname [file tail $design]].txt
}
file mkdir [file dirname $report]
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $problems] > 0} {
    puts "FAIL track_table: [join $problems {, }]"
    exit 1
}
puts "PASS track_table: written to $report"
