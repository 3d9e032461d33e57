# Timing ECO on the routed database

source flow/settings.tcl
source flow/clock_branches.tcl
# The stage runs in rounds (mk/backend.mk). The first reads the routed database and the route
# stage's extraction; each later round reads the round before it, with that round's extraction
# after its reroute, and is run only when that round's own timing still misses.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round == 1} {
    set input_odb build/route/plane_setup.odb
    set input_spef build/route/plane_setup.spef
} else {
    set input_odb build/eco/round[expr {$eco_round - 1}]/plane_setup.odb
    set input_spef build/eco/round[expr {$eco_round - 1}]/after.spef
}
set out build/eco/round$eco_round
file mkdir $out
set_thread_count $threads

# Corners and constraints
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [concat $libs($corner) $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $input_odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Scan paths share the functional tree, so the repairs here also see them: scan_en is set free,
# and the hold repair then covers each chain's hops between clock branches.
unset_case_analysis [get_ports scan_en]
source $set_rc
set_dont_use $flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Extracted parasitics of the route stage
# Extraction in this session would drop the router's patches from the wires, and the detailed
# route below would then find them missing on every net (run 8: 1,289,384 markers in its first
# pass), so the route stage's own extraction is read instead.
foreach corner {slow fast} {
    read_spef -corner $corner $input_spef
}

# The release aims at 20 ps of setup at the slow corner, above the spread of independent builds,
# so the round repairs setup up to that margin. Only a negative slack calls another round.
set setup_margin 20.0
set file [open $out/eco.rpt w]
set misses 0
foreach corner {slow fast} {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts $file [format "before, %s: setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $corner \
        $setup [sta::total_negative_slack -max -corner $corner] $hold [sta::total_negative_slack -min -corner $corner]]
    if {$setup < $setup_margin || $hold < 0} { incr misses }
}
# Sign-off's limit is 55.5 ps. The stage acts from 40 ps, so that the release's aim of 45 ps
# holds on sign-off's own extraction.
set port_limit 40.0
set port_registers [port_registers]
set port_mean [register_mean_arrival]
lassign [port_skew $port_registers $port_mean] port_worst port_worst_name
puts $file [format "before, port registers: %d, mean latency of clk registers %.1f ps, worst %+.1f ps at %s" \
    [llength $port_registers] $port_mean $port_worst $port_worst_name]
if {abs($port_worst) > $port_limit} { incr misses }

# Signal slew against 290 ps
# The cells allow 320 ps. In run 10 sign-off read 331 ps at the fast corner on the 110 loads of
# a placement buffer's net in the crossbar, which the route stage's repair at global route had
# left under the limit, so this stage repairs from 290 ps.
set_max_transition 290 [current_design]
tee -quiet -variable slew_text {report_check_types -max_slew -violators}
set slew_pins [regexp -all {\(VIOLATED\)} $slew_text]
puts $file "before, signal pins over 290 ps of slew: $slew_pins"
if {$slew_pins > 0} { incr misses }

# Clock pin slew
# Sign-off allows 60 ps at the typical corner. On run 12's leaf nets the slow corner read 7 to 21%
# above the typical one, so a clock net on which a register's clock pin sees more than 55 ps at the
# slow corner is split.
# The worst of them had a 25 ps edge at its BUFx12 and 73 ps at the far flops, from the wire's
# resistance, so a larger driver would not have served.
set clock_slew_limit 55.0
proc slow_clock_nets {limit} {
    set nets [dict create]
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew <= $limit} continue
        set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
        dict lappend nets [[$iterm getNet] getName] $slew
    }
    set result {}
    dict for {name slews} $nets {
        lappend result [list [[ord::get_db_block] findNet $name] [tcl::mathfunc::max {*}$slews] [llength $slews]]
    }
    return $result
}
set slow_clocks [slow_clock_nets $clock_slew_limit]
set clock_slew_pins 0
foreach entry $slow_clocks {
    lassign $entry net worst count
    incr clock_slew_pins $count
    puts $file [format "before, clock net %s: %d sinks over %.0f ps, worst %.1f ps" [$net getName] $count $clock_slew_limit $worst]
}
puts $file "before, clock pins over $clock_slew_limit ps of slew: $clock_slew_pins"
if {$clock_slew_pins > 0} { incr misses }

