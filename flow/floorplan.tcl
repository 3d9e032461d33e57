# Floorplan: outline, rows, macros, taps, pins and power grid

source flow/settings.tcl
source flow/common.tcl
set out build/floorplan
file mkdir $out
set_thread_count $threads

# Netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $::env(PNR_NETLIST)
link_design $top
set db [ord::get_db]
set block [ord::get_db_block]

# Cell and macro area
# The netlist still has plain flops, so the core is sized for their scan twins as well.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
        set twin [$db findMaster SDFHx${size}_$suffix]
        set scan_area [expr {$scan_area + [master_area $twin] - $area}]
    }
}

# Outline
# The core is 2:1, taller than wide, and was fixed at RTL freeze from 52% starting utilization of
# the frozen netlist. Its width is a whole number of 1.08 um steps (20 sites, 4 rows), so the
# height is a whole number of row pairs. Later netlists keep it and report their utilization.
set core_width 136.08
set core_height [expr {2 * $core_width}]
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [format %.3f $die_width] [format %.3f $die_height]] \
    -core_area [list $margin $margin [format %.3f [expr {$margin + $core_width}]] \
        [format %.3f [expr {$margin + $core_height}]]]
source $make_tracks

# Macro grid
# Macro origins go on multiples of 0.432 um in x (8 sites, 9 M5 tracks) and 2.16 um in y
# (8 rows, 45 M4 tracks), so the rows are cut cleanly and every M4 pin is on a track.
proc on_grid {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}
set grid_x 0.432
set grid_y 2.16

# Bank macros
# From the east edge: the crossbar channel, the 256x32 with its back to the channel, the bank
# strip (10 um of rows between the halos), then the mirrored 256x64.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set bands [floorplan_bands]
set channel 15.12
set strip [expr {10.0 + 2 * $macro_halo}]
foreach {bank band} {0 bank0 1 bank1 2 bank2 3 bank3} {
    lassign [dict get $bands $band] bottom top
    set c [find_macro [dict get $bank_macros $bank c]]
    set ab [find_macro [dict get $bank_macros $bank ab]]
    set c_width [ord::dbu_to_microns [[$c getMaster] getWidth]]
    set ab_width [ord::dbu_to_microns [[$ab getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$c getMaster] getHeight]]
    set y [on_grid [expr {($bottom + $top - $height) / 2 + $grid_y / 2}] $grid_y]
    set c_x [on_grid [expr {$core_x1 - $channel - $c_width}] $grid_x]
    set ab_x [on_grid [expr {$c_x - $strip - $ab_width}] $grid_x]
    place_macro -macro_name [$c getName] -location [list [format %.3f $c_x] [format %.3f $y]] \
        -orientation [dict get $macro_orient c]
    place_macro -macro_name [$ab getName] -location [list [format %.3f $ab_x] [format %.3f $y]] \
        -orientation [dict get $macro_orient ab]
}

# Staging macros
# Flush with the west edge, one at each end of the middle band, pins facing the vertex stage
# logic to the east.
lassign [dict get $bands middle] bottom top
set a [find_macro [dict get $staging_macros a]]
set b [find_macro [dict get $staging_macros b]]
set height [ord::dbu_to_microns [[$a getMaster] getHeight]]
set a_y [expr {[on_grid $bottom $grid_y] + $grid_y}]
set b_y [on_grid [expr {$top - $height}] $grid_y]
place_macro -macro_name [$a getName] -location [list $core_x0 [format %.3f $a_y]] \
    -orientation [dict get $macro_orient a]
place_macro -macro_name [$b getName] -location [list $core_x0 [format %.3f $b_y]] \
    -orientation [dict get $macro_orient b]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Keep-outs and taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
proc port_bits {base} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
            return [list $name]
        }
        if {[regexp {^(.*?)\\?\[(\d+)\\?\]$} $name -> stem bit] && $stem eq $base} {
            lappend bits [list $bit $name]
        }
    }
    if {$bits eq ""} {
        error "no port $base"
    }
    set names {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend names [lindex $bit 1]
    }
    return $names
}

proc ports {bases} {
    set names {}
    foreach base $bases {
        lappend names {*}[port_bits $base]
    }
    return $names
}

