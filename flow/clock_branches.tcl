# Clock-branch queries shared by the clock tree and ECO stages

# Net at the top of a buffered clock branch (a gate's output or the clock port's net)
proc clock_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return [$net getName]
}

# Port registers with their clock latencies
# Sign-off holds every clk register on a path from or to a port within 5% of the period (55.5 ps)
# of the mean latency of all the clock's registers, at each corner. A register's latency there is
# midway between its early and late arrival, from the SDC's clock_arrival helpers, so the flow
# takes the same set and the same latency, at the slow corner, where the spread is widest.
proc clock_latency {pin {corner slow}} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk $corner]} { return Inf }
    expr {[dict get $times clk $corner] * 1e12}
}

proc port_registers {} {
    sta::worst_slack -max
    set names [dict create]
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set clock [get_property $path endpoint_clock]
        if {$clock in {"" NULL} || [get_name $clock] ne "clk"} continue
        set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
        if {$cell ne ""} { dict set names [get_full_name $cell] 1 }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1000] {
        set clock [get_property $path startpoint_clock]
        if {$clock in {"" NULL} || [get_name $clock] ne "clk"} continue
        set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {$cell ne ""} { dict set names [get_full_name $cell] 1 }
    }
    set registers {}
    foreach name [dict keys $names] {
        set cell [get_cells $name]
        if {[string match ICG* [get_property $cell ref_name]]} continue
        set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        if {$pin eq ""} continue
        lappend registers [list $name [clock_latency $pin]]
    }
    return $registers
}

# Mean latency of the core clock's registers at the slow corner, sign-off's reference for port skew
proc register_mean_arrival {} {
    mean_clock_arrival clk slow
}

# Worst port register against a reference arrival
proc port_skew {registers reference} {
    set worst 0.0
    set worst_name ""
    foreach register $registers {
        lassign $register name arrival
        if {abs($arrival - $reference) > abs($worst)} {
            set worst [expr {$arrival - $reference}]
            set worst_name $name
        }
    }
    list $worst $worst_name
}

# Clock groups
# A group is the set of registers below one clock gate, or the free registers on one leaf
# buffer. Its head is that gate or buffer, and the head's input is where the group moves on the
# ungated tree.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc group_head {net} {
    set leaf NULL
    while {[llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return $driver }
        if {![string match BUF* $master]} break
        if {$leaf eq "NULL"} { set leaf $driver }
        set net [[$driver findITerm A] getNet]
    }
    return $leaf
}

proc head_input {head} {
    if {[string match ICG* [[$head getMaster] getName]]} { return [$head findITerm CLK] }
    return [$head findITerm A]
}

proc pin_arrival {iterm} {
    get_property [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
        -filter "name == [[$iterm getMTerm] getName]"] arrival_max_rise
}

proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# Late clock arrivals of a clock's registers by group head
proc clock_groups {clock} {
    set head_of_net [dict create]
    set groups [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {![dict exists $head_of_net [$net getName]]} {
            dict set head_of_net [$net getName] [group_head $net]
        }
        set head [dict get $head_of_net [$net getName]]
        if {$head ne "NULL"} { dict lappend groups $head [get_property $pin arrival_max_rise] }
    }
    return $groups
}

# Spread of the registers and of the group means, with the earliest and latest groups
proc group_summary {groups} {
    set all {}
    set means {}
    dict for {head arrivals} $groups {
        lappend all {*}$arrivals
        lappend means [list [$head getName] [llength $arrivals] [mean $arrivals]]
    }
    set all [lsort -real $all]
    set means [lsort -real -index 2 $means]
    set lines [list [format "registers %d from %.1f to %.1f ps (spread %.1f, mean %.1f), %d groups with means from %.1f to %.1f (%.1f)" \
        [llength $all] [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}] [mean $all] \
        [llength $means] [lindex $means 0 2] [lindex $means end 2] [expr {[lindex $means end 2] - [lindex $means 0 2]}]]]
    foreach row [concat [lrange $means 0 2] [lrange $means end-2 end]] {
        lappend lines [format "    %-86s %4d %6.1f" {*}$row]
    }
    return $lines
}

proc insert_clock_delay {iterm master} {
    global clock_delay_index
    if {![info exists clock_delay_index]} { set clock_delay_index 0 }
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master clkdelay_$clock_delay_index]
    set net [odb::dbNet_create $block clkdelaynet_$clock_delay_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr clock_delay_index
}

# Nets of the ungated tree that a late head can move to: driven by a strong buffer below the
# clock port, each with the latest arrival at its loads
proc tree_taps {clock_port} {
    set taps {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^BUFx(8|12|16f)_} [[$driver getMaster] getName]]} continue
        if {[clock_root $net] ne $clock_port} continue
        set arrival 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
            set arrival [expr {max($arrival, [pin_arrival $iterm])}]
        }
        lassign [$driver getLocation] x y
        lappend taps [list $net $x $y $arrival]
    }
    return $taps
}

# Buffers left without loads, on clock nets or on the others
proc sweep_buffers {clock} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
            if {($net ne "NULL" && [$net getSigType] eq "CLOCK") != $clock} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
            set found 1
        }
    }
    return $removed
}

# The timer's pin of a database pin
proc iterm_pin {iterm} {
    get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"
}

# Worst slew at a clock net's sinks, in the current estimate or extraction
proc clock_sink_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set worst [expr {max($worst, [get_property [iterm_pin $iterm] slew_max])}]
    }
    return $worst
}

# A clock net driven by a buffer is cut in two along the longer side of its sinks' box. The
# driver keeps the lower half and moves to its centre, and a buffer of the same size, fed from
# the driver's input, takes the other, so that every sink keeps its number of levels. Returns
# the new buffer, or NULL for a net without a buffer driver or with fewer than two sinks. New
# names go on from the global split_index.
proc split_clock_net {net} {
    global split_index
    if {![info exists split_index]} { set split_index 0 }
    set block [ord::get_db_block]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return NULL }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 2} { return NULL }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set kept [lrange $sinks 0 [expr {$half - 1}]]
    set moved [lrange $sinks $half end]

    while {[$block findInst clock_split_$split_index] ne "NULL"} { incr split_index }
    set buffer [odb::dbInst_create $block [$driver getMaster] clock_split_$split_index]
    set split_net [odb::dbNet_create $block clock_split_net_$split_index]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $split_net
    foreach sink $moved {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $split_net
    }
    foreach part [list $kept $moved] inst [list $driver $buffer] {
        set sum_x 0
        set sum_y 0
        foreach sink $part {
            incr sum_x [lindex $sink 1]
            incr sum_y [lindex $sink 2]
        }
        $inst setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
        $inst setPlacementStatus PLACED
    }
    return $buffer
}