# Clock gates' and tree buffers' clock inputs
# Sign-off holds these pins to the cells' 320 ps, at every corner, and read 3% more at the fast
# corner than at the slow one on a tree net's gates. The tree stage splits tree nets over 100 ps
# on its estimate; a clock net on which a gate's or buffer's input sees more than 150 ps at the
# slow corner here is split too.
set tree_slew_limit 150.0
proc slow_tree_nets {limit} {
    set result {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
        set slews {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![regexp {^(ICG|BUF)} [[[$iterm getInst] getMaster] getName]]} continue
            set slew [get_property [iterm_pin $iterm] slew_max]
            if {$slew > $limit} { lappend slews $slew }
        }
        if {[llength $slews]} { lappend result [list $net [tcl::mathfunc::max {*}$slews] [llength $slews]] }
    }
    return $result
}
set tree_slew_pins 0
set slow_names [lmap entry $slow_clocks {[lindex $entry 0] getName}]
foreach entry [slow_tree_nets $tree_slew_limit] {
    lassign $entry net worst count
    incr tree_slew_pins $count
    puts $file [format "before, clock net %s: %d gate and buffer inputs over %.0f ps, worst %.1f ps" [$net getName] $count $tree_slew_limit $worst]
    if {[$net getName] ni $slow_names} { lappend slow_clocks $entry }
}
puts $file "before, gate and buffer clock inputs over $tree_slew_limit ps of slew: $tree_slew_pins"
if {$tree_slew_pins > 0} { incr misses }
close $file

if {$misses == 0} {
    # Nothing to repair, so the routed database passes through unchanged.
    # The copy keeps the source's time in whole seconds, which make would take as out of date.
    file copy -force $input_odb $out/plane_setup.odb
    file mtime $out/plane_setup.odb [clock seconds]
    set file [open $out/eco.rpt a]
    puts $file "no setup, hold, port skew or slew miss, database unchanged"
    puts $file "misses after: 0"
    close $file
    exit
}

# Connections before the repair
# A net is rerouted when its pins change or any instance on it moves or changes master.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set before [$net getName] [net_pins $net] }
}
# Masters are taken here, since a cell that the repair resizes must move off its neighbours.
set existing [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set masters [$inst getName] [[$inst getMaster] getName] }
}

# Repair
# Only the filler cells come out. remove_fillers would take the decap cells too, since both are
# CORE SPACER.
set start [clock seconds]
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}
global_route -start_incremental

# Port registers off their mean
# A late register moves to the nearest clock net of its own branch (below the same gate or port)
# whose driver is within 80 um and reaches its output up to 40 ps before the mean. Early registers of one net
# get a BUFx4 of their own in front of them, about 30 ps at the slow corner.
# The first round balances every port register over 35 ps off once the stage acts at all. A
# later round serves the last few timing misses and touches the tree only where the worst
# port register is over the limit.
set balance_ports [expr {$eco_round == 1 || abs($port_worst) > $port_limit}]
set drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set driver [$iterm getInst]
            set arrival [clock_latency [get_pins "[$driver getName]/Y"]]
            lappend drivers [list $net $driver $arrival [clock_root $net]]
        }
    }
}
set port_moved 0
set early_nets [dict create]
foreach register $port_registers {
    if {!$balance_ports} break
    lassign $register name arrival
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$arrival < $port_mean - 35} {
        dict lappend early_nets [$net getName] $inst
        continue
    }
    if {$arrival <= $port_mean + 35} continue
    set root [clock_root $net]
    lassign [$inst getLocation] x y
    set best ""
    foreach candidate $drivers {
        lassign $candidate candidate_net driver driver_arrival candidate_root
        if {$candidate_root ne $root || $driver_arrival < $port_mean - 40 || $driver_arrival > $port_mean - 5} continue
        lassign [$driver getLocation] driver_x driver_y
        set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
        if {$distance <= 80 && ($best eq "" || $distance < [lindex $best 1])} { set best [list $candidate_net $distance] }
    }
    if {$best eq ""} continue
    $clock_pin disconnect
    $clock_pin connect [lindex $best 0]
    incr port_moved
}

