# Port timing of the block's Liberty model at the top level against the flat routed database

source flow/settings.tcl
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
set tolerance 5.0

foreach path [list $::env(CHECK_MODEL) $::env(CHECK_TOP) $out/flat_$corner.txt $out/top_$corner.sdc] {
    if {![file exists $path]} { puts "FAIL check_views_timing $corner: $path is missing"; exit 1 }
}
foreach lib $libs($corner) {
    read_liberty $lib
}
read_liberty $::env(CHECK_MODEL)
read_verilog $::env(CHECK_TOP)
link_design plane_setup_top
if {[get_lib_cells -quiet */plane_setup] eq "" || [get_cells -quiet u_block] eq ""} {
    puts "FAIL check_views_timing $corner: the block is not linked to its timing model"
    exit 1
}
read_sdc $out/top_$corner.sdc

source scripts/port_slack.tcl

# Comparison by port group
set channel [open $out/flat_$corner.txt r]
set flat_lines [split [string trim [read $channel]] "\n"]
close $channel
set failures 0
set worst_difference 0.0
set groups {}
set report_path [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$out/ports_$corner.txt"}]
set report [open $report_path w]
foreach line $flat_lines {
    if {[llength $line] != 3} { puts "FAIL check_views_timing $corner: unparsed line '$line'"; exit 1 }
    lassign $line name direction flat
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        puts "FAIL $name: no such port at the top level"
        incr failures
        continue
    }
    set model [port_slack $port $direction]
    regsub {\[\d+\]$} $name "" group
    if {![dict exists $groups $group]} {
        dict set groups $group [dict create side $direction ports 0 worst_flat "" worst_model "" difference 0.0]
    }
    dict with groups $group {
        incr ports
        if {($flat eq "none") != ($model eq "none")} {
            puts "FAIL $name: flat slack $flat ps, model slack $model ps"
            incr failures
        } elseif {$flat ne "none"} {
            set this [expr {abs($model - $flat)}]
            set difference [expr {max($difference, $this)}]
            set worst_difference [expr {max($worst_difference, $this)}]
            if {$worst_flat eq "" || $flat < $worst_flat} { set worst_flat $flat }
            if {$worst_model eq "" || $model < $worst_model} { set worst_model $model }
            if {$this > $tolerance} {
                puts $report "$name $direction flat $flat model $model difference [format %.2f $this]"
                incr failures
            }
        }
    }
}
close $report

puts [format "%-18s %-6s %5s %10s %10s %10s" group side ports "flat ps" "model ps" "worst diff"]
dict for {group values} $groups {
    dict with values {
        puts [format "%-18s %-6s %5d %10s %10s %10.2f" $group $side $ports \
            [expr {$worst_flat eq "" ? "none" : $worst_flat}] [expr {$worst_model eq "" ? "none" : $worst_model}] $difference]
    }
}
if {$failures} {
    puts [format "FAIL check_views_timing %s: %d ports off by more than %.1f ps or unmatched, worst %.2f ps (see %s)" \
        $corner $failures $tolerance $worst_difference $report_path]
    exit 1
}
puts [format "PASS check_views_timing %s: %d ports within %.1f ps of flat timing, worst %.2f ps" \
    $corner [llength $flat_lines] $tolerance $worst_difference]
