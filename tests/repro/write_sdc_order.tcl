# The views stage's write_sdc of one mode, on the final database, without the sort that the flow adds
source flow/settings.tcl
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [concat $libs($corner) $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db build/final/plane_setup.odb
foreach corner {slow fast} {
    read_spef -corner $corner build/final/plane_setup.spef
}
set ::clock_tree_built 1
read_sdc constraints/plane_setup_func.sdc
write_sdc -no_timestamp $::env(REPRO_OUTPUT)