set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_buffers 0
set port_index 0
dict for {net_name insts} $early_nets {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    while {[$block findInst port_clkbuf_$port_index] ne "NULL"} { incr port_index }
    set buffer [odb::dbInst_create $block $port_buffer_master port_clkbuf_$port_index]
    set net [odb::dbNet_create $block port_clknet_$port_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm Y] connect $net
    foreach inst $insts {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
    $buffer setPlacementStatus PLACED
    incr port_buffers
}
puts "port registers: $port_moved moved to an earlier clock net, $port_buffers buffers in front of early ones"

# Clock nets over the slew limit
# Each is split in two (split_clock_net).
set relocated [dict create]
set clock_splits 0
# Names go on from those of earlier rounds.
set split_index 0
foreach entry $slow_clocks {
    set net [lindex $entry 0]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        puts "clock net [$net getName] has no buffer driver and is left as it is"
        continue
    }
    if {[split_clock_net $net] eq "NULL"} continue
    dict set relocated [$driver getName] 1
    incr clock_splits
}
puts "clock nets split for slew: $clock_splits"

repair_design -verbose
repair_timing -setup -setup_margin $setup_margin -verbose
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
# The reroute takes up to 6.2 ps of hold at the fast corner from the repair's estimate (run 13),
# so the repair aims at 9 ps.
repair_timing -hold -hold_margin 9 -verbose

# Hold endpoints that repair_timing leaves (RSZ-0064) get a delay cell of their own, where setup
# has room for it.
set mends 0
for {set round 0} {$round < 3} {incr round} {
    tee -quiet -variable text {report_checks -path_delay min -slack_max 0 -format end -group_path_count 1000}
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin]
            && [get_property [get_pins $pin] slack_max] > 100} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} break
    foreach pin $pins {
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [get_pins $pin] \
            -buffer_name hold_mend_$mends -net_name hold_mend_net_$mends
        incr mends
    }
}
set_dont_use $flow_dont_use

# Legalization of the repair's cells
# The placer of this session keeps the view of the cells that it took before the repair, so it
# moved none of the new cells and left them on top of others (run 8: "Total cells: 0", 121
# overlaps, DPL-0033). Each new or resized cell goes instead to the nearest free gap of a row
# around it, one site clear of its neighbours, and every other cell stays where it is.
set moving {}
set is_moving [dict create]
# A cell resized to the same width or narrower (a Vt swap) keeps its place.
foreach inst [$block getInsts] {
    set name [$inst getName]
    set grown 0
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        set grown [expr {[[$inst getMaster] getWidth] > [[[ord::get_db] findMaster [dict get $masters $name]] getWidth]}]
    }
    if {![dict exists $existing $name] || [dict exists $relocated $name] || $grown} {
        lappend moving $inst
        dict set is_moving $name 1
    }
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
# Rows are cut around the macros, so one height can hold several rows.
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$row getOrient] [$box xMin] [$box xMax]]
}
set row_ys [lsort -integer [dict keys $rows]]
set first_row [lindex $row_ys 0]

# Taken intervals of every row, from the cells that stay and the placement blockages
set taken [dict create]
set boxes {}
foreach inst [$block getInsts] {
    if {[dict exists $is_moving [$inst getName]]} continue
    lappend boxes [$inst getBBox]
}
foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
}
foreach box $boxes {
    set low [expr {int(floor(double([$box yMin] - $first_row) / $row_height))}]
    set high [expr {int(ceil(double([$box yMax] - $first_row) / $row_height)) - 1}]
    for {set index [expr {max($low, 0)}]} {$index <= $high} {incr index} {
        dict lappend taken [expr {$first_row + $index * $row_height}] [list [$box xMin] [$box xMax]]
    }
}

proc gap_position {row_y width target} {
    global rows taken site_width
    set best ""
    foreach segment [dict get $rows $row_y] {
        set x [segment_gap $row_y $segment $width $target]
        if {$x ne "" && ($best eq "" || abs([lindex $x 0] - $target) < abs([lindex $best 0] - $target))} {
            set best $x
        }
    }
    return $best
}

