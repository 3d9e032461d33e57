# Hand-off views of the final database, one corner or one mode per session

source flow/settings.tcl
set out [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set final_dir [expr {[info exists ::env(VIEWS_FINAL_DIR)] ? $::env(VIEWS_FINAL_DIR) : "build/final"}]
file mkdir $out

# Driving cells of the functional SDC
proc read_driving_cells {} {
    set channel [open $::env(FUNC_SDC) r]
    foreach line [split [read $channel] "\n"] {
        if {[string match "set_driving_cell *" [string trim $line]]} { uplevel #0 $line }
    }
    close $channel
}

# Arrival at a pin in ps, as rise min, rise max, fall min and fall max
proc arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach edge {rise fall} {
        foreach side {min max} {
            set time ""
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set arrival [expr {[[$paths next] arrival] * 1e12}]
                set time [expr {$time eq "" ? $arrival : ($side eq "max" ? max($time, $arrival) : min($time, $arrival))}]
            }
            $paths finish
            if {$time eq ""} { error "no arrival at [get_full_name $pin]" }
            lappend found [format %.4f $time]
        }
    }
    return $found
}

# Delay of each input's driving cell into the model pin, as a top level sees it
# This runs in sta on a netlist that wires every input straight to an output port loaded with the
# pin's capacitance.
if {[info exists ::env(VIEW_DRIVERS)]} {
    set drivers $::env(VIEW_DRIVERS)
    foreach lib $libs($::env(VIEW_CORNER)) {
        read_liberty $lib
    }
    read_verilog $drivers.v
    link_design plane_setup_drivers
    read_driving_cells
    read_sdc $drivers.sdc
    sta::worst_slack_cmd max
    set channel [open ${drivers}_delays.txt w]
    foreach port [all_inputs] {
        set name [get_full_name $port]
        puts $channel [list $name {*}[arrivals [sta::get_port_pin_error port load_$name]]]
    }
    close $channel
    exit
}
set_thread_count $threads

# Constraints of each mode
# The port budgets count from the mean clock arrival, so the SDC is read after the SPEF and written
# out with its reference pins resolved. Both corners are loaded, as in the final step.
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [concat $libs($corner) $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $final_dir/plane_setup.odb
    foreach corner {slow fast} {
        read_spef -corner $corner $final_dir/plane_setup.spef
    }
    set ::clock_tree_built 1
    read_sdc constraints/plane_setup_$mode.sdc
    write_sdc -no_timestamp $out/plane_setup_$mode.sdc

    # write_sdc gives the macros' per-cell derates, one line for each library and edge, in an
    # order that differs from run to run (tests/repro/write_sdc_order.sh). They stand together
    # and their order means nothing, so they are sorted.
    set channel [open $out/plane_setup_$mode.sdc r]
    set lines [split [read -nonewline $channel] "\n"]
    close $channel
    set pattern {^set_timing_derate .*get_lib_cells}
    set derates [lsearch -all -inline -regexp $lines $pattern]
    set first [lsearch -regexp $lines $pattern]
    set last [expr {$first + [llength $derates] - 1}]
    if {$first >= 0} {
        if {[lrange $lines $first $last] ne $derates} {
            error "the per-cell derates in $out/plane_setup_$mode.sdc do not stand together"
        }
        set lines [lreplace $lines $first $last {*}[lsort $derates]]
    }
    set channel [open $out/plane_setup_$mode.sdc w]
    puts $channel [join $lines "\n"]
    close $channel
    exit
}

set corner $::env(VIEW_CORNER)
foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty $lib
}
read_db $final_dir/plane_setup.odb

# Slew of each input under its driving cell, and the delay and slew that it gives every load of the
# port net, for the model session below
if {[info exists ::env(VIEW_SLEWS)]} {
    read_spef $final_dir/plane_setup.spef
    read_driving_cells
    set channel [open $::env(VIEW_SLEWS) w]
    foreach port [all_inputs] {
        foreach edge {rise fall} {
            foreach side {max min} {
                set slew [get_property $port slew_${side}_$edge]
                puts $channel [format "set_input_transition -%s -%s %.3f \[get_ports {%s}\]" $edge $side $slew [get_full_name $port]]
            }
        }
    }
    close $channel

    set_input_delay 0 [all_inputs]
    sta::worst_slack_cmd max
    set channel [open $::env(VIEW_PORT_NETS) w]
    foreach port [all_inputs] {
        set name [get_full_name $port]
        set edges [[lindex [[sta::get_port_pin_error port $name] vertices] 0] out_edge_iterator]
        while {[$edges has_next]} {
            set load [[[$edges next] to] pin]
            set slews {}
            foreach edge {rise fall} {
                foreach side {min max} {
                    lappend slews [format %.4f [get_property $load slew_${side}_$edge]]
                }
            }
            puts $channel [list $name [get_full_name $load] [arrivals $load] $slews]
        }
        $edges finish
    }
    close $channel
    exit
}

