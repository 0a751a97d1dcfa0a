set design ptc_top
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/ptc_top"}]
set report_dir $build_dir/reports
set slice_abstract [expr {[info exists ::env(SLICE_ABSTRACT)] ? $::env(SLICE_ABSTRACT) : "build/ptc_slice/abstract"}]
set threads 4

# libraries
# the first flavour gives the flops and clock buffers
set vt_flavours {L R}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set slice_lef $slice_abstract/ptc_slice.lef
source flow/common/libraries.tcl
proc corner_libs {corner} {
    global slice_abstract
    set view [dict get {SS slow TT typ FF fast} $corner]
    return [concat [liberty_files $corner] $slice_abstract/ptc_slice_${view}.lib]
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* ASYNC_DFF*}
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* ASYNC_DFF* DFFASRHQN*}

# synthesis
set slice_rtl rtl/slice/ptc_slice.sv
set synth_corner SS
set clock_period_ps 943
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# scan
set scan_enable_port scan_en
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_excluded {u_rst_core.* u_rst_ring.*}

# floorplan
set site asap7sc7p5t
set slice_gap 10.0
set edge_margin_x 7.0
set edge_margin_y 4.0
set slice_halo 1.08
set cmp_pin_layers {M4 M6}
set edge_pin_layer M7
# AXI4 pins on the south edge take every this many M7 tracks, and are this long (um)
set edge_pin_track_step 3
set edge_pin_length 0.069
set spine_pin_margin 1.0
set west_pin_keepout 2.16
set max_routing_layer M7
set min_routing_layer M2

# clamp banks
# Each slice's clamp gates and its own power-control registers sit in the spine rows nearest its port edge, with
# every row filled to at most 55%, so that the cells under the slice pins stay below 60% local density. Placement
# fences each bank with a guard row, and the later stages pad a clamp gate by its gap on each side wherever cells
# are legalized.
set clamp_rows 10
set clamp_row_fill 0.55
set clamp_padding_sites 2
proc pad_clamp_gates {} {
    global clamp_padding_sites
    set_placement_padding -instances [get_cells g_clamp*u_gate] \
        -left $clamp_padding_sites -right $clamp_padding_sites
}

# bumps
set bump_pitch 50.0
set bump_pad 16.0

# power grid
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
# pdngen's own V6 arrays stand 34 nm apart where the deck asks for 45, so the cuts get their own pitch.
set m6_m7_cut_pitch 0.078
# M7 straps over the slices, half the spine's pitch, which leaves about three quarters of M7 to signals there
set slice_strap_width 0.544
set slice_strap_spacing 0.128
set slice_strap_pitch 5.4
set power_sources signoff/ptc_top.sources.toml

# placement
set place_density 0.55
set core_sdc constraints/ptc_top.func.sdc
# The slice's timing model gives its pins no slew limit, so the repair left a net into a slice pin unbuffered:
# scan_in[20] reached u_slice5 with 1.1 ns of slew at the tree stage of top-exp-10. The flow therefore holds every
# pin of the top to the cells' own limit (ps) after each reading of the SDC.
set design_max_slew 320
proc limit_design_slew {} {
    global design_max_slew
    set_max_transition $design_max_slew [current_design]
}
set setup_margin 0.0
# Setup repair at placement is bounded in passes for each endpoint: with the placed slice views, 1,565 endpoints
# at up to -481 ps (the slice inputs, whose setup inside the slice is 343 ps) kept its first pass running past
# eight minutes at 200 passes.
set place_repair_passes 10
set scan_enable_bin 40.0
# W lanes and the stream 2 leg fenced at the spine's south edge: share of a region that its cells fill, and the
# buffer that sizes the room left for each pin's port buffer
set lane_fill 0.35
# the floorplan check holds every W lane register and AXI4 port buffer this near the spine's south edge (um)
set lane_reach 30.0
set lane_min_rows 8
set lane_port_buffer BUFx4f_ASAP7_75t_L
set leg_prefix u_steer2.g_long.u_leg.
# The leg's region is filled to this share: at half, its 2,731 cells of top-exp-10 stood 14 um tall above the W
# lanes at 56% of the area in the 50 um column of the spine around them (8 to 28% elsewhere under the notch), and
# the first global routing pass overflowed 14,000 times there. At 0.3 it reaches into the empty upper part of
# the spine under the notch.
set leg_fill 0.3
# share of an input stage's band that its cells fill, leaving room for the hold cells and port buffers
set input_stage_fill 0.35
# Cells that stand inside a fence that is not theirs, or over a slice, when legalization comes (repeaters that
# the repair put on a wire along a slice's edge, logic that the global placer left where a fence now stands) are
# first spread beside that fence at this share of each 5 um column, since legalization alone packed them
# against its edge: 318 repeaters of the stream 2 leg's bus to u_slice5 in 35 x 5 um above port 2's lanes on
# top-exp-30, where top-route-9 kept 7,077 of its 15,911 markers after pass 4.
set displaced_fill 0.25
set displaced_column 5.0
# The input buffers of the west edge's pins (1,607 pins, 18 a micron of edge) are laid out along their rows at
# this share, since at their pins they stood in the first 6 um at 87 to 98% (top-exp-30's west corner, 2,081
# markers after top-route-9's pass 4).
set west_buffer_fill 0.3
# a clamp bank's fence reaches past its slice by this much, for the gates of the outermost pins
set bank_overhang_sites 20
set scan_enable_buffer BUFx4_ASAP7_75t_L
# Repeaters that the repair puts on wires over a slice have no row nearer than the spine, up to 70 um away.
set detail_max_displacement {100 80}
# Electrical repair aims below the limits, in percent: on top-route-2, whose repair aimed at the limits, 2,309 nets
# read over the 320 ps slew limit once routed and extracted, most of them 150 to 230 um long.
set repair_slew_margin 30
set repair_cap_margin 20
# tie cells, one for each load, at most this far from it (um)
set tie_separation 1.0
set test_mode_port test_mode

# drop estimate
# Each slice draws a vectorless estimate of its placed netlist at TT (default activity) plus the stated SRAM power.
set ir_corner TT
set ir_supply_v 0.7
set ir_slice_power_w 0.105

# detailed route
# Threads of the detailed route: a run repeats exactly only at one thread count.
set drt_threads 14
# The router's last pass (passes 0 to this). top-route-11 still lost 12 to 20% of its markers a pass at passes 5
# to 8, 4 to 7 minutes each, and left 1,652 after pass 8, with the LVS shorts among them.
set drt_end_iteration 12
# The ECO keeps the routing: threshold swaps only, no sizing, no hold cells and no reroute. On top-route-10 the
# stage's reroute of 306 moved cells' nets reported over four million markers half-way through its first pass
# (31 GB), and was stopped.
set eco_swaps_only 1

# picture
set picture_resolution 0.1
