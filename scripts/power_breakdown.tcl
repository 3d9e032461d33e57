# Standard-cell power by class and by clock gate, for the workload and the idle window

source flow/settings.tcl
set scope power_tb/bench/dut
set tolerance_pct 0.1

# Inputs
foreach name {BREAKDOWN_DATABASE BREAKDOWN_STEADY_VCD BREAKDOWN_IDLE_VCD BREAKDOWN_REFERENCE} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL power_breakdown: $name is not set or its file is missing"
        exit 1
    }
}
set database $::env(BREAKDOWN_DATABASE)
set spef [file rootname $database].spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
    puts "FAIL power_breakdown: no extraction $spef as new as $database"
    exit 1
}
set out [expr {[info exists ::env(BREAKDOWN_DIR)] ? $::env(BREAKDOWN_DIR) : "build/breakdown/power"}]
file mkdir $out

# Figures of scripts/idle_power.tcl on the same database and dumps
set file [open $::env(BREAKDOWN_REFERENCE)]
set text [read $file]
close $file
if {![regexp -line {^(?:PASS|FAIL) idle_power: .* on (\S+) with (\S+)$} $text -> checked_database checked_spef]
    || ![regexp -line {^sustained workload: ([0-9.]+) mW standard cells} $text -> reference(steady)]
    || ![regexp -line {^idle: ([0-9.]+) mW standard cells} $text -> reference(idle)]} {
    puts "FAIL power_breakdown: no idle power figures in $::env(BREAKDOWN_REFERENCE)"
    exit 1
}
if {$checked_database ne $database || $checked_spef ne $spef} {
    puts "FAIL power_breakdown: $::env(BREAKDOWN_REFERENCE) is for $checked_database with $checked_spef"
    exit 1
}

# Typical corner only
foreach lib [concat $libs(typical) $macro_libs] {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/plane_setup_func.sdc
read_spef $spef
set scene [sta::cmd_scene]
set start [clock seconds]

# Classes
# Clock gates come first, then hold cells and tree buffers in the order of scripts/clock_report.tcl.
# The STA's own clock group holds every instance whose outputs are all on the clock network.
set cells {}
set flops {}
set unmodelled 0
foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    if {[$master isBlock]} continue
    if {[$inst liberty_cell] eq "NULL"} {
        incr unmodelled
        continue
    }
    set name [$db_inst getName]
    set cell [$master getName]
    set output [$db_inst findITerm Y]
    if {[string match ICG* $cell]} {
        set class gate
    } elseif {[string match HB* $cell] || [string match hold* $name]} {
        set class hold
    } elseif {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        set class tree
    } else {
        set class other
    }
    set clock_group 1
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] in {output tristate bidirect} && ![sta::is_clock $pin]} {
            set clock_group 0
            break
        }
    }
    lappend cells [list $inst $name $cell $class $clock_group]
    set class_of($name) $class
    if {[regexp {^(SDF|DFF)} $cell]} {
        set data_pins {}
        foreach pin [get_pins -of_objects $inst] {
            if {![sta::is_clock $pin]} { lappend data_pins $pin }
        }
        lappend flops [list $inst $name $data_pins]
    }
}
puts "classes: [llength $cells] standard cells, [llength $flops] registers, $unmodelled without Liberty (no power)"

