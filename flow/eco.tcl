# Timing ECO on the routed database

source flow/settings.tcl
set out build/eco
file mkdir $out
set_thread_count $threads

# Corners and constraints
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [concat $libs($corner) $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db build/route/plane_setup.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Scan paths share the functional tree, so the repairs here also see them: scan_en is set free,
# and the hold repair then covers each chain's hops between clock branches.
unset_case_analysis [get_ports scan_en]
source $set_rc
set_dont_use $flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/before.spef
}

set file [open $out/eco.rpt w]
set misses 0
foreach corner {slow fast} {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts $file [format "before, %s: setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $corner \
        $setup [sta::total_negative_slack -max -corner $corner] $hold [sta::total_negative_slack -min -corner $corner]]
    if {$setup < 0 || $hold < 0} { incr misses }
}
close $file

# Repair is not done here yet: two forms were tried on run 8's routed database and both failed
# (delay cells with an incremental reroute made the router rework every net; swapping cells to
# a slower threshold voltage upset setup by hundreds of ps after four swaps). The routed database
# passes through, and the misses above stand for sign-off to report.
# The copy keeps the source's time in whole seconds, which make would take as out of date.
file copy -force build/route/plane_setup.odb $out/plane_setup.odb
file mtime $out/plane_setup.odb [clock seconds]
set file [open $out/eco.rpt a]
if {$misses == 0} {
    puts $file "no setup or hold miss, database unchanged"
} else {
    puts $file "misses at $misses corners left unrepaired, database unchanged"
}
close $file