proc segment_gap {row_y segment width target} {
    global taken site_width
    lassign $segment orient row_start row_end
    set spans {}
    if {[dict exists $taken $row_y]} {
        foreach span [lsort -integer -index 0 [dict get $taken $row_y]] {
            if {[lindex $span 1] > $row_start && [lindex $span 0] < $row_end} { lappend spans $span }
        }
    }
    set best ""
    set free_from $row_start
    foreach span [concat $spans [list [list [expr {$row_end + $site_width}] [expr {$row_end + $site_width}]]]] {
        lassign $span span_start span_end
        set low [expr {$free_from == $row_start ? $row_start : $free_from + $site_width}]
        set high [expr {min($span_start - $site_width, $row_end) - $width}]
        set low [expr {$row_start + int(ceil(double($low - $row_start) / $site_width)) * $site_width}]
        if {$high >= $low} {
            set x [expr {min(max($target, $low), $high)}]
            set x [expr {$row_start + int(floor(double($x - $row_start) / $site_width)) * $site_width}]
            if {$x < $low} { set x $low }
            if {$x <= $high && ($best eq "" || abs($x - $target) < abs([lindex $best 0] - $target))} {
                set best [list $x $orient]
            }
        }
        set free_from [expr {max($free_from, $span_end)}]
    }
    return $best
}

set legalized 0
foreach inst $moving {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row_y $row_ys {
        if {abs($row_y - $y) > 40 * $row_height} continue
        set found [gap_position $row_y $width $x]
        if {$found eq ""} continue
        lassign $found gap orient
        set distance [expr {abs($gap - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $gap $row_y $orient] }
    }
    if {$best eq ""} {
        error "no free gap within 40 rows of [$inst getName] at [$inst getLocation]"
    }
    lassign $best distance gap row_y orient
    $inst setOrient $orient
    $inst setLocation $gap $row_y
    $inst setPlacementStatus PLACED
    dict lappend taken $row_y [list $gap [expr {$gap + $width}]]
    incr legalized
}
puts "legalized by script: $legalized cells"
check_placement -verbose

set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr changed
    }
}
# Nets of the cells next to a new or moved cell in its row lose their wires as well, because the
# new neighbour can take the access point that an old wire reaches (DRT-1231 in run 9).
set row_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {20 * $site_width}]
set neighbours 0
foreach inst $moving {
    set box [$inst getBBox]
    if {![dict exists $row_cells [$box yMin]]} continue
    foreach cell [dict get $row_cells [$box yMin]] {
        lassign $cell x_min x_max other
        if {$other eq $inst || $x_max < [$box xMin] - $reach || $x_min > [$box xMax] + $reach} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr neighbours
            }
        }
    }
}
puts "neighbour nets unrouted: $neighbours"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
set repair_seconds [expr {[clock seconds] - $start}]

proc marker_nets {report} {
    set names {}
    if {![file exists $report]} { return $names }
    set channel [open $report r]
    foreach line [split [read $channel] "\n"] {
        if {![string match "*srcs:*" $line]} continue
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni {VDD VSS} && $name ni $names} { lappend names $name }
        }
    }
    close $channel
    return $names
}

