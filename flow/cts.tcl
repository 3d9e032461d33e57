# Clock tree and post-tree timing repair

source flow/settings.tcl
source flow/common.tcl
source flow/clock_branches.tcl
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
# Buffers and clusters
# The idle clock power is the part of the tree that no gate stops: in run 7, 505 buffers (105 of
# them BUFx16f, and 293 BUFx8 leaves with five sinks each on average) fed 420 gates and 1,041
# free flops, and drew 3.3 of the 4.6 mW idle figure. The tree builder takes the root buffer for
# every level above the leaves, so BUFx12 there. Leaves of up to 30 sinks within 80 um halved the
# free part (run 8), but some of its leaves spread over 60 um and reached 61 to 81 ps of clock
# slew at the typical corner against sign-off's 60 ps, so the diameter is now 50 um. Leaves of
# 20 sinks gave the lanes' gated trees an extra level, and their registers then came 200 ps after
# the free ones, with 50 ps hold misses that setup had no room to repair. BUFx12 drives each
# leaf, because with BUFx8 leaves 812 register clock pins estimated over 50 ps at the slow corner
# (worst 71.3 ps), and with BUFx12 70 (worst 58.9 ps), for the same slack after the repair. The
# builder's dummy loads (1,022 inverters in run 10, some of them CKINVDCx16 and SLVT) only even
# out leaf delays, which the group balancing below does with far fewer cells, so none are used.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
    -sink_clustering_buffer BUFx12_ASAP7_75t_L -dont_use_dummy_load \
    -repair_clock_nets -apply_ndr none

# Leaf outliers
# The clustering leaves a few flops on a leaf far from its buffer (run 8: 37 clock pins over
# 50 um away, u_plane_store.record_fill[1]_reg 117 um from the rest of its leaf), and that wire
# slows the whole leaf (181 ps at the far pin, 61 ps at its neighbours). Such a flop moves to
# the nearest leaf of the same branch (the same gate or port above the buffers), or, with none
# near, to a new BUFx4 beside it. A flop's new buffer is fed from the input of the nearest leaf
# that clocks only flops, since the tree builder clusters some free flops with the clock gates'
# pins, and in run 9 a buffer fed from such a leaf's input clocked vtx_ready_reg 132 ps before
# the mean. A gate's new buffer stays at its old leaf's level.
proc leaf_driver {net} {
    set driver [net_driver $net]
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} { return $driver }
    return NULL
}