# Spread pins evenly over low..high on an edge, on whole multiples of the layer's track pitch
proc place_edge_pins {names edge layer low high} {
    global die_width die_height
    set pitch [[[[ord::get_db] getTech] findLayer $layer] getPitch]
    set pitch [ord::dbu_to_microns $pitch]
    set count [llength $names]
    set step [expr {max(2, floor(($high - $low) / $count / $pitch)) * $pitch}]
    set start [expr {($low + $high - ($count - 1) * $step) / 2}]
    set size [expr {$edge in {west east} ? {0.3 0.024} : {0.024 0.3}}]
    foreach name $names {
        set along [format %.3f $start]
        switch $edge {
            west { set location [list 0 $along] }
            east { set location [list $die_width $along] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary -placed_status
        set start [expr {$start + $step}]
    }
}

# Vertex stream, core clock and reset on the west edge of the middle band
lassign [dict get $bands middle] bottom top
set data [port_bits vtx_data]
set west [concat [ports {vtx_valid vtx_ready vtx_last vtx_first}] [lrange $data 0 31] [ports {rst_n clk}] \
    [lrange $data 32 end]]
place_edge_pins $west west M4 [expr {$bottom + 2}] [expr {$top - 2}]

# Interpolator ports on the east edge, port n beside bank n, in the interpolators' order
set port_order {req_valid req_ready req_tag req_attr plane_valid plane_ready plane_tag plane_data}
foreach {group band} {ip0 bank0 ip1 bank1 tri middle ip2 bank2 ip3 bank3} {
    lassign [dict get $bands $band] bottom top
    if {$group eq "tri"} {
        set names [ports {ip_tri_valid ip_tri_ready ip_tri_tag ip_tri_count ip_tri_degenerate
            ip_tri_plane ip_release_valid ip_release_ready ip_release_tag}]
    } else {
        set names {}
        foreach name $port_order {
            lappend names {*}[port_bits ${group}_$name]
        }
    }
    place_edge_pins $names east M4 [expr {$bottom + 1}] [expr {$top - 1}]
}

# AHB, fabric clock and test on the south edge
set ahb [ports {hclk hresetn ahb_sel ahb_trans ahb_write ahb_size ahb_ready ahb_addr ahb_wdata
    ahb_rdata ahb_readyout ahb_resp}]
place_edge_pins $ahb south M5 [expr {$core_x0 + 4}] [expr {$core_x0 + 0.5 * $core_width}]
set test [ports {scan_en test_mode scan_in scan_out}]
place_edge_pins $test south M5 [expr {$core_x0 + 0.55 * $core_width}] [expr {$core_x0 + 0.75 * $core_width}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {$unplaced ne ""} {
    error "ports without a pin: $unplaced"
}

# Power grid
source flow/pdn.tcl

# Pin order, for the interface document
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$x < $margin} {
        set edge west
        set along $y
    } elseif {$x > $die_width - $margin} {
        set edge east
        set along $y
    } else {
        set edge south
        set along $x
    }
    lappend pins [list $edge $along $layer [string map {\\ ""} [$bterm getName]]]
}
set file [open $out/pin_order.txt w]
puts $file "# Generated by flow/floorplan.tcl: edge, position along the edge (um), layer, port; south to north, west to east"
foreach pin [lsort -real -index 1 [lsort -index 0 $pins]] {
    puts $file [format "%-6s %9.3f  %s  %s" {*}$pin]
}
close $file

# Report
set file [open $out/floorplan.rpt w]
puts $file [format "die        %.3f x %.3f um" $die_width $die_height]
puts $file [format "core       %.3f x %.3f um (%.1f um2)" $core_width $core_height [expr {$core_width * $core_height}]]
puts $file [format "cells      %.1f um2, scan allowance %.1f um2, macros %.1f um2" $cell_area $scan_area $macro_area]
puts $file [format "start utilization %.1f%% of the core" \
    [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]
dict for {band edges} $bands {
    puts $file [format "band %-7s y %.3f .. %.3f" $band {*}$edges]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $file [format "macro %-44s %-16s %-3s %.3f %.3f %.3f %.3f" [$inst getName] \
        [[$inst getMaster] getName] [$inst getOrient] [ord::dbu_to_microns [$box xMin]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Share of the upper tracks under the straps, each strap widened by the spacing and a wire on
# both sides
set tech [$db getTech]
foreach name {M5 M6 M7} {
    set layer [$tech findLayer $name]
    set clearance [expr {2 * [$layer getSpacing] + [$layer getWidth]}]
    set covered 0.0
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set across [$wire getDY]
                    set along [$wire getDX]
                } else {
                    set across [$wire getDX]
                    set along [$wire getDY]
                }
                set covered [expr {$covered + ($across + $clearance) * double($along)}]
            }
        }
    }
    set share [expr {100 * $covered / ([ord::microns_to_dbu $core_width] * double([ord::microns_to_dbu $core_height]))}]
    puts $file [format "power on %s: %.1f%% of the track length" $name $share]
}
close $file

write_db $out/plane_setup.odb
