# Clock-branch queries shared by the clock tree and ECO stages

# Net at the top of a buffered clock branch (a gate's output or the clock port's net)
proc clock_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return [$net getName]
}

# Port registers with their clock arrivals
# Sign-off holds every register on a path from or to a port within 5% of the period (55.5 ps) of
# the mean arrival of all the clock's registers, at each corner. These are the registers at the
# end of a path from a stream or interpolator input, or at the start of a path to such an output,
# clock gates aside.
proc port_registers {} {
    set names [dict create]
    set inputs [get_ports {vtx_* ip*} -filter "direction == input"]
    set outputs [get_ports {vtx_* ip*} -filter "direction == output"]
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint] {
        dict set names [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
    }
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1000] {
        set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {$cell ne ""} { dict set names [get_full_name $cell] 1 }
    }
    set registers {}
    foreach name [dict keys $names] {
        set cell [get_cells $name]
        if {[string match ICG* [get_property $cell ref_name]]} continue
        set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        if {$pin eq ""} continue
        lappend registers [list $name [get_property $pin arrival_max_rise]]
    }
    return $registers
}

# Mean clock arrival over the core clock's flops, the reference of sign-off's port skew
proc register_mean_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$sum / $count}
}

# Worst port register against a reference arrival
proc port_skew {registers reference} {
    set worst 0.0
    set worst_name ""
    foreach register $registers {
        lassign $register name arrival
        if {abs($arrival - $reference) > abs($worst)} {
            set worst [expr {$arrival - $reference}]
            set worst_name $name
        }
    }
    list $worst $worst_name
}