proc distance_um {inst_a inst_b} {
    lassign [$inst_a getLocation] ax ay
    lassign [$inst_b getLocation] bx by
    ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set leaves_by_root [dict create]
set register_leaves_by_root [dict create]
set outliers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffer [leaf_driver $net]
    if {$buffer eq "NULL"} continue
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE"
            && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend flops $iterm
        }
    }
    if {![llength $flops]} continue
    set root [clock_root $net]
    dict lappend leaves_by_root $root $buffer
    set gates 0
    foreach iterm [$net getITerms] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { incr gates }
    }
    if {$gates == 0} { dict lappend register_leaves_by_root $root $buffer }
    foreach iterm $flops {
        if {[distance_um [$iterm getInst] $buffer] > 40} { lappend outliers [list $iterm $buffer $root] }
    }
}
set leaf_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set moved 0
set added 0
foreach outlier $outliers {
    lassign $outlier iterm old_buffer root
    set flop [$iterm getInst]
    set best NULL
    set best_distance 25
    foreach buffer [dict get $leaves_by_root $root] {
        set distance [distance_um $flop $buffer]
        if {$distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    $iterm disconnect
    if {$best ne "NULL"} {
        $iterm connect [[$best findITerm Y] getNet]
        incr moved
        continue
    }
    set source_buffer $old_buffer
    set source_distance Inf
    set is_gate [string match ICG* [[$flop getMaster] getName]]
    if {!$is_gate && [dict exists $register_leaves_by_root $root]} {
        foreach buffer [dict get $register_leaves_by_root $root] {
            set distance [distance_um $flop $buffer]
            if {$distance < $source_distance} {
                set source_buffer $buffer
                set source_distance $distance
            }
        }
    }
    set buffer [odb::dbInst_create $block $leaf_buffer clkbuf_outlier_$added]
    set net [odb::dbNet_create $block clknet_outlier_$added]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$source_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lassign [$flop getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict lappend leaves_by_root $root $buffer
    incr added
}
set outlier_report "leaf outliers over 40 um: [llength $outliers], $moved moved to a nearer leaf, $added on new leaf buffers"
puts $outlier_report

# Small gated groups on one level
# The tree builder gives a gate of 32 registers a buffer with four leaves of eight below it, two
# levels that put the lanes' words late and cost five buffers a word. A group of up to 40
# registers whose gate drives one buffer, and whose leaves clock registers only, is driven from
# the gate by one BUFx12 at the registers' centre or, where they spread over more than 40 um
# (width and height added), by two, each over its half along the longer side. One buffer over
# a wider group gave 78 ps of clock slew at the slow corner.
proc extent_um {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    list [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0]}]] \
        [ord::dbu_to_microns [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

proc drive_from_centre {buffer iterms} {
    set net [[$buffer findITerm Y] getNet]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

set collapsed 0
set split 0
set collapsed_buffers 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL" || [llength [$gated getITerms]] != 2} continue
    set top NULL
    foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal]} { set top [$iterm getInst] }
    }
    if {$top eq "NULL" || ![string match BUF* [[$top getMaster] getName]]} continue
    set top_net [[$top findITerm Y] getNet]
    set leaves {}
    set sinks {}
    set plain 1
    foreach iterm [$top_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            lappend sinks $iterm
            continue
        }
        lappend leaves $inst
        foreach leaf_iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$leaf_iterm isOutputSignal]} continue
            if {![regexp {^(SDF|DFF)} [[[$leaf_iterm getInst] getMaster] getName]]} { set plain 0 }
            lappend sinks $leaf_iterm
        }
    }
    if {!$plain || ![llength $leaves] || [llength $sinks] > 40} continue
    lassign [extent_um $sinks] width height
    if {$width + $height <= 40} {
        drive_from_centre $top $sinks
        set keep {}
        incr collapsed
    } else {
        set axis [expr {$width >= $height ? 0 : 1}]
        set sorted [lsort -command [list apply {{axis a b} {
            expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
        }} $axis] $sinks]
        set half [expr {[llength $sorted] / 2}]
        set second [lindex $leaves 0]
        [$second findITerm A] disconnect
        [$second findITerm A] connect $gated
        drive_from_centre $top [lrange $sorted 0 [expr {$half - 1}]]
        drive_from_centre $second [lrange $sorted $half end]
        set keep [list $second]
        incr split
    }
    foreach leaf $leaves {
        if {$leaf in $keep} continue
        set leaf_net [[$leaf findITerm Y] getNet]
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
        incr collapsed_buffers
    }
}
set collapse_report "small gated groups on one level: $collapsed on one buffer, $split on two, $collapsed_buffers leaf buffers removed"
puts $collapse_report

# Leaf buffers at their sinks
# Some leaf buffers stood well away from their flops after the tree was built (run 9: a lane leaf
# of 21 flops 30 um south of them, 60.9 ps of clock slew at the typical corner against
# sign-off's 60 ps). Each buffer that drives only flops and gates goes to its sinks' centre.
proc leaf_offsets {} {
    set offsets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set buffer [leaf_driver $net]
        if {$buffer eq "NULL"} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
                set count -1
                break
            }
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {$count < 1} continue
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        lassign [$buffer getLocation] buffer_x buffer_y
        lappend offsets [list $buffer $x $y [ord::dbu_to_microns [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]]]
    }
    return $offsets
}