# Power of one window
# Every instance's power comes from sta::instance_power. The registers are then priced again with the
# density of every pin off the clock network set to zero and its duty kept, so the internal power that
# is left is what the clock pin draws. Those pins are unset afterwards, so the next dump annotates them.
proc measure {window vcd} {
    global scope scene cells flops out power internal_power clock_pin class_of sum power_group
    read_vcd -scope $scope $vcd
    set annotation $out/${window}_annotation.txt
    report_activity_annotation > $annotation
    set file [open $annotation]
    set counts [read $file]
    close $file
    if {![regexp {vcd\s+(\d+)} $counts -> annotated] || ![regexp {unannotated\s+(\d+)} $counts -> unannotated]
        || $annotated < 0.95 * ($annotated + $unannotated)} {
        puts "FAIL power_breakdown: too few pins annotated from $vcd ($annotation)"
        exit 1
    }

    set report $out/${window}_power.json
    report_power -digits 5 -format json > $report
    set file [open $report]
    set json [read $file]
    close $file
    foreach name {Clock Macro Total} {
        if {![regexp [format {"%s":\s*\{[^\}]*"total":\s*([-0-9.eE+]+)} $name] $json -> power_group($window,$name)]} {
            puts "FAIL power_breakdown: no $name power in $report"
            exit 1
        }
    }

    foreach class {tree gate register_clock hold other leakage sta_clock} {
        set sum($window,$class) 0.0
    }
    foreach class {tree gate hold other} {
        set sum($window,sta_clock,$class) 0.0
        set sum($window,count,$class) 0
        set sum($window,sta_clock_count,$class) 0
    }
    foreach entry $cells {
        lassign $entry inst name cell class clock_group
        lassign [sta::instance_power $inst $scene] internal switching leakage total
        set power($window,$name) $total
        set internal_power($window,$name) $internal
        set sum($window,$class) [expr {$sum($window,$class) + $internal + $switching}]
        set sum($window,leakage) [expr {$sum($window,leakage) + $leakage}]
        incr sum($window,count,$class)
        if {$clock_group} {
            set sum($window,sta_clock) [expr {$sum($window,sta_clock) + $total}]
            set sum($window,sta_clock,$class) [expr {$sum($window,sta_clock,$class) + $total}]
            incr sum($window,sta_clock_count,$class)
        }
    }

    # Every set activity invalidates them all and the next read propagates them again, so the duties are
    # read before any is set.
    set zeroed {}
    foreach entry $flops {
        foreach pin [lindex $entry 2] {
            lappend zeroed $pin [lindex [get_property $pin activity] 1]
        }
    }
    foreach {pin duty} $zeroed {
        sta::set_power_pin_activity $pin 0.0 $duty
    }
    foreach entry $flops {
        lassign $entry inst name data_pins
        set internal [lindex [sta::instance_power $inst $scene] 0]
        set clock_pin($window,$name) $internal
        set sum($window,register_clock) [expr {$sum($window,register_clock) + $internal}]
        set class $class_of($name)
        set sum($window,$class) [expr {$sum($window,$class) - $internal}]
    }
    foreach {pin duty} $zeroed {
        sta::unset_power_pin_activity $pin
    }
}

array set window_name {steady workload idle idle}
measure steady $::env(BREAKDOWN_STEADY_VCD)
measure idle $::env(BREAKDOWN_IDLE_VCD)
set measure_seconds [expr {[clock seconds] - $start}]

# Registers whose clock pins alone draw more than the whole register
foreach window {steady idle} {
    set count 0
    foreach entry $flops {
        set name [lindex $entry 1]
        if {$clock_pin($window,$name) > $internal_power($window,$name)} { incr count }
    }
    set over($window) $count
}

# Clock gate levels
# A level is the gate, the buffers, inverters and HB cells below it down to its registers, and those
# registers' clock pins. A gate below another starts a level of its own. Leaf buffers drive registers.
set block [ord::get_db_block]
set levels {}
foreach entry $cells {
    lassign $entry inst name cell class
    if {$class ne "gate"} continue
    set gate [$block findInst $name]
    set buffers {}
    set leaf_buffers 0
    set registers {}
    set gates_below 0
    set other_loads 0
    set nets [list [list [[$gate findITerm GCLK] getNet] 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net depth
        if {$net eq "NULL"} continue
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set load_name [$load getName]
            set load_cell [[$load getMaster] getName]
            if {[regexp {^(SDF|DFF)} $load_cell] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $load_name
                set leaf 1
            } elseif {[regexp {^(BUF|INV|HB)} $load_cell]} {
                lappend buffers $load_name
                lappend nets [list [[$load findITerm Y] getNet] [expr {$depth + 1}]]
            } elseif {[string match ICG* $load_cell]} {
                incr gates_below
            } else {
                incr other_loads
            }
        }
        if {$leaf && $depth > 0} { incr leaf_buffers }
    }
    lappend levels [list $name $cell $buffers $leaf_buffers $registers $gates_below $other_loads]
}

set file [open $out/gate_levels.tsv w]
puts $file [join {gate master buffers leaf_buffers registers gates_below
    workload_gate_mw workload_buffers_mw workload_register_clock_mw workload_level_mw workload_clock_group_pct
    idle_gate_mw idle_buffers_mw idle_register_clock_mw idle_level_mw idle_clock_group_pct} "\t"]
