# Idle against sustained standard-cell power, against the specification's limit of 15%

source flow/settings.tcl
set limit_pct 15.0
set scope power_tb/bench/dut

# Database and the extraction written beside it
# Route, finish and the metal ECO write the SPEF after the database, so an older one belongs to an
# earlier layout. Nothing is estimated in its place.
if {![info exists ::env(POWER_DATABASE)] || ![file exists $::env(POWER_DATABASE)]} {
    puts "FAIL idle_power: POWER_DATABASE is not set or its file is missing"
    exit 1
}
set database $::env(POWER_DATABASE)
set spef [file rootname $database].spef
if {![file exists $spef]} {
    puts "FAIL idle_power: no extraction $spef beside $database"
    exit 1
}
if {[file mtime $spef] < [file mtime $database]} {
    puts "FAIL idle_power: extraction $spef is older than $database"
    exit 1
}

# Activity dumps from scripts/idle_power.sh
foreach name {POWER_STEADY_VCD POWER_IDLE_VCD} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL idle_power: $name is not set or its file is missing"
        exit 1
    }
}

# Typical corner, as for the sign-off power figure
foreach lib [concat $libs(typical) $macro_libs] {
    read_liberty $lib
}
read_db $database
# Every database with an extraction has its clock tree, so the clocks are propagated and the tree's own
# slews set the clock pins' internal power.
set ::clock_tree_built 1
read_sdc constraints/plane_setup_func.sdc
read_spef $spef

# Only the spare cells' open outputs and unused ports go without parasitics, so more than 1% of the
# instances means the SPEF belongs to another layout.
set report_dir [expr {[info exists ::env(POWER_REPORT_DIR)] ? $::env(POWER_REPORT_DIR) : "build/checks/power"}]
file mkdir $report_dir
report_parasitic_annotation > $report_dir/parasitics.txt
set file [open $report_dir/parasitics.txt]
set coverage [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers} $coverage -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $coverage -> partial]
    || $unannotated + $partial > 0.01 * [sta::network_leaf_instance_count]} {
    puts "FAIL idle_power: $spef does not cover the nets of $database ([join [split [string trim $coverage] \n] {, }])"
    exit 1
}
puts "parasitics: $spef, $unannotated drivers without and $partial partly without"

# Standard-cell power of one window in W
# The macros' group is taken off the total, so the SRAMs' own estimate plays no part.
proc window_power {window vcd} {
    global scope report_dir
    read_vcd -scope $scope $vcd
    set report $report_dir/${window}_power.json
    report_power -digits 5 -format json > $report
    set annotation $report_dir/${window}_annotation.txt
    report_activity_annotation > $annotation
    set file [open $annotation]
    set counts [read $file]
    close $file

    # Pins left out of the dump would get propagated activity, so nearly all must come from it.
    if {![regexp {vcd\s+(\d+)} $counts -> annotated] || ![regexp {unannotated\s+(\d+)} $counts -> unannotated]
        || $annotated < 0.95 * ($annotated + $unannotated)} {
        puts "FAIL idle_power: too few pins annotated from $vcd ($annotation)"
        exit 1
    }
    puts "activity of $annotated of [expr {$annotated + $unannotated}] pins from $vcd"
    set file [open $report]
    set json [read $file]
    close $file
    foreach group {Clock Macro Total} {
        if {![regexp [format {"%s":\s*\{[^\}]*"total":\s*([-0-9.eE+]+)} $group] $json -> value($group)]} {
            puts "FAIL idle_power: no $group power in $report"
            exit 1
        }
    }
    return [list [expr {$value(Total) - $value(Macro)}] $value(Clock)]
}

lassign [window_power steady $::env(POWER_STEADY_VCD)] steady steady_clock
lassign [window_power idle $::env(POWER_IDLE_VCD)] idle idle_clock
if {$steady <= 0} {
    puts "FAIL idle_power: no sustained power"
    exit 1
}

set ratio [expr {100.0 * $idle / $steady}]
puts [format "sustained workload: %.3f mW standard cells (clock group %.3f mW)" [expr {$steady * 1e3}] \
    [expr {$steady_clock * 1e3}]]
puts [format "idle: %.3f mW standard cells (clock group %.3f mW)" [expr {$idle * 1e3}] [expr {$idle_clock * 1e3}]]
set verdict [expr {$ratio <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "%s idle_power: idle is %.1f%% of sustained (limit %.0f%%) on %s with %s" $verdict $ratio $limit_pct \
    $database $spef]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
