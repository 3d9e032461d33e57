# Hold cells of a build, by the stage that placed them and by the class of their worst hold path

source flow/settings.tcl
set build $::env(BREAKDOWN_BUILD)
set out $::env(BREAKDOWN_OUT)
set step $::env(HOLD_STEP)
file mkdir $out

proc fail {message} {
    puts "FAIL hold_breakdown: $message"
    exit 1
}

proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# HB delay cells and the repair's buffers, as the clock report counts them
proc is_hold_cell {inst} {
    expr {[string match HB* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]}
}

# Hold cells of a database, as a dict of name and master
proc hold_cells {path} {
    if {![file exists $path]} { fail "$path is missing" }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} { fail "$path does not read: $message" }
    set block [[$db getChip] getBlock]
    set cells [dict create]
    set count 0
    foreach inst [$block getInsts] {
        incr count
        if {[is_hold_cell $inst]} { dict set cells [$inst getName] [[$inst getMaster] getName] }
    }
    odb::dbDatabase_destroy $db
    if {$count == 0} { fail "$path holds no instances" }
    return $cells
}

# The final database and its extraction
set final_odb [expr {[info exists ::env(BREAKDOWN_FINAL)] ? $::env(BREAKDOWN_FINAL) : "$build/metal_eco/plane_setup.odb"}]

if {$step eq "stages"} {
    # Stages in flow order
    # The tree database before the repair is build/cts/tree.odb. The ECO's rounds each leave a
    # database, and build/eco/plane_setup.odb is a copy of the last.
    set stages [list tree_before_repair $build/cts/tree.odb cts $build/cts/plane_setup.odb \
        route $build/route/plane_setup.odb]
    set rounds [lsort -dictionary [glob -nocomplain -directory $build/eco -type d round*]]
    if {![llength $rounds]} { fail "no ECO round in $build/eco" }
    foreach round $rounds {
        lappend stages "eco_[file tail $round]" $round/plane_setup.odb
    }
    lappend stages eco $build/eco/plane_setup.odb final $build/final/plane_setup.odb metal_eco $final_odb

    # The tree stage's own count of HB cells before its hold repair
    set cts_report $build/cts/cts.rpt
    if {![file exists $cts_report]} { fail "$cts_report is missing" }
    set channel [open $cts_report r]
    set report_text [read $channel]
    close $channel
    if {![regexp {HB cells: (\d+) before the hold repair, (\d+) after it} $report_text -> hb_before hb_after]} {
        fail "$cts_report has no line on HB cells before the hold repair"
    }

    set cells_of [dict create]
    foreach {stage path} $stages {
        dict set cells_of $stage [hold_cells $path]
        puts "$stage: [dict size [dict get $cells_of $stage]] hold cells in $path"
    }

    # The ECO's copy must be its last round, and the metal ECO must keep the final set
    set last_round "eco_[file tail [lindex $rounds end]]"
    if {[dict get $cells_of eco] ne [dict get $cells_of $last_round]} {
        fail "build/eco/plane_setup.odb does not hold the hold cells of $last_round"
    }

    # Cells added and removed from stage to stage
    set file [open $out/hold_stages.txt w]
    puts $file "# Hold cells (master HB* or instance hold*) of $build by stage"
    puts $file "# The tree stage's report: $hb_before HB cells before its hold repair, $hb_after after it"
    puts $file [format "%-20s %6s %6s %6s %6s %6s  %s" stage cells HB other added removed database]
    set previous [dict create]
    set first_stage [dict create]
    foreach {stage path} $stages {
        if {$stage eq "eco"} continue
        set cells [dict get $cells_of $stage]
        set hb 0
        dict for {name master} $cells {
            if {[string match HB* $master]} { incr hb }
        }
        set added 0
        set removed 0
        dict for {name master} $cells {
            if {![dict exists $previous $name]} {
                incr added
                dict set first_stage $name $stage
            }
        }
        dict for {name master} $previous {
            if {![dict exists $cells $name]} { incr removed }
        }
        puts $file [format "%-20s %6d %6d %6d %6d %6d  %s" $stage [dict size $cells] $hb \
            [expr {[dict size $cells] - $hb}] $added $removed $path]
        set previous $cells
    }

    # Cells of the final database by the stage that first held them
    set final_cells [dict get $cells_of metal_eco]
    set origin_count [dict create]
    dict for {name master} $final_cells {
        dict incr origin_count [dict get $first_stage $name]
    }
    puts $file ""
    puts $file "Hold cells of the final database ($final_odb) by the stage that placed them:"
    set total 0
    foreach {stage path} $stages {
        if {![dict exists $origin_count $stage]} continue
        puts $file [format "  %-20s %6d" $stage [dict get $origin_count $stage]]
        incr total [dict get $origin_count $stage]
    }
    puts $file [format "  %-20s %6d" total $total]

    # Metal ECO against the finish stage
    set final_set [dict get $cells_of final]
    set only_final 0
    set only_metal 0
    set other_master 0
    dict for {name master} $final_set {
        if {![dict exists $final_cells $name]} {
            incr only_final
        } elseif {[dict get $final_cells $name] ne $master} {
            incr other_master
        }
    }
    dict for {name master} $final_cells {
        if {![dict exists $final_set $name]} { incr only_metal }
    }
    puts $file ""
    if {$only_final + $only_metal + $other_master == 0} {
        puts $file "metal_eco against final: the same [dict size $final_cells] hold cells, each with the same master"
    } else {
        puts $file "metal_eco against final: $only_final only in final, $only_metal only in metal_eco, $other_master with another master"
    }
    close $file

    set file [open $out/hold_cells.txt w]
    puts $file [format "%-24s %-24s %s" cell master placed_by]
    foreach name [lsort -dictionary [dict keys $final_cells]] {
        puts $file [format "%-24s %-24s %s" $name [dict get $final_cells $name] [dict get $first_stage $name]]
    }
    close $file
    puts "hold_breakdown: written to $out/hold_stages.txt and $out/hold_cells.txt"
    exit 0
}