set centred 0
set worst_offset 0.0
foreach offset [leaf_offsets] {
    lassign $offset buffer x y distance
    set worst_offset [expr {max($worst_offset, $distance)}]
    if {$distance <= 5} continue
    $buffer setLocation $x $y
    incr centred
}
set centre_report [format "leaf buffers moved to their sinks' centre: %d (worst offset before %.1f um)" $centred $worst_offset]
puts $centre_report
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
set worst_offset 0.0
set far 0
foreach offset [leaf_offsets] {
    set worst_offset [expr {max($worst_offset, [lindex $offset 3])}]
    if {[lindex $offset 3] > 10} { incr far }
}
append centre_report [format ", after legalization %d over 10 um, worst %.1f um" $far $worst_offset]

# Constraints on the built tree
# Reading the SDC again gives the port delays the reference pins of the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Scan paths share the functional tree, so the repairs here also see them: scan_en is set free,
# and the hold repair then covers each chain's hops between clock branches.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Slow tree nets
# The tree builder times its nets with ideal clocks. With the tree built, some of its upper nets
# reach far-apart buffers from one driver, and their far sinks then see several times the slew
# of a leaf. Every clock net below the port whose sinks see more than 100 ps at the slow corner
# is split in two (split_clock_net), which keeps each sink's number of levels, in rounds
# until none is left.
set tree_slew 100.0
set tree_splits 0
set tree_worst_before 0.0
for {set tree_round 1} {$tree_round <= 6} {incr tree_round} {
    set slow_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
        set slew [clock_sink_slew $net]
        if {$tree_round == 1} { set tree_worst_before [expr {max($tree_worst_before, $slew)}] }
        if {$slew > $tree_slew} { lappend slow_nets $net }
    }
    if {![llength $slow_nets]} break
    foreach net $slow_nets {
        if {[split_clock_net $net] ne "NULL"} { incr tree_splits }
    }
    estimate_parasitics -placement
}
set tree_worst_after 0.0
set tree_slow_left 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set slew [clock_sink_slew $net]
    set tree_worst_after [expr {max($tree_worst_after, $slew)}]
    if {$slew > $tree_slew} { incr tree_slow_left }
}
set tree_slew_report [format "tree nets over %.0f ps of sink slew split: %d splits, worst %.1f ps before and %.1f ps after, %d nets still over" \
    $tree_slew $tree_splits $tree_worst_before $tree_worst_after $tree_slow_left]
puts $tree_slew_report