# Constraints with input slews in place of driving cells, and without loads or derates
# write_timing_model would put the driving cells' delays into every arc, and the top adds its own
# drivers, so each input gets only the slew its driver gives it, measured in a session of its own
# because a driving cell can't be taken back once read. The model's arcs are scalars taken at that slew.
# write_timing_model also drops set_timing_derate (by design, against double derating), so the
# derates are taken out here and put into the delays themselves below.
set slews_sdc $out/plane_setup_slews_$corner.sdc
set port_nets_file $out/plane_setup_port_nets_$corner.txt
exec env VIEW_SLEWS=$slews_sdc VIEW_PORT_NETS=$port_nets_file openroad -exit -no_init -no_splash -threads $threads \
    flow/views.tcl > $out/views_slews_$corner.log 2>@1
set channel [open $slews_sdc r]
set slews [string trim [read $channel]]
close $channel
file delete $slews_sdc
if {[llength [split $slews "\n"]] != 4 * [llength [all_inputs]]} { error "input slews missing from $slews_sdc" }

set channel [open $::env(FUNC_SDC) r]
set lines {}
set net_derate {}
set cell_derates {}
foreach line [split [read $channel] "\n"] {
    set command [string trim $line]
    if {[string match "set_driving_cell *" $command]} {
        lappend lines $slews
        continue
    }
    if {[string match "set_load *" $command]} continue
    if {[string match "set_timing_derate *" $command]} {
        set pattern {^set_timing_derate -(early|late) (-cell_delay )?([0-9.]+)( \[get_lib_cells \*/(\S+)\])?$}
        if {![regexp $pattern $command -> side cell_only factor -> cells]} { error "unparsed derate: $command" }
        if {$cells eq "" && $cell_only eq ""} {
            dict set net_derate $side $factor
        } elseif {$cells ne "" && $cell_only ne ""} {
            dict set cell_derates $cells $side $factor
        } else {
            error "unparsed derate: $command"
        }
        continue
    }
    lappend lines $line
}
close $channel
if {[dict size $net_derate] != 2} { error "the functional SDC has no early and late derate" }
set model_sdc $out/plane_setup_model_$corner.sdc
set channel [open $model_sdc w]
puts $channel "# Generated by flow/views.tcl from the functional SDC, with input slews for set_driving_cell, without set_load and set_timing_derate"
puts $channel [join $lines "\n"]
close $channel
set ::clock_tree_built 1
read_spef $final_dir/plane_setup.spef
read_sdc $model_sdc

# Port nets as the top level sees them
# The top's driving cell sees the model pin as the net's whole capacitance in one lump, so its delay
# comes out longer than the flat driver's into the resistive net, and the model adds the net's wire
# delay from an ideal source on top of that. At the slow corner clk reached its nearer root buffer
# after 28.2 ps plus 1.6 ps through the model, against 23.8 ps flat. Each port net's delay is
# therefore set to the flat driver-plus-wire delay less the top driver's delay into the pin, so that
# the two add up to flat timing at every load, and each load gets its flat slew. The SDF below
# derates these delays with the rest.
set drivers $out/plane_setup_drivers_$corner
set buses {}
set loads {}
set wire_edges 0
foreach port [all_inputs] {
    set name [get_full_name $port]
    set net ""
    set edges [[lindex [[sta::get_port_pin_error port $name] vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set net [[[[$edges next] to] pin] net]
        incr wire_edges
    }
    $edges finish
    if {$net eq ""} continue
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
        dict lappend buses $base $index
    } else {
        dict set buses $name {}
    }
    lappend loads [format "set_load -pin_load %.4f \[get_ports {load_%s}\]" \
        [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}] $name]
}
set channel [open $drivers.v w]
puts $channel "// Generated by flow/views.tcl, a driver for every input of plane_setup"
puts $channel "module plane_setup_drivers ([join [concat [dict keys $buses] [lmap base [dict keys $buses] { string cat load_ $base }]] {, }]);"
dict for {base indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $channel "  input $range$base;"
    puts $channel "  output ${range}load_$base;"
    puts $channel "  assign load_$base = $base;"
}
puts $channel "endmodule"
close $channel
set channel [open $drivers.sdc w]
puts $channel "# Generated by flow/views.tcl, the model pins' capacitances as loads"
puts $channel [join $loads "\n"]
puts $channel "set_input_delay 0 \[all_inputs\]"
close $channel
exec env VIEW_DRIVERS=$drivers sta -no_init -no_splash -exit flow/views.tcl > $out/views_drivers_$corner.log 2>@1
set driver_delays {}
set channel [open ${drivers}_delays.txt r]
foreach line [split [string trim [read $channel]] "\n"] {
    dict set driver_delays [lindex $line 0] [lrange $line 1 end]
}
close $channel
file delete $drivers.v $drivers.sdc ${drivers}_delays.txt

