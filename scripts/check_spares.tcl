# Spare cells of a database against the list written by the clock tree stage

set design [expr {[info exists ::env(CHECK_INPUT)] ? $::env(CHECK_INPUT) : ""}]
set list_file [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : "build/cts/spare_cells.txt"}]
if {$design eq "" || ![file exists $design]} {
    puts "FAIL spare cells: no database to read (CHECK_INPUT '$design')"
    exit 1
}
if {![file exists $list_file]} {
    puts "FAIL spare cells: reference list $list_file is missing"
    exit 1
}

# Reference list
set problems {}
set expected {}
set listed_names {}
set number 0
set channel [open $list_file r]
foreach line [split [read $channel] "\n"] {
    incr number
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
    if {[catch {llength $line} fields] || $fields != 4 || ![string match spare_* [lindex $line 0]]
        || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
        lappend problems "UNPARSED $list_file:$number: $line"
        continue
    }
    lassign $line name master
    if {[dict exists $listed_names $name]} {
        lappend problems "DUPLICATE $name at $list_file:$number"
        continue
    }
    dict set listed_names $name 1
    lappend expected [list $name $master]
}
close $channel
set gates_listed 0
foreach entry $expected {
    if {![regexp {^TIE(HI|LO)} [lindex $entry 1]]} {
        incr gates_listed
    }
}
if {$gates_listed == 0} {
    lappend problems "EMPTY $list_file lists no spare logic gate"
    foreach problem $problems {
        puts $problem
    }
    puts "FAIL spare cells: nothing to check in $list_file"
    exit 1
}

# Patch
# A metal-only change joins some spares into the design. Each pin that the patch names must be on
# the patch's net, and every other input stays on a tie.
set patch_nets {}
set patched_spares {}
if {[info exists ::env(SPARE_PATCH)] && $::env(SPARE_PATCH) ne ""} {
    if {![file exists $::env(SPARE_PATCH)]} {
        puts "FAIL spare cells: patch $::env(SPARE_PATCH) is missing"
        exit 1
    }
    set number 0
    set channel [open $::env(SPARE_PATCH) r]
    foreach line [split [read $channel] "\n"] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] ne "net" || [llength $words] < 3} {
            lappend problems "UNPARSED $::env(SPARE_PATCH):$number: $line"
            continue
        }
        foreach pin [lrange $words 2 end] {
            dict set patch_nets $pin [lindex $words 1]
            set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
            if {[string match spare_* $inst_name]} { dict set patched_spares $inst_name 1 }
        }
    }
    close $channel
    if {![dict size $patched_spares]} {
        lappend problems "EMPTY $::env(SPARE_PATCH) uses no spare"
    }
    dict for {name used} $patched_spares {
        if {![dict exists $listed_names $name]} {
            lappend problems "UNLISTED $name is used by the patch but is not a listed spare"
        }
    }
}

if {[catch {read_db $design} message]} {
    puts "FAIL spare cells: $design does not load: $message"
    exit 1
}
set block [ord::get_db_block]

# Nets named by their drivers ('=INSTANCE/PIN') are read in this database
dict for {pin wanted} $patch_nets {
    if {[string index $wanted 0] ne "="} continue
    set driver [string range $wanted 1 end]
    set slash [string last / $driver]
    set inst [$block findInst [string range $driver 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $driver [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        lappend problems "DRIVER $driver, named by the patch, is not in $design"
        dict set patch_nets $pin "?"
        continue
    }
    dict set patch_nets $pin [[$iterm getNet] getName]
}

# Presence, master, ties and dont_touch
set present 0
set listed_by_master {}
set present_by_master {}
foreach entry $expected {
    lassign $entry name master
    dict incr listed_by_master $master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend problems "MISSING $name ($master)"
        continue
    }
    set found [[$inst getMaster] getName]
    if {$found ne $master} {
        lappend problems "MASTER $name is $found, listed as $master"
        continue
    }
    incr present
    dict incr present_by_master $master
    if {[regexp {^TIE(HI|LO)} $master]} continue

    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin $name/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[dict exists $patch_nets $pin]} {
            set wanted [dict get $patch_nets $pin]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                set found [expr {$net eq "NULL" ? "no net" : [$net getName]}]
                lappend problems "WRONG $pin is on $found, the patch puts it on $wanted"
            }
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [dict exists $patched_spares $name]} {
                lappend problems "EXTRA $pin drives [$net getName], which the patch does not name"
            }
            continue
        }
        if {$net eq "NULL"} {
            lappend problems "OPEN $pin"
            continue
        }
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$driver getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            lappend problems "UNTIED $pin on [$net getName], which no tie cell drives"
        }
    }
    if {![$inst isDoNotTouch]} {
        lappend problems "TOUCHABLE $name has no dont_touch"
    }
}

# Places in this database, for the hand-off notes
if {[info exists ::env(SPARE_PLACES)]} {
    set places [open $::env(SPARE_PLACES) w]
    puts $places "# Generated by scripts/check_spares.tcl from $design: spare instance, master, x and y of its origin (um), orientation"
    foreach entry $expected {
        set inst [$block findInst [lindex $entry 0]]
        if {$inst eq "NULL"} continue
        lassign [$inst getLocation] x y
        puts $places [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]]
    }
    close $places
}

# Verdict and counts by master
foreach problem $problems {
    puts $problem
}
set total [llength $expected]
if {[llength $problems] == 0} {
    set used [expr {[dict size $patched_spares] ? ", [dict size $patched_spares] used as the patch joins them" : ""}]
    puts "PASS spare cells: $total of $total present, unused gate inputs tied$used, dont_touch set, in $design"
} else {
    set failures [expr {[llength $problems] == 1 ? "1 failure" : "[llength $problems] failures"}]
    puts "FAIL spare cells: $present of $total present, $failures, in $design"
}
puts [format "%-22s %7s %8s" master listed present]
dict for {master count} $listed_by_master {
    set found [expr {[dict exists $present_by_master $master] ? [dict get $present_by_master $master] : 0}]
    puts [format "%-22s %7d %8d" $master $count $found]
}
exit [expr {[llength $problems] == 0 ? 0 : 1}]