# Group balancing
# The tree builder balances the gates' clock pins by its own estimate of the subtrees below
# them, and in run 10 that put the big gated groups (the triangle unit's FMA, 357 registers)
# 130 ps before the lane words behind its delay buffers. Each group is brought towards the
# registers' mean, one step a round: a head more than 20 ps early gets a BUFx2 in front (about
# 37 ps at the slow corner), and a head more than 20 ps late moves up past the buffer that drives
# it, where that buffer is no slower than the head is late plus 20 ps and stands within 30 um.
# A late head that cannot move up goes to a nearby net of the ungated tree that reaches it
# earlier, two such heads a net at most.
# Every head that moves adds its clock pin to a net that feeds other branches, and a round
# judges all heads on the estimate made before it. So a head joins a net only while that net's
# sinks see at most 60 ps at the slow corner in the last estimate, and a net takes at most two
# heads a round.
set join_slew 60.0
proc may_join {net} {
    upvar 1 joined joined slews slews join_slew join_slew
    set name [$net getName]
    if {[dict exists $joined $name] && [dict get $joined $name] >= 2} { return 0 }
    if {![dict exists $slews $name]} { dict set slews $name [clock_sink_slew $net] }
    expr {[dict get $slews $name] <= $join_slew}
}
set groups [clock_groups clk]
set balance_report [list "before balancing: [lindex [group_summary $groups] 0]"]
set all_arrivals {}
dict for {head arrivals} $groups { lappend all_arrivals {*}$arrivals }
set balance_target [mean $all_arrivals]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set reach [ord::microns_to_dbu 30]
set tap_loads [dict create]
for {set round 1} {$round <= 8} {incr round} {
    set hops 0
    set moves 0
    set delays 0
    set taps {}
    set joined [dict create]
    set slews [dict create]
    dict for {head arrivals} [clock_groups clk] {
        set shift [expr {$balance_target - [mean $arrivals]}]
        set input [head_input $head]
        if {$shift > 20} {
            insert_clock_delay $input $delay_master
            incr delays
            continue
        }
        if {$shift >= -20} continue

        set driver [net_driver [$input getNet]]
        if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
            set upper [[$driver findITerm A] getNet]
            set upper_driver [net_driver $upper]
            set step [expr {[pin_arrival $input] - [pin_arrival [$driver findITerm A]]}]
            if {[llength [$upper getBTerms]] == 0 && $upper_driver ne "NULL" && $step <= 20 - $shift
                && [distance_um $head $upper_driver] <= 30 && [may_join $upper]} {
                $input disconnect
                $input connect $upper
                dict incr joined [$upper getName]
                incr hops
                continue
            }
        }
        if {$shift >= -25} continue

        if {![llength $taps]} { set taps [tree_taps clk] }
        set wanted [expr {[pin_arrival $input] + $shift}]
        lassign [$head getLocation] head_x head_y
        set best ""
        foreach tap $taps {
            lassign $tap net x y arrival
            set distance [expr {abs($x - $head_x) + abs($y - $head_y)}]
            if {$distance > $reach || $net eq [$input getNet]} continue
            if {[dict exists $tap_loads [$net getName]] && [dict get $tap_loads [$net getName]] >= 2} continue
            set gap [expr {$wanted - $arrival - 0.25 * [ord::dbu_to_microns $distance]}]
            if {$gap < -10} continue
            if {$best ne "" && $gap >= [lindex $best 1]} continue
            if {![may_join $net]} continue
            set best [list $net $gap]
        }
        if {$best eq "" || [lindex $best 1] > -$shift - 10} continue
        $input disconnect
        $input connect [lindex $best 0]
        dict incr tap_loads [[lindex $best 0] getName]
        dict incr joined [[lindex $best 0] getName]
        incr moves
    }
    estimate_parasitics -placement
    set groups [clock_groups clk]
    lappend balance_report "round $round, $hops heads up a buffer, $moves to a nearby net, $delays delay buffers: [lindex [group_summary $groups] 0]"
    if {$hops + $moves + $delays == 0} break
}
# Outlier leaves
# A register moved to a leaf buffer of its own beside it comes up to 70 ps before the rest of its
# group, since one BUFx4 with one load is faster than a leaf of thirty. Each BUFx2 in front of
# such a buffer adds about 37 ps.
set outlier_delays 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_outlier_* [$inst getName]]} continue
    set arrivals {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
        lappend arrivals [pin_arrival $iterm]
    }
    if {![llength $arrivals]} continue
    set count [expr {int(round(($balance_target - [mean $arrivals]) / 37.0))}]
    for {set stage 0} {$stage < $count} {incr stage} {
        insert_clock_delay [$inst findITerm A] $delay_master
        incr outlier_delays
    }
}
lappend balance_report "delay buffers in front of outlier leaves: $outlier_delays"

set swept [sweep_buffers 1]
detailed_placement
global_connect
estimate_parasitics -placement
set groups [clock_groups clk]
lappend balance_report "clock buffers left without loads removed: $swept"
lappend balance_report {*}[group_summary $groups]
puts [join $balance_report "\n"]