set channel [open $port_nets_file r]
set port_nets [split [string trim [read $channel]] "\n"]
close $channel
file delete $port_nets_file
set annotated 0
foreach line $port_nets {
    if {[llength $line] != 4 || [llength [lindex $line 2]] != 4 || [llength [lindex $line 3]] != 4} {
        error "unparsed port net line: $line"
    }
    lassign $line name load_name flat_delays flat_slews
    if {![dict exists $driver_delays $name]} { error "no driver delay for $name" }
    set port [sta::get_port_pin_error port $name]
    set load [sta::get_port_pin_error pin $load_name]
    foreach flat $flat_delays top [dict get $driver_delays $name] slew $flat_slews \
        edge {rise rise fall fall} side {min max min max} {
        set_assigned_delay -net -$edge -$side -from $port -to $load [format %.4f [expr {$flat - $top}]]
        set_assigned_transition -$edge -$side $slew $load
    }
    incr annotated
}
if {$annotated != $wire_edges} { error "$annotated of $wire_edges port net loads annotated" }
puts "port net loads annotated: $annotated"

# Derated delays
# Every cell and net delay is written to SDF, scaled by its early (min) and late (max) derate and read
# back, so the model's setup arcs hold late data against the early clock, as flat timing does. The
# timing checks are left to the Liberty, which the derates don't touch.
set nominal_sdf $out/plane_setup_nominal_$corner.sdf
set derated_sdf $out/plane_setup_derated_$corner.sdf
write_sdf -digits 4 -no_timestamp $nominal_sdf
set source [open $nominal_sdf r]
set target [open $derated_sdf w]
set factors {}
set checks 0
set conditional 0
while {[gets $source line] >= 0} {
    if {$checks} {
        if {$line eq "  )"} { set checks 0 }
        continue
    }
    if {[string match "  (TIMINGCHECK*" $line]} {
        set checks 1
        continue
    }
    # read_sdf matches no COND entry that write_sdf writes, and annotates every arc of a pin pair
    # with its plain IOPATH, so the two-line COND entries are dropped.
    if {$conditional} {
        set conditional 0
        continue
    }
    if {[string match "    (COND *" $line]} {
        set conditional 1
        continue
    }
    if {[regexp {^  \(CELLTYPE "([^"]+)"\)} $line -> cell_type]} {
        set factors [list [dict get $net_derate early] [dict get $net_derate late]]
        dict for {cells sides} $cell_derates {
            if {[string match $cells $cell_type]} { set factors [list [dict get $sides early] [dict get $sides late]] }
        }
    } elseif {[regexp -indices {\(-?[0-9.]+::} $line at]} {
        lassign $factors early late
        if {[string match "*(INTERCONNECT *" $line]} {
            set early [dict get $net_derate early]
            set late [dict get $net_derate late]
        }
        # Only the delay triples are substituted, because instance names hold brackets.
        set triples [string range $line [lindex $at 0] end]
        regsub -all {(-?[0-9.]+)::(-?[0-9.]+)} $triples \
            "\[format %.4f \[expr {\\1 * $early}\]\]::\[format %.4f \[expr {\\2 * $late}\]\]" triples
        set line [string range $line 0 [lindex $at 0]-1][subst -nobackslashes -novariables $triples]
    }
    puts $target $line
}
close $source
close $target
read_sdf $derated_sdf
file delete $nominal_sdf $derated_sdf

# Timing model
write_timing_model -library_name plane_setup_$corner -cell_name plane_setup $out/plane_setup_$corner.lib
if {$corner ne "slow"} { exit }

# Abstract
# The M7 straps reach the die edge and come out as the VDD and VSS pins.
write_abstract_lef -bloat_occupied_layers $out/plane_setup.lef

# Netlists, with and without the physical-only cells
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $out/plane_setup.v
write_verilog $out/plane_setup_physical.v

# Parasitics
# The kit has one set of extraction rules, which carry no process corner, so one SPEF serves the
# slow, typical and fast models alike.
file copy -force $final_dir/plane_setup.spef $out/plane_setup.spef
