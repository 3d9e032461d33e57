# Mean clock arrival of every clk gated group at SS under three wire models

source flow/settings.tcl
set build $::env(BREAKDOWN_BUILD)
set out $::env(BREAKDOWN_OUT)
set model $::env(GROUP_MODEL)
file mkdir $out

proc fail {message} {
    puts "FAIL group_arrivals: $message"
    exit 1
}

proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

proc deviation {values} {
    set average [mean $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + ($value - $average) ** 2}]
    }
    expr {sqrt($sum / [llength $values])}
}

set models {tree platform extracted}
set final_odb [expr {[info exists ::env(BREAKDOWN_FINAL)] ? $::env(BREAKDOWN_FINAL) : "$build/metal_eco/plane_setup.odb"}]

# Groups side by side
if {$model eq "compare"} {
    set means [dict create]
    set counts [dict create]
    foreach name $models {
        set path $out/groups_$name.txt
        if {![file exists $path]} { fail "$path is missing" }
        set channel [open $path r]
        set lines [split [string trim [read $channel]] "\n"]
        close $channel
        foreach line $lines {
            if {[string index $line 0] eq "#" || [string match "group *" $line]} continue
            if {![regexp {^(\S+)\s+(\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$} $line -> head count low average high]} {
                fail "line not understood in $path: $line"
            }
            dict set means $name $head $average
            dict set counts $name $head $count
        }
        if {![dict exists $means $name]} { fail "$path lists no groups" }
    }

    # Groups are matched by the name of their gate or port
    set heads [lsort -dictionary [dict keys [dict get $means extracted]]]
    set missing {}
    foreach name {tree platform} {
        foreach head [dict keys [dict get $means $name]] {
            if {![dict exists $means extracted $head]} { lappend missing "$head (only $name)" }
        }
        foreach head $heads {
            if {![dict exists $means $name $head]} { lappend missing "$head (not in $name)" }
        }
    }
    if {[llength $missing]} { fail "groups do not match: [lrange $missing 0 4]" }

    set file [open $out/group_arrivals.txt w]
    puts $file "# Mean late rise arrival at the clk registers' CLK pins per gated group, slow corner, ps"
    puts $file "# tree: tree stage database, setRC.tcl with set_wire_rc -clock -layer M5, placement estimate"
    puts $file "# platform: tree stage database, setRC.tcl alone, placement estimate"
    puts $file "# extracted: final database with its SPEF"
    puts $file [format "%-88s %5s %5s %8s %8s %8s %8s %8s" group cts final tree platform extracted tree-ext plat-ext]
    set tree_differences {}
    set platform_differences {}
    set changed 0
    foreach head $heads {
        set tree [dict get $means tree $head]
        set platform [dict get $means platform $head]
        set extracted [dict get $means extracted $head]
        lappend tree_differences [expr {$tree - $extracted}]
        lappend platform_differences [expr {$platform - $extracted}]
        if {[dict get $counts tree $head] != [dict get $counts extracted $head]} { incr changed }
        puts $file [format "%-88s %5d %5d %8.1f %8.1f %8.1f %8.1f %8.1f" $head [dict get $counts tree $head] \
            [dict get $counts extracted $head] $tree $platform $extracted [expr {$tree - $extracted}] \
            [expr {$platform - $extracted}]]
    }
    close $file

    set file [open $out/group_summary.txt w]
    puts $file "# Summary of $out/group_arrivals.txt: [llength $heads] clk groups, $changed with another register count at the end"
    puts $file "# Group means: lowest, highest, their spread and standard deviation; the register mean weighs each group by its registers"
    puts $file [format "%-10s %8s %8s %8s %8s %9s  %s" model lowest highest spread deviation registers "latest group"]
    foreach name $models {
        set rows {}
        set weighted 0.0
        set registers 0
        foreach head $heads {
            lappend rows [list $head [dict get $means $name $head]]
            set weighted [expr {$weighted + [dict get $means $name $head] * [dict get $counts $name $head]}]
            incr registers [dict get $counts $name $head]
        }
        set rows [lsort -real -index 1 $rows]
        set values [lmap row $rows {lindex $row 1}]
        puts $file [format "%-10s %8.1f %8.1f %8.1f %8.1f %9.1f  %s" $name [lindex $rows 0 1] [lindex $rows end 1] \
            [expr {[lindex $rows end 1] - [lindex $rows 0 1]}] [deviation $values] [expr {$weighted / $registers}] \
            [lindex $rows end 0]]
    }
    puts $file ""
    puts $file [format "%-20s %8s %8s %8s %8s %8s" difference mean lowest highest spread deviation]
    foreach name {tree-extracted platform-extracted} values [list $tree_differences $platform_differences] {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts $file [format "%-20s %8.1f %8.1f %8.1f %8.1f %8.1f" $name [mean $values] $low $high \
            [expr {$high - $low}] [deviation $values]]
    }
    close $file
    puts "group_arrivals: written to $out/group_arrivals.txt and $out/group_summary.txt"
    exit 0
}

if {$model ni $models} { fail "GROUP_MODEL must be tree, platform, extracted or compare, not $model" }
set database [expr {$model eq "extracted" ? $final_odb : "$build/cts/plane_setup.odb"}]
if {![file exists $database]} { fail "$database is missing" }

# One corner only, the slow one
foreach lib [concat $libs(slow) $macro_libs] {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/plane_setup_func.sdc
source $set_rc
if {$model eq "extracted"} {
    set spef [file rootname $database].spef
    if {![file exists $spef]} { fail "$spef is missing" }
    if {[file mtime $spef] < [file mtime $database]} { fail "$spef is older than $database" }
    if {[catch {read_spef $spef} message]} { fail "$spef does not read: $message" }
    set parasitics "extracted ($spef)"
} else {
    if {$model eq "tree"} {
        source $fastroute
        set_wire_rc -clock -layer M5
    }
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set scene [sta::cmd_scene]
set wire_text [format "clock wires %.2f ohm/um and %.4f fF/um" [expr {[est::wire_clk_resistance $scene] * 1e-6}] \
    [expr {[est::wire_clk_capacitance $scene] * 1e9}]]
set block [ord::get_db_block]
if {$model eq "extracted"} {
    # Spare gates and unused inputs drive nets without wires, so a few hundred drivers stay unannotated.
    tee -quiet -variable annotation {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { fail "no annotation count after $spef" }
    if {$unannotated > 0.01 * [llength [$block getNets]]} { fail "$unannotated drivers have no parasitics from $spef" }
}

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
        set input [$driver findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Late rise arrivals at the clk registers' clock pins
set groups [dict create]
set head_of_net [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} { fail "[$inst getName] has [llength $clocks] clocks" }
    if {[get_property [lindex $clocks 0] name] ne "clk"} continue
    set iterm [$inst findITerm CLK]
    set net_name [[$iterm getNet] getName]
    if {![dict exists $head_of_net $net_name]} { dict set head_of_net $net_name [branch_head $iterm] }
    set head [dict get $head_of_net $net_name]
    if {$head eq ""} { fail "the clock of [$inst getName] does not trace back to a gate or port" }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { fail "no arrival at [$inst getName]/CLK" }
    dict lappend groups $head $arrival
}
if {![dict size $groups]} { fail "$database has no clk registers" }

set file [open $out/groups_$model.txt w]
puts $file "# $database, $parasitics, $wire_text, slow corner, late rise arrival at CLK (ps)"
puts $file [format "%-88s %5s %8s %8s %8s" group count min mean max]
foreach head [lsort -dictionary [dict keys $groups]] {
    set values [dict get $groups $head]
    puts $file [format "%-88s %5d %8.1f %8.2f %8.1f" [string map {\\ ""} $head] [llength $values] [tcl::mathfunc::min {*}$values] \
        [mean $values] [tcl::mathfunc::max {*}$values]]
}
close $file
puts "group_arrivals: [dict size $groups] groups written to $out/groups_$model.txt"
