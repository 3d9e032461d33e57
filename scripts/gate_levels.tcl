# Clock level under every clock gate of the final database

source flow/settings.tcl
set build $::env(BREAKDOWN_BUILD)
set out $::env(BREAKDOWN_OUT)
file mkdir $out

proc fail {message} {
    puts "FAIL gate_levels: $message"
    exit 1
}

proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

set final_odb [expr {[info exists ::env(BREAKDOWN_FINAL)] ? $::env(BREAKDOWN_FINAL) : "$build/metal_eco/plane_setup.odb"}]
if {![file exists $final_odb]} { fail "$final_odb is missing" }
set spef [file rootname $final_odb].spef
if {![file exists $spef]} { fail "$spef is missing" }
if {[file mtime $spef] < [file mtime $final_odb]} { fail "$spef is older than $final_odb" }

# One corner only, the slow one
foreach lib [concat $libs(slow) $macro_libs] {
    read_liberty $lib
}
read_db $final_odb
set ::clock_tree_built 1
read_sdc constraints/plane_setup_func.sdc
source $set_rc
if {[catch {read_spef $spef} message]} { fail "$spef does not read: $message" }
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Spare gates and unused inputs drive nets without wires, so a few hundred drivers stay unannotated.
tee -quiet -variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { fail "no annotation count after $spef" }
if {$unannotated > 0.01 * [llength [$block getNets]]} { fail "$unannotated drivers have no parasitics from $spef" }

# Routed length between the wire's path points
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
proc wire_um {net} {
    global dbu path_iterator wire_path wire_shape
    set wire [$net getWire]
    if {$wire eq "NULL"} { fail "clock net [$net getName] has no wires" }
    set length 0
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $wire_path]} {
        set point [$wire_path cget -point]
        set x [$point getX]
        set y [$point getY]
        while {[$path_iterator getNextShape $wire_shape]} {
            set point [$wire_shape cget -point]
            if {![[$wire_shape cget -shape] isVia]} {
                incr length [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
            }
            set x [$point getX]
            set y [$point getY]
        }
    }
    expr {double($length) / $dbu}
}

# Walk down from each gate's output to its registers
# Buffers, inverters and HB cells all count as buffers, and the walk stops at registers, SRAMs and
# other gates.
set rows {}
foreach gate [$block getInsts] {
    set master [[$gate getMaster] getName]
    if {![string match ICG* $master]} continue
    set output [$gate findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { fail "gate [$gate getName] drives no net" }
    set gclk [$output getNet]
    set buffers 0
    set levels 0
    set leaves 0
    set tree_wire 0.0
    set pins {}
    set gates_below 0
    set others 0
    set front [list [list $gclk 0]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net depth
            set tree_wire [expr {$tree_wire + [wire_um $net]}]
            set leaf 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set name [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|HB)} $name]} {
                    incr buffers
                    set below [[$inst findITerm Y] getNet]
                    if {$below ne "NULL"} { lappend next [list $below [expr {$depth + 1}]] }
                } elseif {[regexp {^(SDF|DFF)} $name] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend pins "[$inst getName]/CLK"
                    set leaf 1
                    set levels [expr {max($levels, $depth)}]
                } elseif {[string match ICG* $name]} {
                    incr gates_below
                } else {
                    incr others
                }
            }
            if {$leaf && $depth > 0} { incr leaves }
        }
        set front $next
    }

    set slews {}
    foreach name $pins {
        set slew [get_property [get_pins $name] slew_max]
        if {![string is double -strict $slew]} { fail "no slew at $name" }
        lappend slews $slew
    }
    set clocks [get_property [get_pins "[$gate getName]/GCLK"] clocks]
    set clock [expr {[llength $clocks] == 1 ? [get_property [lindex $clocks 0] name] : [llength $clocks]}]
    lappend rows [list [string map {\\ ""} [$gate getName]] $master $clock $buffers $levels $leaves [llength $pins] \
        $gates_below $others $slews [wire_um $gclk] $tree_wire]
}
if {![llength $rows]} { fail "$final_odb has no clock gates" }