# Scan chains in clock-branch order
# The chains were stitched by place before the tree existed, so most hops joined flops of
# different leaf nets, whose clocks differ by up to the tree's spread. In run 7, 1,439 of the
# 1,611 hold misses at the slow corner before repair were scan inputs, and the repair put
# delay cells on them. Each chain keeps its flops and its last flop, which is no synchronizer
# first stage, and the others are ordered so that the flops of one leaf net follow each other,
# the leaf nets in nearest-neighbour order from scan_in. A hop into a leaf clocked more than
# 5 ps after the one it leaves misses hold at the fast corner by about that much, so such a
# hop counts 4 um for each ps over, and the order runs from late leaves to early ones where
# they lie close.
proc flop_point {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]
}

proc nearest_first {items x y {arrival 0.0}} {
    set order {}
    while {[llength $items] > 0} {
        set best 0
        set best_distance Inf
        set index 0
        foreach item $items {
            lassign [lindex $item 1] item_x item_y
            set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
            if {[llength $item] > 2} {
                set distance [expr {$distance + 4.0 * max(0.0, [lindex $item 2] - $arrival - 5.0)}]
            }
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        lappend order $item
        set items [lreplace $items $best $best]
        lassign [lindex $item 1] x y
        if {[llength $item] > 2} { set arrival [lindex $item 2] }
    }
    return $order
}

set flop_by_name [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flop_by_name [string map {\\ ""} [$inst getName]] $inst
    }
}
set chains [dict create]
set channel [open build/scan/chains.txt r]
foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line chain position name
    if {![dict exists $flop_by_name $name]} {
        error "scan flop $name of chain $chain is not in the database"
    }
    dict lappend chains $chain [dict get $flop_by_name $name]
}
close $channel

set reordered [open $out/chains.txt w]
puts $reordered "# Generated by flow/cts.tcl: chain, position from scan_in (0 first), flop, in clock-branch order"
puts $reordered "# Each SDFH passes its inverted QN to the next SI, so flop k holds the scan_in value inverted k times."
set hops_before 0
set hops_after 0
dict for {chain flops} $chains {
    set source [[[lindex $flops 0] findITerm SI] getNet]
    set last [lindex $flops end]
    set previous_leaf ""
    foreach inst $flops {
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr hops_before }
        set previous_leaf $leaf
    }

    # Leaf nets with their flops, each net at its flops' centre
    set members [dict create]
    foreach inst [lrange $flops 0 end-1] {
        dict lappend members [[$inst findITerm CLK] getNet] $inst
    }
    set groups {}
    dict for {leaf insts} $members {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $insts {
            lassign [flop_point $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $insts]
        set arrival [pin_arrival [[lindex $insts 0] findITerm CLK]]
        lappend groups [list $insts [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $arrival]
    }

    # Scan_in's net starts at its port buffer or the port
    set start_point {0 0}
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} { set start_point [flop_point [$iterm getInst]] }
    }
    foreach bterm [$source getBTerms] {
        set box [$bterm getBBox]
        set start_point [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }
    set order {}
    lassign $start_point x y
    foreach group [nearest_first $groups $x $y Inf] {
        set items {}
        foreach inst [lindex $group 0] {
            lappend items [list $inst [flop_point $inst]]
        }
        foreach item [nearest_first $items $x $y] {
            lappend order [lindex $item 0]
            lassign [lindex $item 1] x y
        }
    }
    lappend order $last

    # Restitch: every SI leaves its net, then joins the previous flop's QN net
    foreach inst $order {
        [$inst findITerm SI] disconnect
    }
    set previous $source
    set position 0
    set previous_leaf ""
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr hops_after }
        set previous_leaf $leaf
        puts $reordered "$chain $position [string map {\\ ""} [$inst getName]]"
        incr position
    }
}
close $reordered

# Buffers that fed only scan inputs now drive nothing
set removed [sweep_buffers 0]
set scan_report [format "scan hops between leaf nets: %d before the new order, %d after; %d buffers left without loads removed" \
    $hops_before $hops_after $removed]
