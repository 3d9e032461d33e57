# Abstract LEF and timing model of the block, loaded into a top level that holds it as one cell

source flow/settings.tcl
set block_lef $::env(CHECK_LEF)
set block_lib $::env(CHECK_MODEL)
set top $::env(CHECK_TOP)
foreach path [list $block_lef $block_lib $top] {
    if {![file exists $path]} { error "$path is missing" }
}

read_lef $tech_lef
foreach path $cell_lefs { read_lef $path }
foreach lib $libs(typical) { read_liberty $lib }

# Every message from here on concerns the block
puts "block views: begin"
read_lef $block_lef
read_liberty $block_lib
read_verilog $top
link_design plane_setup_top

# Floorplan with the block placed
# The die leaves about 20 um round the block, and the core starts on the site grid.
set master [[ord::get_db] findMaster plane_setup]
if {$master eq "NULL" || ![$master isBlock]} { error "plane_setup is no block in the abstract" }
set units [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
foreach lib [[ord::get_db] getLibs] {
    set row_site [$lib findSite $site]
    if {$row_site ne "NULL"} break
}
set core_x [expr {40 * [$row_site getWidth] / double($units)}]
set core_y [expr {40 * [$row_site getHeight] / double($units)}]
initialize_floorplan -site $site -die_area [list 0 0 [expr {$width + 2 * $core_x + 20}] [expr {$height + 2 * $core_y + 20}]] \
    -core_area [list $core_x $core_y [expr {$width + $core_x + 20}] [expr {$height + $core_y + 20}]]
source $make_tracks
place_macro -macro_name u_block -location {20 20} -orientation R0
set instance [[ord::get_db_block] findInst u_block]
puts "block: [$master getName] $width x $height um, [llength [$master getMTerms]] pins, placed [$instance getPlacementStatus]"

# Ports the top level connects
set unconnected {}
foreach iterm [$instance getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend unconnected [[$iterm getMTerm] getName]
    }
}
if {[llength $unconnected]} { error "[llength $unconnected] block pins unconnected, among them [lrange $unconnected 0 4]" }
puts "block views: end"