set rows {}
foreach level $levels {
    lassign $level name cell buffers leaf_buffers registers gates_below other_loads
    set row [list [string map {\\ ""} $name] $cell [llength $buffers] $leaf_buffers [llength $registers] $gates_below]
    foreach window {steady idle} {
        set gate_power $power($window,$name)
        set buffer_power 0.0
        foreach buffer $buffers { set buffer_power [expr {$buffer_power + $power($window,$buffer)}] }
        set register_power 0.0
        foreach register $registers { set register_power [expr {$register_power + $clock_pin($window,$register)}] }
        set level_power [expr {$gate_power + $buffer_power + $register_power}]
        set level_power_of($window,$name) $level_power
        set tree_power_of($window,$name) [expr {$gate_power + $buffer_power}]
        lappend row [format %.5f [expr {$gate_power * 1e3}]] [format %.5f [expr {$buffer_power * 1e3}]] \
            [format %.5f [expr {$register_power * 1e3}]] [format %.5f [expr {$level_power * 1e3}]] \
            [format %.3f [expr {100.0 * ($gate_power + $buffer_power) / $power_group($window,Clock)}]]
    }
    lappend rows $row
    if {$other_loads} { lappend odd_levels "$name ($other_loads other loads)" }
}
foreach row [lsort -index 0 $rows] {
    puts $file [join $row "\t"]
}
close $file

# Report
set file [open $out/breakdown.txt w]
proc mw {value} { format %.3f [expr {$value * 1e3}] }
proc pct {value total} { format %.1f [expr {100.0 * $value / $total}] }
puts $file "Database: $database"
puts $file "Parasitics: $spef; typical corner, clocks propagated"
puts $file "Dumps: workload $::env(BREAKDOWN_STEADY_VCD), idle $::env(BREAKDOWN_IDLE_VCD)"
puts $file ""
puts $file "Clock gates are the ICG* cells, hold cells the HB* cells and hold* instances, tree buffers the other"
puts $file "cells whose Y net is a clock net. (a) to (e) are internal and switching power, and (f) is the leakage of"
puts $file "every standard cell. (c) is the registers' (DFF*, SDF*) internal power with the density of every pin"
puts $file "off the clock network set to zero and its duty kept, and it is taken out of the registers' own class."
puts $file ""
set labels {
    tree "(a) clock tree buffers and inverters"
    gate "(b) clock gates (ICG*)"
    register_clock "(c) registers' clock pins"
    hold "(d) hold cells (HB*, hold*)"
    other "(e) other standard cells"
    leakage "(f) leakage of all standard cells"
}
set class_count(register_clock) [llength $flops]
set class_count(leakage) [llength $cells]
foreach class {tree gate hold other} { set class_count($class) $sum(steady,count,$class) }
puts $file [format "%-40s %9s %10s %7s %10s %7s" Class instances "workload" "%" "idle" "%"]
foreach window {steady idle} {
    set total($window) 0.0
    foreach {class label} $labels { set total($window) [expr {$total($window) + $sum($window,$class)}] }
    if {$total($window) <= 0 || $power_group($window,Clock) <= 0} {
        puts "FAIL power_breakdown: no standard-cell or clock power in the $window_name($window) window"
        exit 1
    }
}
foreach {class label} $labels {
    puts $file [format "%-40s %9d %10s %7s %10s %7s" $label $class_count($class) [mw $sum(steady,$class)] \
        [pct $sum(steady,$class) $total(steady)] [mw $sum(idle,$class)] [pct $sum(idle,$class) $total(idle)]]
}
puts $file [format "%-40s %9d %10s %7s %10s %7s" "Sum of the classes" [llength $cells] [mw $total(steady)] 100.0 \
    [mw $total(idle)] 100.0]

