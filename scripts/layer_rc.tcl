# Wire length per layer of every routed net, and the RC values that the flow's estimates use

source flow/settings.tcl
set build $::env(BREAKDOWN_BUILD)
set out $::env(BREAKDOWN_OUT)
file mkdir $out

proc fail {message} {
    puts "FAIL layer_rc: $message"
    exit 1
}

set final_odb [expr {[info exists ::env(BREAKDOWN_FINAL)] ? $::env(BREAKDOWN_FINAL) : "$build/metal_eco/plane_setup.odb"}]
if {![file exists $final_odb]} { fail "$final_odb is missing" }

# The estimates need a timing scene, so the slow corner is read.
foreach lib [concat $libs(slow) $macro_libs] {
    read_liberty $lib
}
read_db $final_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] <= 7} { lappend layers [$layer getName] }
}
if {$layers ne {M1 M2 M3 M4 M5 M6 M7}} { fail "routing layers of $final_odb are $layers, not M1 to M7" }

# Flow values
# ohm/m and F/m from the estimator, written as ohm/um and fF/um
proc rc_text {resistance capacitance} {
    format "%9.3f %9.4f" [expr {$resistance * 1e-6}] [expr {$capacitance * 1e9}]
}
set scene [sta::cmd_scene]
set file [open $out/layer_rc_flow.txt w]
puts $file "# RC values of the estimates (ohm/um, fF/um)"
puts $file [format "%-26s %9s %9s" source resistance capacitance]
foreach name $layers {
    lassign [est::dblayer_wire_rc [$tech findLayer $name]] resistance capacitance
    puts $file [format "%-26s %s" "database_$name" [rc_text $resistance $capacitance]]
}
source $set_rc
foreach name $layers {
    set layer [$tech findLayer $name]
    puts $file [format "%-26s %s" "set_layer_rc_$name" [rc_text [est::layer_resistance $layer $scene] \
        [est::layer_capacitance $layer $scene]]]
}
puts $file [format "%-26s %s" set_wire_rc_signal [rc_text [est::wire_signal_resistance $scene] \
    [est::wire_signal_capacitance $scene]]]
puts $file [format "%-26s %s" set_wire_rc_clock [rc_text [est::wire_clk_resistance $scene] \
    [est::wire_clk_capacitance $scene]]]
set_wire_rc -clock -layer M5
puts $file [format "%-26s %s" set_wire_rc_clock_layer_M5 [rc_text [est::wire_clk_resistance $scene] \
    [est::wire_clk_capacitance $scene]]]
close $file

# Wires of every net
# Segment lengths are taken between the path points, so the end extensions and the router's
# patches count for nothing. Vias are counted by their lower metal (V1 joins M1 and M2).
set start [clock seconds]
set index_of [dict create]
set position 0
foreach name $layers {
    dict set index_of $name $position
    incr position
}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set file [open $out/layer_wires.txt w]
puts $file "# Wire length per layer (um) and vias per cut of every routed net in $final_odb"
puts $file "net type pins [join $layers " "] [join {V1 V2 V3 V4 V5 V6} " "]"
set routed 0
set layer_totals {0 0 0 0 0 0 0}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set lengths {0 0 0 0 0 0 0}
    set vias {0 0 0 0 0 0}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        set point [$path cget -point]
        set x [$point getX]
        set y [$point getY]
        while {[$iterator getNextShape $shape]} {
            set layer [$shape cget -layer]
            set shape_box [$shape cget -shape]
            if {[$shape_box isVia]} {
                set via [$shape_box getTechVia]
                if {$via eq "NULL"} { set via [$shape_box getVia] }
                set bottom [[$via getBottomLayer] getName]
                if {![dict exists $index_of $bottom]} { fail "via on [$net getName] has no routing layer below" }
                lset vias [dict get $index_of $bottom] [expr {[lindex $vias [dict get $index_of $bottom]] + 1}]
            } else {
                set point [$shape cget -point]
                set length [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
                set index [dict get $index_of [$layer getName]]
                lset lengths $index [expr {[lindex $lengths $index] + $length}]
            }
            set point [$shape cget -point]
            set x [$point getX]
            set y [$point getY]
        }
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set microns [lmap length $lengths {format %.3f [expr {double($length) / $dbu}]}]
    # A clock net with a load other than a buffer is a leaf net (registers, gates and SRAMs).
    set type [$net getSigType]
    if {$type eq "CLOCK"} {
        set type CLOCK_TREE
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set type CLOCK_LEAF
            }
        }
    }
    puts $file "[string map {\\ ""} [$net getName]] $type $pins [join $microns " "] [join $vias " "]"
    incr routed
    set layer_totals [lmap total $layer_totals length $lengths {expr {$total + $length}}]
}
close $file
if {$routed == 0} { fail "$final_odb has no routed nets" }

# Totals against the global router's own count by layer
tee -quiet -variable summary {report_wire_length -summary -detailed_route}
foreach name $layers total $layer_totals {
    set microns [expr {double($total) / $dbu}]
    if {$microns == 0} continue
    if {![regexp "\n$name\\s+(\[0-9.\]+)um" $summary -> reported]} { fail "the router's summary has no length for $name" }
    puts [format "layer_rc: %s %.1f um between path points, %.1f um by the router's summary" $name $microns $reported]
    if {abs($microns - $reported) > 0.01 * $reported} { fail "$name lengths differ by over 1% from the router's summary" }
}
puts "layer_rc: $routed routed nets, [expr {[clock seconds] - $start}] s"
puts "layer_rc: written to $out/layer_wires.txt and $out/layer_rc_flow.txt"