# Reroute and fill
# The router can stop on a pin of a net that the ECO left alone, whose old wire now blocks every
# access point to it (DRT-1231, run 9: two flop D pins beside new cells). Those nets lose their
# wires too and the route runs again.
# Split clock nets put large buffers among dense flops, and the router then could not clear
# its markers around them with the old wires in place (57 and 178 markers left on run 12's
# database, the same 178 after the nets named in them were routed again). The first round
# routes every signal net again from the guides when it splits clock nets. A later round, which
# splits few if any, keeps the wires and their hold timing, and routes everything again only
# when its markers stay after one more try. In run 13's trials the fast corner's hold came out
# 1.6 to 3.6 ps under the repair's estimate after an incremental route and 6.2 ps under it after
# a full one.
proc destroy_signal_wires {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

set start [clock seconds]
set access_retries 0
set marker_retries 0
set full_reroute 0
if {$clock_splits > 0 && $eco_round == 1} {
    puts "full reroute: wires of [destroy_signal_wires] nets removed"
    set full_reroute 1
}
set log_offset [expr {[file exists $out/eco.log] ? [file size $out/eco.log] : 0}]
while 1 {
    file delete -force $out/drc.rpt
    if {[catch {tee -variable route_text [list detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1]} message]} {
        set text [expr {[info exists route_text] ? $route_text : ""}]
        if {[file exists $out/eco.log]} {
            set channel [open $out/eco.log r]
            seek $channel $log_offset
            append text [read $channel]
            close $channel
            set log_offset [file size $out/eco.log]
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {![llength $pins]} { error $message }
        if {$access_retries >= 3} {
            if {$full_reroute} { error $message }
            puts "full reroute: wires of [destroy_signal_wires] nets removed"
            set full_reroute 1
            continue
        }
        foreach {line pin} $pins {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} { error "no instance for $pin" }
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            puts "access retry: wire of [$net getName] removed for $pin"
        }
        incr access_retries
        continue
    }

    set marker_nets [marker_nets $out/drc.rpt]
    if {![llength $marker_nets]} break
    if {$marker_retries < 1} {
        foreach name $marker_nets {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "router marker names net $name, which the block does not hold" }
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        puts "marker retry: wires of [llength $marker_nets] nets removed"
        incr marker_retries
        continue
    }
    if {$full_reroute} break
    puts "full reroute: wires of [destroy_signal_wires] nets removed"
    set full_reroute 1
}
set detailed_seconds [expr {[clock seconds] - $start}]
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $out/plane_setup.odb

# Reports
# Extraction comes after write_db, because it drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/after.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/after.spef
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $out/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end > $out/hold_fast.rpt
set markers 0
if {[file exists $out/drc.rpt]} {
    set channel [open $out/drc.rpt r]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" $line]} { incr markers }
    }
    close $channel
}
set file [open $out/eco.rpt a]
foreach corner {slow fast} {
    puts $file [format "after, %s: setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
set port_mean [register_mean_arrival]
lassign [port_skew [port_registers] $port_mean] port_worst port_worst_name
puts $file [format "after, port registers: mean latency of clk registers %.1f ps, worst %+.1f ps at %s" $port_mean $port_worst $port_worst_name]
tee -quiet -variable slew_text {report_check_types -max_slew -violators}
puts $file "after, signal pins over 290 ps of slew: [regexp -all {\(VIOLATED\)} $slew_text]"
set clock_slew_pins 0
foreach entry [slow_clock_nets $clock_slew_limit] {
    incr clock_slew_pins [lindex $entry 2]
}
puts $file "after, clock pins over $clock_slew_limit ps of slew: $clock_slew_pins"
set tree_slew_pins 0
foreach entry [slow_tree_nets $tree_slew_limit] {
    incr tree_slew_pins [lindex $entry 2]
}
puts $file "after, gate and buffer clock inputs over $tree_slew_limit ps of slew: $tree_slew_pins"
puts $file "port registers moved: $port_moved, buffers in front of early ones: $port_buffers, clock nets split: $clock_splits"
puts $file "hold delay cells added by hand: $mends, rerouted nets: $changed, neighbour nets unrouted: $neighbours, routes again after DRT-1231: $access_retries, after router markers: $marker_retries, every signal net routed again: [expr {$full_reroute ? "yes" : "no"}], detailed route markers: $markers"
puts $file [format "run time: repair %d s, detailed route %d s" $repair_seconds $detailed_seconds]
# Misses left for another round
set misses_after 0
foreach corner {slow fast} {
    if {[sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < 0} { incr misses_after }
}
if {abs($port_worst) > $port_limit} { incr misses_after }
if {[regexp -all {\(VIOLATED\)} $slew_text] > 0} { incr misses_after }
if {$clock_slew_pins > 0} { incr misses_after }
if {$tree_slew_pins > 0} { incr misses_after }
puts $file "misses after: $misses_after"
close $file
