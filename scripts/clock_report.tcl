# Clock tree figures of a database: insertion delay and arrival spread at the registers, per clock
# and per gated group, the tree's buffers and the hold cells

source flow/settings.tcl
set database $::env(CLOCK_REPORT_DATABASE)
set report $::env(CLOCK_REPORT_FILE)
if {![file exists $database]} {
    puts "FAIL clock_report: $database is missing"
    exit 1
}

foreach lib [concat $libs(slow) $macro_libs] {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $set_rc
set spef [file rootname $database].spef
if {[file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set block [ord::get_db_block]

# Gate or port at the head of a register's clock branch
proc branch_head {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} break
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Clock arrivals at the slow corner, late, at every flop's clock pin
set arrivals [dict create]
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        puts "FAIL clock_report: [$inst getName] has [llength $clocks] clocks"
        exit 1
    }
    set clock [get_property [lindex $clocks 0] name]
    set head [branch_head [$inst findITerm CLK]]
    if {$head eq ""} {
        puts "FAIL clock_report: the clock of [$inst getName] does not trace back to a gate or port"
        exit 1
    }
    set arrival [get_property $pin arrival_max_rise]
    dict lappend arrivals $clock $arrival
    dict lappend groups "$clock $head" $arrival
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set file [open $report w]
puts $file "Database: $database"
puts $file "Parasitics: $parasitics; slow corner, late clock arrival at each register's clock pin (ps)"
puts $file ""
puts $file [format "%-6s %9s %8s %8s %8s %8s %8s" clock registers min mean max spread groups]
foreach clock [lsort [dict keys $arrivals]] {
    set values [lsort -real [dict get $arrivals $clock]]
    set count 0
    dict for {key group} $groups {
        if {[lindex $key 0] eq $clock} { incr count }
    }
    puts $file [format "%-6s %9d %8.1f %8.1f %8.1f %8.1f %8d" $clock [llength $values] [lindex $values 0] \
        [mean $values] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] $count]
}

# Gated groups by mean arrival, earliest and latest five of each clock
puts $file ""
puts $file "Groups (the gate or port that heads each register branch), earliest and latest by mean arrival:"
foreach clock [lsort [dict keys $arrivals]] {
    set rows {}
    dict for {key values} $groups {
        lassign $key group_clock head
        if {$group_clock ne $clock} continue
        set values [lsort -real $values]
        lappend rows [list $head [llength $values] [lindex $values 0] [mean $values] [lindex $values end]]
    }
    set rows [lsort -real -index 3 $rows]
    set shown [expr {[llength $rows] > 10 ? [concat [lrange $rows 0 4] [lrange $rows end-4 end]] : $rows}]
    set means {}
    foreach row $rows { lappend means [lindex $row 3] }
    puts $file [format "%s: %d groups, group means from %.1f to %.1f ps" $clock [llength $rows] \
        [lindex $means 0] [lindex $means end]]
    foreach row $shown {
        lassign $row head count low average high
        puts $file [format "  %-70s %5d %8.1f %8.1f %8.1f" $head $count $low $average $high]
    }
    puts $file "  latest single registers are in:"
    foreach row [lrange [lsort -real -decreasing -index 4 $rows] 0 2] {
        lassign $row head count low average high
        puts $file [format "  %-70s %5d %8.1f %8.1f %8.1f" $head $count $low $average $high]
    }
}

# Tree buffers and hold cells
set tree [dict create]
set hold_cells 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match HB* $name] || [string match hold* [$inst getName]]} {
        incr hold_cells
        continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        dict incr tree $name
    }
}
puts $file ""
puts $file "Clock tree buffers and inverters:"
dict for {name count} $tree {
    puts $file [format "  %-24s %6d" $name $count]
}
puts $file [format "Hold cells (HB* and hold repair buffers): %d of %d standard cells (%.1f%%)" $hold_cells $cells \
    [expr {100.0 * $hold_cells / $cells}]]
close $file
puts "clock_report: written to $report"