puts $scan_report

# Spare cells
source flow/spare_cells.tcl
estimate_parasitics -placement


# Port registers against the mean
set port_list [port_registers]
set flop_mean [register_mean_arrival]
lassign [port_skew $port_list $flop_mean] port_worst port_worst_name
set port_report [format "port registers: %d, mean latency of clk registers %.1f ps, worst port register %+.1f ps at %s" \
    [llength $port_list] $flop_mean $port_worst $port_worst_name]
puts $port_report

set file [open $out/cts.rpt w]
puts $file [join $sram_report "\n"]
puts $file $outlier_report
puts $file $collapse_report
puts $file $centre_report
puts $file $scan_report
puts $file $spare_report
puts $file $tree_slew_report
puts $file [join $balance_report "\n"]
puts $file $port_report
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
# Hold is repaired here only to zero slack on placement estimates. The route stage repairs it
# again with 12 ps of margin on global-route parasitics, and in run 10 a 6 ps margin here put in
# 1,414 delay cells, many of which that later repair would have placed anyway. The HB delay
# cells, which the flow's *xp* pattern bars, are freed for hold repair in LVT and RVT, since they
# give more delay for their area than BUFx2. There were none in the design before this repair.
set start [clock seconds]
repair_timing -setup -setup_margin 0 -verbose
set setup_seconds [expr {[clock seconds] - $start}]
set start [clock seconds]
proc hb_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match HB* [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}
set hb_before [hb_cells]
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
repair_timing -hold -hold_margin 0 -verbose
set_dont_use $flow_dont_use
set hold_seconds [expr {[clock seconds] - $start}]

# Slow leaves
# A leaf whose flops see over 50 ps of clock slew at the slow corner gets a BUFx16f driver. In
# run 9 the worst estimate here was 58.9 ps, and sign-off read 60.9 ps at the typical corner.
estimate_parasitics -placement
set strong_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set upsized [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= 50} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set driver [leaf_driver [[$inst findITerm CLK] getNet]]
    if {$driver eq "NULL" || [[$driver getMaster] getName] ne "BUFx12_ASAP7_75t_L"} continue
    dict set upsized [$driver getName] $driver
}
dict for {name driver} $upsized {
    $driver swapMaster $strong_buffer
}
set upsize_report "leaf buffers over 50 ps of clock slew made BUFx16f: [dict size $upsized]"
puts $upsize_report

# Legalization
detailed_placement
# No optimize_mirroring: from one input it flipped a different few cells in different builds,
# at eight threads (tests/repro/mirroring_threads.sh) and at one within a full stage, and every
# later stage then differs. It saved about 1% of wire length.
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
# Clock slew at the register pins, worst of both corners, against sign-off's 60 ps
set worst_slew 0.0
set worst_pin ""
set slow_pins 0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > 50} { incr slow_pins }
}
puts $file "HB cells: $hb_before before the hold repair, [hb_cells] after it"
puts $file $upsize_report
puts $file [format "clock slew at registers: worst %.1f ps at %s, %d pins over 50 ps" $worst_slew $worst_pin $slow_pins]
# Clock slew at the clock gates' and tree buffers' inputs, against the tree nets' 100 ps
set worst_slew 0.0
set worst_pin ""
set slow_pins 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![regexp {^(ICG|BUF)} [[[$iterm getInst] getMaster] getName]]} continue
        set pin [iterm_pin $iterm]
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $tree_slew} { incr slow_pins }
    }
}
puts $file [format "clock slew at gate and buffer inputs: worst %.1f ps at %s, %d pins over %.0f ps" $worst_slew $worst_pin $slow_pins $tree_slew]
set buffers 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { incr buffers }
}
puts $file "clock buffers: $buffers"
puts $file [format "run time: tree %d s, setup repair %d s, hold repair %d s" $tree_seconds $setup_seconds $hold_seconds]
close $file
