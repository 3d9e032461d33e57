# Metal-only ECO on release 1.1's final database
# The patch joins spare gates into the design. Only the nets whose pins change lose their wires and
# are routed again, and no cell is added, removed, moved or resized.

source flow/settings.tcl
set out $::env(METAL_ECO_DIR)
set patch_file $::env(METAL_ECO_PATCH)
file mkdir $out
set_thread_count $threads

# Corners and constraints
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [concat $libs($corner) $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
# METAL_ECO_START names another routed database for a trial of the patch
set start_odb [expr {[info exists ::env(METAL_ECO_START)] ? $::env(METAL_ECO_START) : "build/final/plane_setup.odb"}]
read_db $start_odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $set_rc
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Start picture
# Every instance's master, place and orientation, so that the end can show them unchanged
proc placement_digest {block} {
    set lines {}
    foreach inst [$block getInsts] {
        lappend lines "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    return [lsort $lines]
}
set placement_before [placement_digest $block]

# Patch
# A line 'net NAME PIN...' joins each pin to the net NAME, which is made if the block lacks it.
# NAME may also be '=INSTANCE/PIN', the net that this output pin drives, so that the patch names
# existing logic by its cells, whose names the flow keeps, and not by nets that a repair may
# have renamed. Each pin leaves the net it was on: a spare gate's input leaves its group's TIELO
# net, and a register or gate input leaves the logic that the patch replaces. Odb refuses to
# connect a pin of a dont_touch instance, so the flag is cleared for the change and set again
# after it.
proc find_iterm {block pin} {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set term_name [string range $pin [expr {$slash + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "patch names $inst_name, which the block does not hold" }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL"} { error "patch names pin $term_name of $inst_name, which its master lacks" }
    return $iterm
}

set channel [open $patch_file r]
set patch_lines [split [read $channel] "\n"]
close $channel

# The global router follows the edits from here on. A net made before this point would get no
# guides, and the detailed router would then leave it without wires (the first trial of run 16:
# all 42 new nets open).
global_route -start_incremental

# Nets named by their drivers, resolved before any pin moves
set driven_nets {}
foreach line $patch_lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ne "net" || [string index [lindex $words 1] 0] ne "="} continue
    set pin [string range [lindex $words 1] 1 end]
    set iterm [find_iterm $block $pin]
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        error "patch names the net of $pin, which drives no net"
    }
    dict set driven_nets [lindex $words 1] [[$iterm getNet] getName]
}
set touched_nets {}
set new_nets {}
set moved_pins {}
set used_spares {}
set freed_inputs 0
foreach line $patch_lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ne "net" || [llength $words] < 3} {
        error "patch line not understood: $line"
    }
    set net_name [lindex $words 1]
    if {[dict exists $driven_nets $net_name]} {
        set net_name [dict get $driven_nets $net_name]
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        lappend new_nets $net_name
    }
    if {$net_name ni $touched_nets} { lappend touched_nets $net_name }
    foreach pin [lrange $words 2 end] {
        set iterm [find_iterm $block $pin]
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        set protected [$inst isDoNotTouch]
        if {$protected} { $inst setDoNotTouch 0 }
        set old_net [$iterm getNet]
        set old_name [expr {$old_net eq "NULL" ? "-" : [$old_net getName]}]
        if {$old_net ne "NULL"} {
            if {$old_name eq $net_name} { error "patch joins $pin to $net_name, which it is already on" }
            if {[$old_net getSigType] in {POWER GROUND}} { error "patch moves supply pin $pin" }
            foreach other [$old_net getITerms] {
                if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
                    incr freed_inputs
                }
            }
            $iterm disconnect
            if {$old_name ni $touched_nets} { lappend touched_nets $old_name }
        }
        $iterm connect $net
        if {$protected} { $inst setDoNotTouch 1 }
        if {[string match spare_* $inst_name] && $inst_name ni $used_spares} { lappend used_spares $inst_name }
        lappend moved_pins [list $pin $old_name $net_name]
    }
}
if {![llength $moved_pins]} { error "the patch $patch_file moves no pin" }

# Every net the patch touched must still have one driver and a load, apart from a net that lost all
# its pins, which is removed.
foreach name $touched_nets {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers == 0 && $loads == 0} {
        odb::dbNet_destroy $net
        continue
    }
    if {$drivers != 1} { error "net $name has $drivers drivers after the patch" }
    if {$loads == 0} { puts "note: net $name drives nothing after the patch" }
}

# Reroute
# The touched nets lose their wires. The rest keep theirs, although the detailed router may move a
# neighbour's wire to clear a marker, which the rerouted-net list of make metal-eco shows.
set unrouted 0
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr unrouted
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
set start [clock seconds]
detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1
set route_seconds [expr {[clock seconds] - $start}]
set markers 0
if {[file exists $out/drc.rpt]} {
    set channel [open $out/drc.rpt r]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" $line]} { incr markers }
    }
    close $channel
}

# Every signal net with a driver and a load must have wires
set unrouted_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted_nets [$net getName]
    }
}
if {[llength $unrouted_nets]} {
    error "[llength $unrouted_nets] nets have no wires after the detailed route, among them [lrange $unrouted_nets 0 4]"
}

# Placement against the start
set placement_after [placement_digest $block]
if {$placement_after ne $placement_before} {
    error "the ECO changed a cell, its place or its orientation"
}
check_placement -verbose

# Database, DEF and netlist
# As in the finish stage, they are written before extraction, which drops the router's patches.
write_db $out/plane_setup.odb
write_def $out/plane_setup.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $out/plane_setup.v
write_sdc -no_timestamp $out/plane_setup.sdc

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/plane_setup.spef
exec sed -i {1,10s/^\*DATE ".*"$/*DATE ""/} $out/plane_setup.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/plane_setup.spef
}

# Reports
# The new paths are reported through each new net, setup at the slow corner and hold at the fast.
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $out/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end > $out/hold_fast.rpt
report_checks -path_delay max -scenes slow -through [get_nets $new_nets] -format full_clock_expanded \
    -fields {slew cap fanout} > $out/new_paths_setup_slow.rpt
report_checks -path_delay min -scenes fast -through [get_nets $new_nets] -format full_clock_expanded \
    -fields {slew cap fanout} > $out/new_paths_hold_fast.rpt
report_wire_length -summary -detailed_route -file $out/wire_length.rpt

set file [open $out/metal_eco.rpt w]
foreach corner {slow fast} {
    puts $file [format "%s: setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
foreach {kind check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $kind -through [get_nets $new_nets] -sort_by_slack -group_path_count 1]
    if {![llength $paths]} { error "no timed path through the new nets" }
    puts $file [format "new paths, worst %s: %.1f ps" $check [get_property [lindex $paths 0] slack]]
}
puts $file "spare cells used: [llength $used_spares] ([join [lsort -dictionary $used_spares] {, }])"
puts $file "pins moved: [llength $moved_pins], spare inputs freed from TIELO: $freed_inputs, nets made: [llength $new_nets]"
puts $file "nets routed again by the patch: $unrouted, detailed route markers: $markers, detailed route: $route_seconds s"
close $file
set file [open $out/moved_pins.txt w]
puts $file "# Generated by flow/metal_eco.tcl: pin, net before, net after"
foreach entry $moved_pins {
    puts $file [join $entry " "]
}
close $file
if {$markers > 0} {
    error "detailed route left $markers markers"
}

# Picture of the routed design
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $out/plane_setup.png