# Sums against report_power and against scripts/idle_power.tcl
set verdict PASS
puts $file ""
foreach window {steady idle} {
    set standard($window) [expr {$power_group($window,Total) - $power_group($window,Macro)}]
    foreach {label value} [list "report_power Total - Macro" $standard($window) \
        "scripts/idle_power.tcl" [expr {$reference($window) * 1e-3}]] {
        set error [expr {$value > 0 ? 100.0 * abs($total($window) - $value) / $value : 100.0}]
        set result [expr {$error <= $tolerance_pct ? "PASS" : "FAIL"}]
        if {$result eq "FAIL"} { set verdict FAIL }
        puts $file [format "%s %s: classes %s mW against %s %s mW (%.4f%%, at most %.1f%%)" $result $window_name($window) \
            [mw $total($window)] $label [mw $value] $error $tolerance_pct]
    }
}

# What the STA's Clock group holds
puts $file ""
puts $file "report_power Clock group against the instances whose outputs are all on the clock network (mW):"
foreach window {steady idle} {
    puts $file [format "  %s: Clock group %s, those instances %s" $window_name($window) \
        [mw $power_group($window,Clock)] [mw $sum($window,sta_clock)]]
    foreach class {tree gate hold other} {
        puts $file [format "    %-6s %6d of %6d instances, %s mW (dynamic and leakage)" $class \
            $sum($window,sta_clock_count,$class) $sum($window,count,$class) [mw $sum($window,sta_clock,$class)]]
    }
}
puts $file [format "Registers whose clock pins alone draw more than the whole register: %d workload, %d idle" \
    $over(steady) $over(idle)]

# Gate levels, lowest to highest
puts $file ""
puts $file "Clock gate levels ([llength $levels] gates, $out/gate_levels.tsv), level power in mW:"
foreach window {steady idle} {
    set values {}
    foreach level $levels { lappend values [list [lindex $level 0] $level_power_of($window,[lindex $level 0])] }
    set values [lsort -real -index 1 $values]
    set count [llength $values]
    if {$count == 0} {
        puts $file "  $window_name($window): no clock gates"
        set verdict FAIL
        continue
    }
    set middle [expr {$count / 2}]
    set median [expr {$count % 2 ? [lindex $values $middle 1]
        : ([lindex $values $middle-1 1] + [lindex $values $middle 1]) / 2.0}]
    set levels_total 0.0
    set tree_total 0.0
    foreach value $values {
        set levels_total [expr {$levels_total + [lindex $value 1]}]
        set tree_total [expr {$tree_total + $tree_power_of($window,[lindex $value 0])}]
    }
    puts $file [format "  %s: min %s, median %s, max %s, all levels %s (gates and buffers %s, %s%% of the Clock group)" \
        $window_name($window) [mw [lindex $values 0 1]] [mw $median] [mw [lindex $values end 1]] [mw $levels_total] \
        [mw $tree_total] [pct $tree_total $power_group($window,Clock)]]
    foreach value [lrange [lreverse $values] 0 4] {
        puts $file [format "    %-60s %s" [string map {\\ ""} [lindex $value 0]] [mw [lindex $value 1]]]
    }
}
foreach level $levels {
    lassign $level name cell buffers leaf_buffers registers
    foreach member [concat $buffers $registers] { set in_level($member) 1 }
}
foreach window {steady idle} {
    set trunk($window) 0.0
    set ungated($window) 0.0
}
set trunk_count 0
foreach entry $cells {
    lassign $entry inst name cell class
    if {$class ne "tree" || [info exists in_level($name)]} continue
    incr trunk_count
    foreach window {steady idle} { set trunk($window) [expr {$trunk($window) + $power($window,$name)}] }
}
set ungated_count 0
foreach entry $flops {
    set name [lindex $entry 1]
    if {[info exists in_level($name)]} continue
    incr ungated_count
    foreach window {steady idle} { set ungated($window) [expr {$ungated($window) + $clock_pin($window,$name)}] }
}
puts $file [format "Outside the levels: %d tree buffers, %s mW workload and %s mW idle; %d registers' clock pins, %s and %s mW" \
    $trunk_count [mw $trunk(steady)] [mw $trunk(idle)] $ungated_count [mw $ungated(steady)] [mw $ungated(idle)]]
if {[info exists odd_levels]} {
    puts $file "Levels with loads that are neither buffers, registers nor gates: [join $odd_levels {, }]"
}
puts $file ""
puts $file "$verdict power_breakdown: [llength $cells] standard cells, measured in $measure_seconds s"
close $file

set file [open $out/breakdown.txt]
puts -nonewline [read $file]
close $file
exit [expr {$verdict eq "PASS" ? 0 : 1}]
