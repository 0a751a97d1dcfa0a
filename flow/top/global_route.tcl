source flow/top/settings.tcl
source flow/top/backend.tcl
source flow/common/vt_share.tcl
source flow/common/timing_report.tcl
source flow/common/repair.tcl
source flow/top/eco_sizing.tcl
set_thread_count $threads
file mkdir $report_dir

read_db $build_dir/4_2_cts.odb
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach library [corner_libs SS] { read_liberty -corner slow $library }
foreach library [corner_libs FF] { read_liberty -corner fast $library }
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$global_route_top_layer -clock $min_clock_layer-$global_route_top_layer
set_dont_use $place_dont_use
set block [ord::get_db_block]

# The tree's non-default rules come off, since the global router stopped on them in the slice (GRT-0229). The
# trunk keeps its double spacing.
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
        $net setNonDefaultRule NULL
    }
}

# routing resources
foreach {layer adjustment} [concat $route_adjustments $global_route_closed_layers] {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete $report_dir/global_route_congestion.rpt
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
    -congestion_report_file $report_dir/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing

# The port budgets count from the register nearest the mean clock arrival, which is chosen when the SDC is read, so
# it is read on the routed parasitics as sign-off reads it. Read before them, it chose a register 50 ps after the
# mean (916 against 867 ps at SS in top-route-4).
read_sdc $core_sdc
limit_design_slew
unset_case_analysis [get_ports $scan_enable_port]
timing_summary "global route" $report_dir/global_route_timing.txt w

# clock groups balanced on global-route parasitics, then repair, legalization and rerouting of the moved nets
# Electrical repair stays with the clock tree stage: here it had not finished its first pass over the 64,000 nets
# after 13 minutes. Setup repair is bounded by its iteration count, because on top-route-4 it made no pass in 8
# minutes against 6,856 failing endpoints.
source flow/top/clock_balance.tcl
file delete $report_dir/global_route_clock_balance.txt
# Parasitics can't be estimated again inside an incremental route once cells are added (EST-0005), so taps, groups
# and slices are each balanced in a session of their own, measured on the parasitics that the session before left.
# The detailed placer runs once first: insert_buffer legalizes each buffer through it, and without its grid that
# stopped the stage with SIGFPE (dpl::Opendp::pointOffMacro).
pad_clamp_gates
detailed_placement -max_displacement $detail_max_displacement
if {$global_route_balance} {
    # the taps are the H-tree nets that drive anything besides the H-tree itself and the slice drivers
    set taps {}
    foreach net [$block getNets] {
        if {![string match clkbuf_branch_* [$net getName]]} continue
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {![$iterm isOutputSignal] && ![string match clkbuf_branch_* $name] && ![string match clkbuf_slice_* $name]} {
                lappend taps [$net getName]
                break
            }
        }
    }
    global_route -start_incremental
    balance_clock_taps [lsort $taps] -global_routing $report_dir/global_route_clock_balance.txt 0.0 1
    pad_clamp_gates
    detailed_placement -max_displacement $detail_max_displacement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing

    global_route -start_incremental
    balance_clock_groups global_route $report_dir/global_route_clock_balance.txt
    pad_clamp_gates
    detailed_placement -max_displacement $detail_max_displacement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    read_sdc $core_sdc
    limit_design_slew
    unset_case_analysis [get_ports $scan_enable_port]
}
global_route -start_incremental

# hold cells on global-route parasitics
# The tree stage repairs hold on the placement estimate, which read the AXI4 inputs' hold 60 ps better than the
# routed layout did (top-route-11), and the resizer's own repair stops inside the incremental route (EST-0104).
# Each endpoint still short at FF therefore takes one delay cell by rule, with the setup guard of the ECO. Paths
# from the AXI4 inputs lost another 10 ps from global route to sign-off on top-route-11, so they get that margin.
set hold_cell_delays {HB1xp67_ASAP7_75t_R 17 HB2xp67_ASAP7_75t_R 26 HB3xp67_ASAP7_75t_R 32 HB4xp67_ASAP7_75t_R 41}
set hold_cell_target 0.0
set hold_cell_port_margin 10.0
unset_dont_use $hold_cells
set hold_cells_added [eco_hold_buffers $report_dir/global_route_hold_cells.txt $hold_cell_target $hold_cell_delays 2.5 1 \
    axi* $hold_cell_port_margin grt_hold]
