source flow/top/settings.tcl
set_thread_count $threads
read_db $build_dir/2_2_floorplan.odb
source flow/top/read_libraries.tcl

set block [ord::get_db_block]
proc um {value} { return [ord::dbu_to_microns $value] }

# supplies
# The slices' own VDD pins are their switched rail, so they join VDDC; every other cell is on VDD.
add_global_connection -net VDDC -inst_pattern {^u_slice[0-5]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ptc_slice"} continue
    lappend slices $inst
    puts "[$inst getName]: VDD pin on [[[$inst findITerm VDD] getNet] getName], VSS pin on [[[$inst findITerm VSS] getNet] getName]"
}
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDC

# spine grid
define_pdn_grid -name spine -voltage_domains CORE
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0 -nets {VDD VSS}

# package grid
add_pdn_stripe -grid spine -layer M8 -width 1.6 -spacing 0.4 -pitch 6.0 -offset 1.0 -nets {VDD VSS VDDC}
add_pdn_stripe -grid spine -layer M9 -width 1.6 -spacing 0.4 -pitch 6.0 -offset 1.0 -nets {VDD VSS VDDC}

add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid spine -layers {M7 M8}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# slice grids
# The halo reaches past the middle of each gap between slices, so that no sliver of the spine grid is left there
# (PDN-0179), and a micron beyond the port edge, where the spine rows start. North of the upper slices it reaches
# the die edge for the same reason. The halo is given in the slice's own frame, so the mirrored slices below the
# spine take a grid of their own.
set side_halo [expr {0.6 * $slice_gap}]
set die [$block getDieArea]
set north_edge 0
set south_edge [um [$die yMax]]
foreach inst $slices {
    if {[$inst getOrient] ne "MX"} {
        set north_edge [expr {max($north_edge, [um [[$inst getBBox] yMax]])}]
    } else {
        set south_edge [expr {min($south_edge, [um [[$inst getBBox] yMin]])}]
    }
}
set north_halo [expr {[um [$die yMax]] - $north_edge}]
define_pdn_grid -name slices -macro -orient R0 -cells ptc_slice -voltage_domains CORE \
    -halo "$side_halo 1.0 $side_halo $north_halo"
# South of the lower slices it reaches the die edge too: the spine grid's M7 straps otherwise left stubs of 2 um
# in the strip under them, every 10.8 um, which no cell uses and which took the M7 tracks of the AXI4 pins there.
set south_halo [expr {$south_edge - [um [$die yMin]]}]
define_pdn_grid -name slices_mirrored -macro -orient MX -cells ptc_slice -voltage_domains CORE \
    -halo "$side_halo 1.0 $side_halo $south_halo"

# The drop analysis draws all of a block's current at the middle of each of its supply pins, so a VSS and VDDC strap
# pair straddles that line. The offset places the first strap's centre from the slice's west edge.
set first [lindex $slices 0]
set pin_box [[$first findITerm VDD] getBBox]
set pin_middle [expr {([um [$pin_box xMin]] + [um [$pin_box xMax]]) / 2}]
set first_strap [expr {$pin_middle - ($slice_strap_width + $slice_strap_spacing) / 2 - [um [[$first getBBox] xMin]]}]
set slice_strap_offset [expr {$first_strap - floor($first_strap / $slice_strap_pitch) * $slice_strap_pitch}]
puts [format "slice M7 straps: pitch %.2f um, offset %.3f um from the slice edge, pin middle at x %.3f um" \
    $slice_strap_pitch $slice_strap_offset $pin_middle]
foreach grid {slices slices_mirrored} {
    add_pdn_stripe -grid $grid -layer M7 -width $slice_strap_width -spacing $slice_strap_spacing \
        -pitch $slice_strap_pitch -offset $slice_strap_offset
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
    add_pdn_connect -grid $grid -layers {M7 M8}
}

pdngen

# strip under the lower slices
# The spine grid leaves an M6 strap along the south edge, under the lower slices where there are no rows, and joins
# it to the M8 strap above through M7 pieces every 10.8 um. Nothing draws from them, and each M7 piece takes the
# tracks of three AXI4 pins, so every shape below M8 that lies wholly in that strip is taken out.
set strip_top [ord::microns_to_dbu $south_edge]
set m8_level [[[ord::get_db_tech] findLayer M8] getRoutingLevel]
set removed 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box yMax] > $strip_top} continue
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set level [[$via getBottomLayer] getRoutingLevel]
            } else {
                set level [[$box getTechLayer] getRoutingLevel]
            }
            if {$level >= $m8_level} continue
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
puts "grid shapes below M8 removed from the strip under the lower slices: $removed"
# The supply pins that the grid generator made where the strip's M6 strap met the die's edge go with it: left
# alone, the pin stayed on M6 at the east edge with nothing under it, and sign-off's grid check failed on the
# cut-off shape (top-route-10).
set removed_pins 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set kept {}
            set dropped 0
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[$box yMax] <= $strip_top && [$layer getRoutingLevel] < $m8_level} {
                    incr dropped
                } else {
                    lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            if {!$dropped} continue
            # a pin's shapes can't be taken out one by one, so the pin is made again with the others
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            if {[llength $kept]} {
                set bpin [odb::dbBPin_create $bterm]
                foreach shape $kept { odb::dbBox_create $bpin {*}$shape }
                $bpin setPlacementStatus $status
            }
            incr removed_pins $dropped
        }
    }
}
puts "supply pin shapes below M8 removed from the strip under the lower slices: $removed_pins"

# bump feed points
# Each bump feeds the M9 straps of its own net that pass under its pad, at the pad's centre line, as the power
# sources of the static drop analysis.
set bumps [open $build_dir/bumps.csv]
gets $bumps
set points [dict create VDD {} VDDC {} VSS {}]
set half_pad [expr {$bump_pad / 2}]
while {[gets $bumps line] >= 0} {
    lassign [split $line ,] net x y
    set found 0
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
            if {abs($centre - $x) > $half_pad || [um [$box yMin]] > $y || [um [$box yMax]] < $y} continue
            dict lappend points $net [format {["M9", %.3f, %.3f]} $centre $y]
            incr found
        }
    }
    if {!$found} { error "bump $net at ($x, $y) has no M9 strap of its net under its pad" }
}
close $bumps
set sources [open $power_sources w]
puts $sources "# generated by flow/top/pdn.tcl from the bump map and the M9 straps under each pad"
puts $sources "\[power.sources\]"
dict for {net list} $points {
    puts $sources "$net = \[\n    [join $list ",\n    "],\n\]"
    puts "power sources: $net [llength $list] points"
}
close $sources

write_db $build_dir/2_3_pdn.odb