# Path class of every final hold cell at FF, in one mode
if {$step eq "paths"} {
    set mode $::env(HOLD_MODE)
    if {$mode ni {func shift shift_open}} { fail "HOLD_MODE must be func, shift or shift_open, not $mode" }
    set sdc constraints/plane_setup_[expr {$mode eq "func" ? "func" : "shift"}].sdc
    if {![file exists $sdc]} { fail "$sdc is missing" }
    if {![file exists $final_odb]} { fail "$final_odb is missing" }
    set spef [file rootname $final_odb].spef
    if {![file exists $spef]} { fail "$spef is missing" }
    if {[file mtime $spef] < [file mtime $final_odb]} { fail "$spef is older than $final_odb" }

    # One corner only, the fast one
    foreach lib [concat $libs(fast) $macro_libs] {
        read_liberty $lib
    }
    read_db $final_odb
    set ::clock_tree_built 1
    read_sdc $sdc
    # Every path query warns that clk and hclk share no period.
    suppress_message STA 1010

    # Shift mode with the clock gates open
    # With scan_en held high at its port, OpenSTA takes the CLK to GCLK arc of every clock gate as
    # disabled (report_disabled_edges: "CLK GCLK constant SE=1"), so in shift mode no gated register
    # has a clock and only paths of the free registers and the SRAMs are timed. The shift_open run
    # holds the registers' SE pins high instead and leaves the gates' SE pins free. scan_en drives
    # nothing but those two kinds of pin.
    if {$mode eq "shift_open"} {
        unset_case_analysis [get_ports scan_en]
        set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == SE"]
    }
    if {[catch {read_spef $spef} message]} { fail "$spef does not read: $message" }
    set block [ord::get_db_block]
    # Spare gates and unused inputs drive nets without wires, so a few hundred drivers stay unannotated.
    tee -quiet -variable annotation {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { fail "no annotation count after $spef" }
    if {$unannotated > 0.01 * [llength [$block getNets]]} { fail "$unannotated drivers have no parasitics from $spef" }
    set start_time [clock seconds]

    # Gate or port at the head of a register's clock branch
    set head_of_net [dict create]
    proc branch_head {inst} {
        global head_of_net
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { return "" }
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set first [$net getName]
        if {[dict exists $head_of_net $first]} { return [dict get $head_of_net $first] }
        set head ""
        while {$net ne "NULL"} {
            if {[llength [$net getBTerms]] > 0} {
                set head [[lindex [$net getBTerms] 0] getName]
                break
            }
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
            }
            if {$driver eq ""} break
            if {[string match ICG* [[$driver getMaster] getName]]} {
                set head [$driver getName]
                break
            }
            set input [$driver findITerm A]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        dict set head_of_net $first $head
        return $head
    }

    proc clock_pin {cell} {
        set inst [sta::sta_to_db_inst $cell]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                return [get_pins -of_objects $cell -filter "name == [[$iterm getMTerm] getName]"]
            }
        }
        fail "[$inst getName] launches a hold path but has no clock pin"
    }

    proc is_register {inst} {
        regexp {^(SDF|DFF)} [[$inst getMaster] getName]
    }

    # Class of a path end: port, scan, within, across or other
    proc path_class {start_pin end_pin} {
        if {[get_property $start_pin is_port] || [get_property $end_pin is_port]} { return [list port port] }
        set start_inst [sta::sta_to_db_inst [get_cells -of_objects $start_pin]]
        set end_inst [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]
        set end_master [[$end_inst getMaster] getName]
        set pin_name [get_property $end_pin lib_pin_name]
        if {[is_register $start_inst] && [string match SDF* $end_master] && $pin_name eq "SI"} {
            return [list scan scan]
        }
        if {[is_register $start_inst] && [is_register $end_inst]} {
            set start_head [branch_head $start_inst]
            set end_head [branch_head $end_inst]
            if {$start_head eq "" || $end_head eq ""} {
                fail "the clock of [$start_inst getName] or [$end_inst getName] does not trace back to a gate or port"
            }
            if {$start_head eq $end_head} { return [list within within] }
            return [list across across]
        }
        if {[[$end_inst getMaster] isBlock] || [[$start_inst getMaster] isBlock]} { return [list other macro] }
        if {[string match ICG* $end_master]} { return [list other clock_gate] }
        return [list other "$end_master/$pin_name"]
    }

    # Worst hold path through each cell's output
    # A path end lives only until the next timing query, and a pin's arrival is such a query, so
    # every path is read out first and the clock pins are looked up afterwards.
    set found {}
    set cells 0
    foreach inst [$block getInsts] {
        if {![is_hold_cell $inst]} continue
        incr cells
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output [$iterm getMTerm] }
        }
        if {$output eq ""} { fail "hold cell [$inst getName] has no output pin" }
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [$output getName]"]
        set ends [find_timing_paths -path_delay min -through $pin -sort_by_slack \
            -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            lappend found [list $inst none]
            continue
        }
        set end [lindex $ends 0]
        set start_pin [get_property $end startpoint]
        set end_pin [get_property $end endpoint]
        if {[$end target_clk_path] eq "NULL"} { fail "hold path to [get_full_name $end_pin] has no capture clock" }
        lappend found [list $inst path [get_property $end slack] $start_pin $end_pin \
            [sta::time_sta_ui [[[$end path] start_path] arrival]] [sta::time_sta_ui [$end target_clk_delay]]]
    }

    # The launch arrival is the early one at the launching cell's clock pin, or for an input port
    # the start of the path, whose delay is taken from a register's clock pin with no offset at
    # hold. The capture arrival is the late one at the capturing clock pin, or at the reference
    # register of an output delay.
    set rows {}
    foreach entry $found {
        lassign $entry inst kind slack start_pin end_pin start_arrival capture
        if {$kind eq "none"} {
            lappend rows [list [$inst getName] [[$inst getMaster] getName] none - - - - - - -]
            continue
        }
        lassign [path_class $start_pin $end_pin] class detail
        if {[get_property $start_pin is_port]} {
            set launch $start_arrival
        } else {
            set launch [get_property [clock_pin [get_cells -of_objects $start_pin]] arrival_min_rise]
        }
        lappend rows [list [$inst getName] [[$inst getMaster] getName] $class $detail $slack $launch $capture \
            [expr {$capture - $launch}] [get_full_name $start_pin] [get_full_name $end_pin]]
    }
    if {$cells == 0} { fail "$final_odb holds no hold cells" }
    set path_seconds [expr {[clock seconds] - $start_time}]

    # Registers that see no clock in this mode
    set registers 0
    set unclocked 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        incr registers
        if {[string match -nocase *inf* [get_property $pin arrival_max_rise]]} { incr unclocked }
    }

    set file [open $out/hold_paths_$mode.txt w]
    puts $file [format "%-24s %-22s %-7s %-14s %8s %8s %8s %8s %s %s" cell master class detail slack launch capture \
        difference startpoint endpoint]
    foreach row [lsort -dictionary -index 0 $rows] {
        lassign $row name master class detail slack launch capture difference start end
        if {$class eq "none"} {
            puts $file [format "%-24s %-22s %-7s %-14s %8s %8s %8s %8s %s %s" {*}$row]
        } else {
            puts $file [format "%-24s %-22s %-7s %-14s %8.1f %8.1f %8.1f %8.1f %s %s" {*}$row]
        }
    }
    close $file

    # Count, clock arrivals and slack by class
    set file [open $out/hold_classes_$mode.txt w]
    puts $file "# Hold cells of $final_odb with $spef, fast corner, $mode mode ($sdc)"
    puts $file "# Register clock pins without a clock arrival: $unclocked of $registers"
    puts $file "# Each cell is counted once, in the class of its worst hold path. Launch is the early clock"
    puts $file "# arrival at the launch register, capture the late arrival at the capture register, in ps."
    puts $file [format "%-8s %6s %24s %24s %24s %16s" class cells "launch mean (min max)" "capture mean (min max)" \
        "difference mean (min max)" "slack min mean"]
    set details [dict create]
    foreach class {scan within across port other none} {
        set members {}
        foreach row $rows {
            if {[lindex $row 2] eq $class} { lappend members $row }
        }
        if {![llength $members]} {
            puts $file [format "%-8s %6d" $class 0]
            continue
        }
        if {$class eq "none"} {
            puts $file [format "%-8s %6d %s" $class [llength $members] "(no constrained hold path through the cell)"]
            continue
        }
        set columns {}
        foreach index {5 6 7 4} {
            set values {}
            foreach row $members { lappend values [lindex $row $index] }
            lappend columns $values
        }
        lassign $columns launch capture difference slack
        set cells_text {}
        foreach values [list $launch $capture $difference] {
            lappend cells_text [format "%7.1f (%6.1f %6.1f)" [mean $values] [tcl::mathfunc::min {*}$values] \
                [tcl::mathfunc::max {*}$values]]
        }
        puts $file [format "%-8s %6d %24s %24s %24s %7.1f %7.1f" $class [llength $members] {*}$cells_text \
            [tcl::mathfunc::min {*}$slack] [mean $slack]]
        foreach row $members {
            if {$class eq "other"} { dict incr details [lindex $row 3] }
        }
    }
    puts $file [format "%-8s %6d" total $cells]
    if {[dict size $details]} {
        puts $file ""
        puts $file "Other paths by their end:"
        dict for {detail count} $details {
            puts $file [format "  %-30s %6d" $detail $count]
        }
    }
    puts $file ""
    puts $file "run time of the path queries: $path_seconds s"
    close $file
    puts "hold_breakdown: written to $out/hold_paths_$mode.txt and $out/hold_classes_$mode.txt"
    exit 0
}

