# scan chains
# Chains are numbered by their top pins. The slice chains, 0 to 23, run through the slices in the netlist.
set scan_in_port scan_in
set scan_out_port scan_out
set core_scan_chains {24 25 26 27}
set ring_scan_chains {28}
set scan_band_rows 2
set port_buffer BUFx2_ASAP7_75t_L

# clock tree
set slice_clock_pin clk_core
set clock_wire_layer M5
# Clock wires start at M5, above the spine's crowded M2 to M4: on top-route-2 the leaf nets, routed from M4,
# were detoured to some 200 um for a 30 um cluster, and 7,698 of 10,140 register clock pins read over the
# 60 ps slew limit at TT. Leaves hold half as many registers on a smaller spread, and the gate copies at
# the leaves are twice as strong, for the same reason.
set min_clock_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 10
set clock_cluster_diameter 20
# Gates are split so that each copy clocks at most this many registers within this span (um).
set clock_gate_leaf_cell ICGx4_ASAP7_75t_R
set clock_gate_cluster_size 16
set clock_gate_cluster_span 20.0

# clock H-tree
# Stages of at most 80 um: a BUFx16f stage of 77 um then takes 38 ps at the slow corner on the M5 estimate,
# where one of the 190 um stages of the earlier trunk took 131 ps.
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_stage_length 80.0
set slice_clock_driver BUFx24_ASAP7_75t_L
set slice_pad_buffer BUFx4_ASAP7_75t_L
set slice_pad_step 18.0
# registers whose group mean is further than this from the mean of all registers are balanced, in ps
set clock_group_tolerance 12.0
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_max_buffers 4
set clock_tap_max_buffers 10

# slice clock lead, in ps
# The slice's timing model counts its arcs from its clock pin. Written with a built tree, every arc includes that
# tree, and the model's min_clock_tree_path and max_clock_tree_path give its earliest and latest register. The pin
# is then clocked ahead of the top's mean register by the middle of the two: 326 ps at the slow corner for a slice
# tree that reaches its registers after 289 to 364 ps. A model written with ideal clocks, from a placed slice, has
# arcs without a tree, which shows as a clock-to-output shorter than its own tree path, so its pin gets no lead.
proc slice_clock_lead {liberty} {
    set source [open $liberty]
    set text [read $source]
    close $source
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \x7b\s*values\("([-0-9.]+)"} $kind]
        if {![regexp $pattern $text -> tree($kind)]} {
            error "$liberty has no ${kind}_clock_tree_path"
        }
    }
    set clock_to_output {}
    set pattern {timing_type : rising_edge;\s*cell_rise\([^)]*\) \x7b\s*index_1\([^)]*\);\s*values\("([-0-9.]+)}
    foreach {-> delay} [regexp -all -inline $pattern $text] {
        lappend clock_to_output $delay
    }
    if {![llength $clock_to_output]} {
        error "$liberty has no clock-to-output arc"
    }
    if {[tcl::mathfunc::min {*}$clock_to_output] < $tree(min)} {
        return 0.0
    }
    return [expr {($tree(min) + $tree(max)) / 2.0}]
}

# timing repair, in ps
set setup_margin 0
set hold_margin 5
set repair_tns_percent 100
# The first run with both the clock balance and the repair inside the incremental global route stopped there
# with a floating-point exception (SIGFPE). insert_buffer gave the same stop in the detailed placer's legality
# check while the placer had not run in the session, so the stage now runs it first. With that, the balance's
# first incremental reroute failed on the congested route (GRT-0232, then EST-0104 at the next buffer), so the
# balance and the repair both stay off.
set global_route_balance 0
set global_route_repair 0
set global_route_repair_tns_percent 20
set global_route_repair_passes 5
set global_route_repair_iterations 20
# Hold repair may use the delay cells, which the platform's *xp* pattern bars, because one does the work of
# three or four buffers on the wide stream and AXI paths.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing
# M2 is held back for pin access, since every cell pin sits on M1. Ten rounds show whether the overflow clears;
# more took over a minute each.
# M4 and M6 are left whole, and M2, M3 and M5 keep only part of their reserve. Under the notch the spine carries
# stream 2's leg to u_slice5 and both lower slices' outputs to every W lane of port 2, 2,163 nets across the middle
# of that 45 um spine on top-exp-11, about as many as its horizontal tracks. A first global routing pass on
# top-exp-11's tree overflowed 54,000 times with the earlier reserves (M2 0.3, M3 0.15, M4 to M6 0.1), 23,500
# with M4 and M6 whole, and 17,100 with these. M7 is left whole too: over a slice it is the only layer that the
# AXI4 wires have.
set route_adjustments {M2 0.2 M3 0.1 M4 0.0 M5 0.05 M6 0.0 M7 0.0}
# The global router counts M7 as blocked over a slice while M7 is its top layer, since the slice's obstructions
# end on M6 just below (288,000 overflow, with the AXI wires sent through the slices on M3 and M5). It therefore
# gets M8 as its top layer with every M8 track taken away, which leaves M8 without a signal wire and M7 free.
set global_route_top_layer M8
set global_route_closed_layers {M8 1.0}
set route_congestion_iterations 10
set route_overflow_limit 100

# fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