set file [open $out/gate_levels.txt w]
puts $file [format "%-88s %-22s %-5s %7s %6s %12s %9s %5s %6s %9s %9s %9s %9s" gate master clock buffers levels \
    leaf_buffers registers gates others slew_max slew_mean gclk_um tree_um]
foreach row [lsort -dictionary -index 0 $rows] {
    lassign $row name master clock buffers levels leaves registers gates_below others slews gclk_wire tree_wire
    if {[llength $slews]} {
        set worst [format %9.1f [tcl::mathfunc::max {*}$slews]]
        set average [format %9.1f [mean $slews]]
    } else {
        set worst [format %9s -]
        set average [format %9s -]
    }
    puts $file [format "%-88s %-22s %-5s %7d %6d %12d %9d %5d %6d %s %s %9.1f %9.1f" $name $master $clock $buffers \
        $levels $leaves $registers $gates_below $others $worst $average $gclk_wire $tree_wire]
}
close $file

# Summaries
proc histogram {file title rows index} {
    set count [dict create]
    foreach row $rows {
        dict incr count [lindex $row $index]
    }
    puts $file $title
    foreach key [lsort -integer [dict keys $count]] {
        puts $file [format "  %4d %6d" $key [dict get $count $key]]
    }
    puts $file ""
}

set file [open $out/gate_summary.txt w]
puts $file "# Clock gates of $final_odb with $spef, slow corner: [llength $rows] gates"
puts $file ""
histogram $file "Buffers between gate and registers (buffers, gates):" $rows 3
histogram $file "Leaf buffers, the buffers that drive registers (buffers, gates):" $rows 5
histogram $file "Buffers in series from gate to the farthest register (levels, gates):" $rows 4
set masters [dict create]
foreach row $rows { dict incr masters [lindex $row 1] }
puts $file "Gates by master:"
dict for {master count} $masters {
    puts $file [format "  %-24s %6d" $master $count]
}
puts $file ""
set fanouts [lmap row $rows {lindex $row 6}]
puts $file [format "Registers per gate: %d to %d, mean %.1f, %d registers in all" [tcl::mathfunc::min {*}$fanouts] \
    [tcl::mathfunc::max {*}$fanouts] [mean $fanouts] [tcl::mathop::+ {*}$fanouts]]
set worst {}
set averages {}
foreach row $rows {
    set slews [lindex $row 9]
    if {![llength $slews]} continue
    lappend worst [tcl::mathfunc::max {*}$slews]
    lappend averages [mean $slews]
}
if {![llength $worst]} { fail "no gate clocks a register" }
puts $file [format "Worst clock slew at a gate's registers: %.1f to %.1f ps, mean %.1f ps" \
    [tcl::mathfunc::min {*}$worst] [tcl::mathfunc::max {*}$worst] [mean $worst]]
puts $file [format "Mean clock slew at a gate's registers: %.1f to %.1f ps" [tcl::mathfunc::min {*}$averages] \
    [tcl::mathfunc::max {*}$averages]]
set nested [llength [lsearch -all -not -exact [lmap row $rows {lindex $row 7}] 0]]
set with_others [llength [lsearch -all -not -exact [lmap row $rows {lindex $row 8}] 0]]
puts $file "Gates with another gate below: $nested, with other loads (SRAMs and others): $with_others"
set gclk_wires [lmap row $rows {lindex $row 10}]
puts $file [format "Gate output net wire: %.1f to %.1f um, mean %.1f um" [tcl::mathfunc::min {*}$gclk_wires] \
    [tcl::mathfunc::max {*}$gclk_wires] [mean $gclk_wires]]
close $file
puts "gate_levels: [llength $rows] gates written to $out/gate_levels.txt and $out/gate_summary.txt"
