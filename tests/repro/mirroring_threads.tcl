# The clock-tree stage's repair, legalization and mirroring in one session, from its tree
# database, with every instance's master, place and orientation written after each step
source flow/settings.tcl
set_thread_count $::env(REPRO_THREADS)
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [concat $libs($corner) $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(REPRO_TREE)
source $set_rc
set_dont_use $flow_dont_use
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

proc write_cells {step} {
    set file [open $::env(REPRO_OUTPUT)_$step.txt w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $file "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    close $file
}

repair_timing -setup -setup_margin 0
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
repair_timing -hold -hold_margin 6
set_dont_use $flow_dont_use
write_cells repair
detailed_placement
write_cells legal
optimize_mirroring
write_cells mirrored