# Both modes and the placing stage side by side
if {$step eq "modes"} {
    proc read_table {path} {
        if {![file exists $path]} { fail "$path is missing" }
        set channel [open $path r]
        set lines [split [string trim [read $channel]] "\n"]
        close $channel
        set table [dict create]
        foreach line [lrange $lines 1 end] {
            set words [regexp -all -inline {\S+} $line]
            if {[llength $words] < 3} { fail "line not understood in $path: $line" }
            dict set table [lindex $words 0] $words
        }
        if {![dict size $table]} { fail "$path lists no cells" }
        return $table
    }
    set origin [read_table $out/hold_cells.txt]
    set class_of [dict create]
    foreach mode {func shift shift_open} {
        set table [read_table $out/hold_paths_$mode.txt]
        if {[lsort [dict keys $origin]] ne [lsort [dict keys $table]]} {
            fail "the cells of hold_paths_$mode.txt differ from those of hold_cells.txt"
        }
        dict set class_of $mode [dict map {name words} $table { lindex $words 2 }]
    }
    set classes {scan within across port other none}

    proc cross_table {file title rows columns row_of column_of} {
        puts $file $title
        puts $file [format "  %-20s %s %7s" "" [join [lmap column $columns {format %7s $column}] " "] total]
        set count [dict create]
        foreach name [dict keys $row_of] {
            dict incr count "[dict get $row_of $name] [dict get $column_of $name]"
        }
        foreach row $rows {
            set line {}
            set total 0
            foreach column $columns {
                set value [expr {[dict exists $count "$row $column"] ? [dict get $count "$row $column"] : 0}]
                lappend line [format %7d $value]
                incr total $value
            }
            if {$total} { puts $file [format "  %-20s %s %7d" $row [join $line " "] $total] }
        }
        puts $file ""
    }

    set placed_by [dict map {name words} $origin { lindex $words 2 }]
    proc stage_rank {stage} {
        set order {tree_before_repair cts route eco_round final metal_eco}
        if {[regexp {^eco_round(\d+)$} $stage -> round]} { return [expr {3 + $round / 1000.0}] }
        lsearch -exact $order $stage
    }
    set stages [lsort -command {apply {{a b} {expr {[stage_rank $a] < [stage_rank $b] ? -1 : 1}}}} \
        [lsort -unique [dict values $placed_by]]]
    set file [open $out/hold_modes.txt w]
    puts $file "# Hold cells by the class of their worst hold path at FF in each mode"
    puts $file ""
    cross_table $file "Func class (rows) against shift class (columns):" $classes $classes \
        [dict get $class_of func] [dict get $class_of shift]
    cross_table $file "Func class (rows) against shift class with the clock gates open (columns):" $classes $classes \
        [dict get $class_of func] [dict get $class_of shift_open]
    foreach mode {func shift shift_open} {
        cross_table $file "Placing stage (rows) against $mode class (columns):" $stages $classes $placed_by \
            [dict get $class_of $mode]
    }
    close $file
    puts "hold_breakdown: written to $out/hold_modes.txt"
    exit 0
}

fail "HOLD_STEP must be stages, paths or modes, not $step"