set_dont_use $hold_cells
puts "global route hold cells: [llength $hold_cells_added]"

if {$global_route_balance} {
    set slices [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
    tune_slice_clocks $slices [slice_clock_lead $slice_abstract/ptc_slice_slow.lib] -global_routing \
        $report_dir/global_route_clock_balance.txt 1
}
if {$global_route_repair} {
    estimate_parasitics -global_routing
    set repair_start [clock seconds]
    repair_timing -setup -setup_margin $setup_margin -repair_tns $global_route_repair_tns_percent \
        -max_passes $global_route_repair_passes -max_iterations $global_route_repair_iterations
    estimate_parasitics -global_routing
    repair_hold $hold_margin $hold_cells
    puts "global route repair: [expr {[clock seconds] - $repair_start}] s"
}
pad_clamp_gates
detailed_placement -max_displacement $detail_max_displacement
# Detailed routing starts only from a small overflow, which it clears locally. The stage otherwise stops once
# its reports are written, and keeps the database for a look.
set congestion_report $report_dir/global_route_congestion_repaired.rpt
file delete $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
# The incremental route writes a report only for the nets that it reroutes, so an empty one says nothing of
# the rest: the stage is judged on the larger of the two reports' overflow. On top-exp-9 to top-exp-13 the
# incremental report alone read 0 after 7,000 to 18,600 overflows in the full route.
proc report_overflow {file} {
    set overflow 0
    if {[file exists $file]} {
        set stream [open $file]
        foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $stream]] {
            incr overflow $count
        }
        close $stream
    }
    return $overflow
}
set full_overflow [report_overflow $report_dir/global_route_congestion.rpt]
set rerouted_overflow [report_overflow $congestion_report]
set overflow [expr {max($full_overflow, $rerouted_overflow)}]
puts "global route overflow: $full_overflow in the full route, $rerouted_overflow in the incremental reroute"
check_placement -verbose

# antennas
# The platform's LEF carries no antenna rules, so this is expected to find nothing.
set antenna_violations [check_antennas -report_file $report_dir/global_route_antennas.txt]
if {$antenna_violations} {
    repair_antennas -jumper_only -iterations 3
    check_placement -verbose
}

estimate_parasitics -global_routing
timing_summary "after repair" $report_dir/global_route_timing.txt a
set report [open $report_dir/global_route_timing.txt a]
puts $report "\nantenna violations before repair $antenna_violations"
puts $report "\n[utilization_summary $block]"
puts $report "\nthreshold flavours\n[vt_share $block]"
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $report_dir/global_route_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $report_dir/global_route_paths.txt

# every failing setup endpoint with its startpoint, for grouping by cause
set report [open $report_dir/global_route_endpoints.txt w]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    puts $report [format "%.1f %s %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
close $report
exec cat $report_dir/global_route_timing.txt >@ stdout

clock_quality_report $report_dir/global_route_clock.txt
exec cat $report_dir/global_route_clock.txt >@ stdout
if {$global_route_balance} {
    exec cat $report_dir/global_route_clock_balance.txt >@ stdout
}

source flow/top/path_classes.tcl
report_path_classes $report_dir/global_route_classes.txt "global route" slow
exec cat $report_dir/global_route_classes.txt >@ stdout

# the reports above are written before the stage stops on an overflow
if {$overflow > $route_overflow_limit} {
    write_db $build_dir/5_1_grt_overflow.odb
    error "global route left an overflow of $overflow, over the limit of $route_overflow_limit"
}
# straight guides for the AXI4 wires that the router sent round (see port_guides.tcl); the router's own
# parasitics are gone once guides are read, so this comes after every timing report
source flow/top/port_guides.tcl
write_guides $build_dir/route_global.guide
set spine_edge 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] < [[$block getDieArea] yMax] / 2} {
        set spine_edge [expr {max($spine_edge, [$box yMax])}]
    }
}
lassign [straighten_port_guides $block $build_dir/route_global.guide $build_dir/route.guide $spine_edge \
    [ord::microns_to_dbu 10.0]] straightened port_nets
set report [open $report_dir/global_route_timing.txt a]
puts $report "\nAXI4 nets across the lower slices: $port_nets, guides straightened for $straightened"
close $report
puts "AXI4 nets across the lower slices: $port_nets, guides straightened for $straightened"
read_guides $build_dir/route.guide
write_db $build_dir/5_1_grt.odb
