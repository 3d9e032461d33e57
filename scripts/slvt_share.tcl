# Share of SLVT cells among the standard cells, against the specification's limit of 28%

source flow/settings.tcl
set limit_pct 28.0

# CHECK_INPUT (a database or a netlist), else the final, routed, placed or synthesized design
set design ""
if {[info exists ::env(CHECK_INPUT)]} {
    set design $::env(CHECK_INPUT)
} else {
    foreach candidate {build/final/plane_setup.odb build/route/plane_setup.odb build/place/plane_setup.odb build/synth/plane_setup.v} {
        if {[file exists $candidate]} {
            set design $candidate
            break
        }
    }
}
if {$design eq "" || ![file exists $design]} {
    puts "FAIL slvt_share: no design to read ($design)"
    exit 1
}

if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $design
    link_design $top
}

# Count
# Fillers, decaps and taps carry no logic and the flow adds them by area, so they stay out of both counts.
set total 0
set slvt 0
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        incr physical
        continue
    }
    incr total
    if {[string match *_SL $name]} {
        incr slvt
    }
}
if {$total == 0} {
    puts "FAIL slvt_share: $design holds no standard cell"
    exit 1
}

set share [expr {100.0 * $slvt / $total}]
set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "%s slvt_share: %d SLVT of %d standard cells, %.2f%% (limit %.0f%%) in %s, %d fillers, decaps and taps left out" \
    $verdict $slvt $total $share $limit_pct $design $physical]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
