source flow/top/settings.tcl
source flow/top/backend.tcl
source flow/common/timing_report.tcl
source flow/common/eco.tcl
source flow/top/eco_sizing.tcl
set_thread_count $threads
file mkdir $report_dir

read_db $build_dir/5_2_route.odb
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach library [corner_libs SS] { read_liberty -corner slow $library }
foreach library [corner_libs FF] { read_liberty -corner fast $library }
set block [ord::get_db_block]
set_dont_use $place_dont_use

# extracted parasitics (extract stage), then the SDC, as sign-off reads them
read_spef -corner slow $build_dir/5_2_route.spef
read_spef -corner fast $build_dir/5_2_route.spef
set ::clock_tree_built 1
read_sdc $core_sdc
limit_design_slew
unset_case_analysis [get_ports $scan_enable_port]
timing_summary "routed, before the ECO" $report_dir/eco_timing.txt w

# threshold swaps between the two flavours that the top streams
# The top's GDS holds only the LVT and RVT layouts, so a setup swap goes from RVT to LVT and a hold swap back.
# The flavours share footprints and pins, so the routing stays as it is.
proc eco_faster_master {master} {
    if {![regexp {^(.*)_ASAP7_75t_R$} $master match base]} { return "" }
    return ${base}_ASAP7_75t_L
}
proc eco_slower_master {master} {
    if {![regexp {^(.*)_ASAP7_75t_L$} $master match base]} { return "" }
    return ${base}_ASAP7_75t_R
}
set eco_setup_margin 0.0
set eco_hold_margin 8.0
set eco_hold_target 4.0
set eco_hold_setup_guard 30.0
set eco_rounds 6

set guarded [eco_guard_hold $eco_hold_margin]
set setup_guarded [eco_guard_setup $eco_hold_setup_guard]
set swaps [eco_vt_swap $eco_setup_margin $eco_rounds]
set slews [eco_vt_swap_slew $report_dir/eco_slew.txt]

# drive strength
# What the swaps leave goes one drive up where a cell's output slew or stage delay shows a wire too long for it
# (top-exp-16: a NAND2x1 on 15.7 fF at 275 ps of slew on the worst path). Resizing by the resizer on a routed
# database stopped with a segmentation fault in its first pass, so the cells are sized here by rule.
set eco_size_rounds 3
set eco_size_paths 2000
set eco_size_slew_trigger 90.0
set eco_size_delay_trigger 150.0
# eco_swaps_only (stage settings) keeps the routing as it is: threshold swaps only, no sizing and no hold cells
set swaps_only $eco_swaps_only
set sized {}
if {!$swaps_only} {
    set sized [eco_size_setup $report_dir/eco_sizing.txt $eco_size_rounds $eco_size_paths \
        $eco_size_slew_trigger $eco_size_delay_trigger $place_dont_use]
    set slew_sized [eco_size_slew $report_dir/eco_slew_sizing.txt $eco_size_rounds $place_dont_use]
    set sized [lsort -unique [concat $sized $slew_sized]]
}

set hold_swaps [eco_vt_swap_hold $eco_hold_target $eco_rounds]

# hold buffers for what the swaps leave
# Delay cells with their delay at the fast corner (ps), smallest first, measured in place of one of top-exp-26's
# hold cells on placement parasitics: 17.8, 26.9, 32.7 and 41.4 ps at FF against 37.2, 51.5, 67.5 and 84.8 ps
# at SS. An endpoint takes one only with 2.5 times its fast delay of setup slack.
set eco_hold_cells {HB1xp67_ASAP7_75t_R 17 HB2xp67_ASAP7_75t_R 26 HB3xp67_ASAP7_75t_R 32 HB4xp67_ASAP7_75t_R 41}
set eco_hold_buffer_guard 2.5
# The added cells are found by name against the cells before, since the buffer command may change the name given.
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
if {!$swaps_only} {
    unset_dont_use $hold_cells
    eco_hold_buffers $report_dir/eco_hold_buffers.txt $eco_hold_target $eco_hold_cells $eco_hold_buffer_guard 4
    set_dont_use $hold_cells
}
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        lappend added [$inst getName]
    }
}

timing_summary "after the ECO" $report_dir/eco_timing.txt a
set report [open $report_dir/eco_timing.txt a]
puts $report "\ncells swapped for setup [llength $swaps], for slew [llength $slews], to RVT for hold [llength $hold_swaps]"
puts $report "cells kept from swaps for under $eco_hold_margin ps of hold slack: $guarded"
puts $report "cells kept from hold swaps for under $eco_hold_setup_guard ps of setup slack: $setup_guarded"
puts $report "cells one drive up: [llength $sized]"
puts $report "hold cells added: [llength $added]"
close $report

# legalize and reroute the sized and added cells
# Every other cell is locked, so only these cells move, and only their nets lose their wiring.
set markers 0
set moving [lsort -unique [concat $sized $added]]
set nets {}
if {[llength $moving] > 0} {
    pad_clamp_gates
    set nets [eco_legalize $moving $detail_max_displacement]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # New guides for the nets of the moved cells. Repair inside an incremental route stopped with EST-0104 (as in
    # the global route stage), so the router starts after the edits and each such net is reconnected under it,
    # which marks it for rerouting. M8 is its top layer with every track taken away, as in the global route stage.
    set_routing_layers -signal $min_routing_layer-$global_route_top_layer \
        -clock $min_clock_layer-$global_route_top_layer
    foreach {layer adjustment} [concat $route_adjustments $global_route_closed_layers] {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    foreach net $nets {
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
    }
    global_route -end_incremental -allow_congestion

    # straight guides again for any AXI4 wire that the reroute sent round (see port_guides.tcl)
    source flow/top/port_guides.tcl
    write_guides $build_dir/eco_global.guide
    set spine_edge 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] && [$box yMin] < [[$block getDieArea] yMax] / 2} {
            set spine_edge [expr {max($spine_edge, [$box yMax])}]
        }
    }
    lassign [straighten_port_guides $block $build_dir/eco_global.guide $build_dir/eco.guide $spine_edge \
        [ord::microns_to_dbu 10.0]] straightened port_nets
    read_guides $build_dir/eco.guide
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    global_connect
    check_placement -verbose
    set markers [eco_detail_route $report_dir/eco_route_drc.rpt 4]
    set report [open $report_dir/eco_timing.txt a]
    puts $report "nets rerouted: [llength $nets], AXI4 guides straightened: $straightened, markers after the ECO route: $markers"
    close $report
}
exec cat $report_dir/eco_timing.txt >@ stdout

write_db $build_dir/5_3_eco.odb
