source flow/top/settings.tcl
source flow/top/backend.tcl
source flow/common/timing_report.tcl
source flow/common/eco.tcl
source flow/top/eco_sizing.tcl
set_thread_count $threads
file mkdir $report_dir

# The threshold swaps of the ECO stage keep the routing. This ECO adds what needs new wires (clock pins moved to a
# nearer leaf buffer or up one balance buffer, clock buffers for setup, hold cells) and reroutes only the nets that
# it changed. Its guards read the route's parasitics, which leave out the changed nets' new wires, so each keeps a
# margin for them.
read_db $build_dir/5_3_eco.odb
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach library [corner_libs SS] { read_liberty -corner slow $library }
foreach library [corner_libs FF] { read_liberty -corner fast $library }
set block [ord::get_db_block]
set_dont_use $place_dont_use

# the swaps change no wire, so the routed parasitics still hold
read_spef -corner slow $build_dir/5_2_route.spef
read_spef -corner fast $build_dir/5_2_route.spef
set ::clock_tree_built 1
read_sdc $core_sdc
limit_design_slew
unset_case_analysis [get_ports $scan_enable_port]
timing_summary "after the threshold swaps" $report_dir/eco_route_timing.txt w

# Every edit goes in under an incremental global route, which gives the changed and the new nets their guides: a
# net made before the incremental route started got none. M8 is its top layer with every track taken away, as in
# the global route stage.
set_routing_layers -signal $min_routing_layer-$global_route_top_layer -clock $min_clock_layer-$global_route_top_layer
foreach {layer adjustment} [concat $route_adjustments $global_route_closed_layers] {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# cells before the ECO, to find the added ones by name (the buffer command may change the name given)
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}

# clock pins far from their leaf buffer
# A register clock pin more than this far from its leaf buffer moves to the nearest other leaf buffer under the same
# parent net (top-route-12: config_hold[133] and [134] 77 um from theirs, at 60.09 ps of clock slew at TT against
# 60 ps).
set clock_pin_distance 40.0
set limit [ord::microns_to_dbu $clock_pin_distance]
set clock_nets [dict create]
set report [open $report_dir/eco_route_clock_pins.txt w]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $iterm
        }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set parent [[[$driver getInst] findITerm A] getNet]
    if {$parent eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance <= $limit} continue
        set nearest ""
        set nearest_distance $distance
        foreach sibling [$parent getITerms] {
            set inst [$sibling getInst]
            if {$inst eq [$driver getInst] || [$sibling getIoType] ne "INPUT"} continue
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            lassign [[$inst findITerm Y] getAvgXY] found sibling_x sibling_y
            set sibling_distance [expr {abs($x - $sibling_x) + abs($y - $sibling_y)}]
            if {$sibling_distance < $nearest_distance} {
                set nearest [[$inst findITerm Y] getNet]
                set nearest_distance $sibling_distance
            }
        }
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$nearest eq "" || $nearest_distance > $limit} {
            puts $report [format "%s on %s at %.1f um, left (nearest other leaf %.1f um)" $pin [$net getName] \
                [ord::dbu_to_microns $distance] [ord::dbu_to_microns $nearest_distance]]
            continue
        }
        $iterm disconnect
        $iterm connect $nearest
        dict set clock_nets [$net getName] $net
        dict set clock_nets [$nearest getName] $nearest
        puts $report [format "%s from %s (%.1f um) to %s (%.1f um)" $pin [$net getName] \
            [ord::dbu_to_microns $distance] [$nearest getName] [ord::dbu_to_microns $nearest_distance]]
    }
}
close $report

# earlier clocks for late launches into the slices
# The registers that drive the slices' control ports sit behind balance buffers and launch later than the slices'
# registers capture (flat timing of top-eco-1's final netlists, whose clocks at these registers are top-route-12's:
# u_slice5's out_ready -68.3 ps, rst_n -67.5 ps, cfg_enable and in_ready -50.8 ps, u_slice4's out_ready -60.5 ps,
# against 47 ps), and the latest of them, slice_enable[5], starts the worst setup path, through u_slice5's in_ready
# into the stream 2 leg. Each named register's clock pin moves up one balance buffer, to that buffer's input net,
# where the setup slack at its data pin (SS) and the hold slack at the loads of its outputs (FF) leave room for the
# earlier clock and no top port reaches its data pin or is reached from it.
set advance_registers {slice_enable[5]$_DFF_P_ slice_rst_n[5]$_DFF_P_ out_ready[5]$_SDFF_PN0_ out_ready[4]$_SDFF_PN0_}
set advance_margin 15.0
set report [open $report_dir/eco_route_clock_advance.txt w]
set advance_moves {}
foreach register $advance_registers {
    set cell [get_cells $register]
    set inst [sta::sta_to_db_inst $cell]
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    set driver ""
    foreach pin [$net getITerms] {
        if {[$pin getIoType] eq "OUTPUT"} {
            set driver [$pin getInst]
        }
    }
    if {$driver eq "" || ![string match *balance* [$driver getName]]} {
        puts $report "$register on [$net getName]: no balance buffer drives it, left"
        continue
    }
    set parent [[$driver findITerm A] getNet]
    set clock_pin [get_pins [get_full_name $cell]/CLK]
    set driver_input [get_pins [$driver getName]/A]
    set early_slow [expr {([get_property $clock_pin arrival_max_rise] - \
        [get_property $driver_input arrival_max_rise])}]
    set early_fast [expr {([get_property $clock_pin arrival_min_rise] - \
        [get_property $driver_input arrival_min_rise])}]
    # the data pin: the scan pins are timed in shift mode only
    set data_pin [get_pins [get_full_name $cell]/D]
    set setup_slack [get_property $data_pin slack_max]
    # hold at the loads other than scan inputs: a scan input that the earlier launch takes under the target gets
    # a delay cell below
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set hold_slack 1e9
    foreach pin [get_fanout -from $outputs -flat -endpoints_only -trace_arcs enabled] {
        if {[string match */SI [get_full_name $pin]]} continue
        # the register's own paths: an endpoint's slack may come from another start (top-route-12: out_ready[5]
        # reaches u_axi2.ahead_q, whose -25.5 ps come from axi2_awready)
        foreach path [find_timing_paths -path_delay min -corner fast -from $cell -to $pin] {
            set slack [get_property $path slack]
            if {[string is double -strict $slack]} {
                set hold_slack [expr {min($hold_slack, $slack)}]
            }
        }
    }
    set at_port 0
    foreach pin [concat [get_fanout -from $outputs -flat -endpoints_only -trace_arcs enabled] \
            [get_fanin -to $data_pin -flat -startpoints_only -trace_arcs enabled]] {
        if {[string first / [get_full_name $pin]] < 0} {
            set at_port 1
        }
    }
    set figures [format "clock %.1f ps earlier at SS, %.1f ps at FF; setup %.1f ps, output hold %.1f ps" \
        $early_slow $early_fast $setup_slack $hold_slack]
    if {$at_port || $setup_slack < $early_slow + $advance_margin || $hold_slack < $early_fast + $advance_margin} {
        puts $report "$register: $figures[expr {$at_port ? ", a top port register" : ""}], left"
        continue
    }
    lappend advance_moves [list $register $iterm $net $parent $figures]
}
foreach move $advance_moves {
    lassign $move register iterm net parent figures
    $iterm disconnect
    $iterm connect $parent
    dict set clock_nets [$net getName] $net
    dict set clock_nets [$parent getName] $parent
    puts $report "$register from [$net getName] to [$parent getName]: $figures"
}
close $report

# late clocks for early captures
# A register that misses setup takes a clock buffer in front of its clock pin, one a round, where its own outputs'
# setup slack and its hold slack at FF leave room for it. In place (top-eco-1), each buffer delayed the clock by 22
# to 32 ps at SS and 9 to 14 ps at FF, and gained 13 to 15 ps of setup.
set skew_buffer BUFx2_ASAP7_75t_L
set skew_delay_slow 15.0
set skew_delay_fast 12.0
set skew_rounds 3
set skew_hold_margin 20.0
set skew_index 0
set report [open $report_dir/eco_route_skew.txt w]
for {set round 0} {$round < $skew_rounds} {incr round} {
    set ends {}
    foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
            -slack_max 0.0] {
        lappend ends [list [$end pin] [get_property $end slack] [get_full_name [get_property $end startpoint]]]
    }
    set chosen {}
    foreach end $ends {
        lassign $end end_pin setup_slack start
        set name [get_full_name $end_pin]
        set register [file dirname $name]
        set clock_pin [get_pins -quiet $register/CLK]
        if {$clock_pin eq "" || [string first / $name] < 0} continue
        # Registers at the top's ports and at the slices' ports, by their fan-in (through a slice's arcs) and
        # fan-out, are left out: sign-off holds port registers' clocks to the mean, and a later clock at a register
        # that captures from a slice or launches into one moves the slice port skew (top-eco-1: with port 2's lane
        # clock-gate enables delayed, u_slice5's out_kind[0] stood at +89.3 ps in flat timing, against 47 ps).
        set outputs [get_pins -quiet -of_objects [get_cells $register] -filter "direction == output"]
        set at_port ""
        set cell_pins {}
        foreach pin [concat [get_fanout -from $outputs -flat -endpoints_only -trace_arcs enabled] \
                [get_fanin -to $end_pin -flat -trace_arcs enabled]] {
            if {[string first / [get_full_name $pin]] < 0} {
                set at_port "a top port"
            } else {
                lappend cell_pins $pin
            }
        }
        if {$at_port eq "" && [llength [get_cells -quiet -of_objects $cell_pins -filter "ref_name == ptc_slice"]]} {
            set at_port "a slice port"
        }
        if {$at_port ne ""} {
            puts $report [format "round %d: %s setup %.1f ps, at %s, left" $round $name $setup_slack $at_port]
            continue
        }
        set output_slack 1e9
        foreach output $outputs {
            set output_slack [expr {min($output_slack, [get_property $output slack_max])}]
        }
        # the scan input's hold is left to the hold cells below
        set hold_slack [get_property $end_pin slack_min]
        # the outputs keep at least the slack that the input gets
        if {$output_slack < $setup_slack + 2 * $skew_delay_slow || $hold_slack < $skew_delay_fast + $skew_hold_margin} {
            puts $report [format "round %d: %s setup %.1f ps, outputs %.1f ps, hold %.1f ps, left" $round $name \
                $setup_slack $output_slack $hold_slack]
            continue
        }
        puts $report [format "round %d: %s setup %.1f ps, outputs %.1f ps, hold %.1f ps, clock buffer" $round $name \
            $setup_slack $output_slack $hold_slack]
        lappend chosen $clock_pin
    }
    foreach clock_pin [lsort -unique $chosen] {
        set iterm [sta::sta_to_db_pin $clock_pin]
        lassign [$iterm getAvgXY] found x y
        if {[catch {insert_buffer -buffer_cell [lindex [get_lib_cells */$skew_buffer] 0] -load_pins $clock_pin \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name eco_route_skew_$skew_index -net_name eco_route_skew_net_$skew_index} message]} {
            puts $report "insert_buffer failed ($message), cell added by database edits"
            eco_db_buffer $iterm $skew_buffer eco_route_skew_$skew_index eco_route_skew_net_$skew_index $x $y
        }
        [$iterm getNet] setSigType CLOCK
        incr skew_index
    }
    puts $report "round $round: [llength $chosen] clock buffers"
    if {[llength $chosen] == 0} break
}
close $report

# hold cells
# Delay cells with their delay at FF in ps (measured in top-exp-26), smallest first. A cell goes in front of the
# endpoint, or of the first cell input further up the worst hold path that is on a path as short (hold slack within
# 1 ps): an endpoint's setup slack may come from other paths (top-route-12: u_axi2.ahead_q[0] had 39 ps of setup, the
# awready select's input 165 ps). Endpoints of the AXI4 inputs are held to 10 ps more, as at global route.
# The setup guard reads the route's parasitics, which leave out the new cell's wires and the reroute of the net in
# front of it (top-eco-1: an HB1 chosen at 46.5 ps of setup ended at -63.9 ps). So the pin's setup slack at SS must
# be 3 times the cell's delay at FF and 25 ps more, and the worst setup slack through the driver of the pin's net,
# whose every load the reroute moves, must be 25 ps (top-route-12: the awready port buffer's net, 13 pins, carries
# the hold paths into u_axi2.ahead_q and, through u_awready_n, the setup path into aw_read_q at 3.3 ps). A cell is
# sized for the endpoint's whole need, and a later round adds none on a path that already runs through an added
# cell, so that cells no longer stack.
set delay_cells {HB1xp67_ASAP7_75t_R 17 HB2xp67_ASAP7_75t_R 26 HB3xp67_ASAP7_75t_R 32 HB4xp67_ASAP7_75t_R 41}
set hold_target 4.0
set hold_port_pattern axi*
set hold_port_extra 10.0
set hold_guard 3.0
set hold_guard_margin 25.0
set hold_driver_setup 25.0
set hold_rounds 2
set hold_site_pins 20
proc hold_cell_site {endpoint hold_slack need cells} {
    set path [lindex [find_timing_paths -path_delay min -corner fast -to $endpoint] 0]
    set pins {}
    foreach point [lreverse [get_property $path points]] {
        lappend pins [get_property $point pin]
    }
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ni {"" NULL} && ![dict exists $::existing [[$iterm getInst] getName]]} {
            return stacked
        }
    }
    foreach pin $pins {
        if {[get_property $pin direction] ne "input" || [sta::sta_to_db_pin $pin] in {"" NULL}} continue
        # A cell in front of one load reroutes the driver's whole net: only small nets take one.
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {[llength [$net getITerms]] > $::hold_site_pins} continue
        set pin_hold [get_property $pin slack_min]
        if {$pin_hold > $hold_slack + 1.0} break
        set pin_setup [get_property $pin slack_max]
        set driver_setup 1e9
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set driver_setup [expr {min($driver_setup, [get_property $driver slack_max])}]
        }
        if {$driver_setup < $::hold_driver_setup} continue
        set choice ""
        foreach {cell delay} $cells {
            if {$pin_setup < $::hold_guard * $delay + $::hold_guard_margin} break
            set choice $cell
            if {$delay >= $need} break
        }
        if {$choice ne ""} {
            return [list $pin $pin_setup $choice]
        }
    }
    return {}
}
unset_dont_use [dict keys $delay_cells]
set report [open $report_dir/eco_route_hold_cells.txt w]
set index 0
for {set round 0} {$round < $hold_rounds} {incr round} {
    # path ends are read out first, since each later path search frees them
    set ends {}
    foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 5000 -endpoint_path_count 1 \
            -slack_max [expr {$hold_target + $hold_port_extra}]] {
        set from_port [string match $hold_port_pattern [get_full_name [get_property $end startpoint]]]
        lappend ends [list [$end pin] [get_property $end slack] $from_port]
    }
    set chosen {}
    foreach end $ends {
        lassign $end end_pin hold_slack from_port
        set goal [expr {$from_port ? $hold_target + $hold_port_extra : $hold_target}]
        if {$hold_slack >= $goal} continue
        set name [get_full_name $end_pin]
        # scan enables are held constant in every mode
        if {[string match */SE $name]} continue
        if {[sta::sta_to_db_pin $end_pin] in {"" NULL}} {
            puts $report "round $round: $name is a port, left"
            continue
        }
        set site [hold_cell_site $end_pin $hold_slack [expr {$goal - $hold_slack}] $delay_cells]
        if {$site eq "stacked"} {
            puts $report [format "round %d: %s hold %.1f ps, its path has a cell, left" $round $name $hold_slack]
            continue
        }
        if {$site eq ""} {
            puts $report [format "round %d: %s hold %.1f ps, left" $round $name $hold_slack]
            continue
        }
        lassign $site pin setup choice
        puts $report [format "round %d: %s hold %.1f ps, %s at %s (setup %.1f ps)" $round $name $hold_slack \
            $choice [get_full_name $pin] $setup]
        lappend chosen [list $pin $choice]
    }
    # one cell a pin in a round
    foreach item [lsort -unique -index 0 $chosen] {
        lassign $item pin choice
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        if {[catch {insert_buffer -buffer_cell [lindex [get_lib_cells */$choice] 0] -load_pins $pin \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name eco_route_hold_$index -net_name eco_route_hold_net_$index} message]} {
            puts $report "insert_buffer failed ($message), cell added by database edits"
            eco_db_buffer $iterm $choice eco_route_hold_$index eco_route_hold_net_$index $x $y
        }
        incr index
    }
    puts $report "round $round: [llength $chosen] cells"
    if {[llength $chosen] == 0} break
}
close $report
set_dont_use [dict keys $delay_cells]
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        lappend added [$inst getName]
    }
}

timing_summary "before the reroute, changed nets estimated" $report_dir/eco_route_timing.txt a
set report [open $report_dir/eco_route_timing.txt a]
puts $report "\nclock nets changed: [dict size $clock_nets]"
puts $report "cells added (clock and hold): [llength $added]"
close $report

# legalize the added cells, every other cell locked
pad_clamp_gates
set nets [eco_legalize $added $detail_max_displacement]
set nets [lsort -unique [concat $nets [dict values $clock_nets]]]
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# new guides for the changed nets
foreach net $nets {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
}
global_route -end_incremental -allow_congestion
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_connect
check_placement -verbose

# Only the changed nets keep guides, so that the detailed route takes every other net's wiring as it stands. With
# every net's guides, the router started over on the whole top (top-route-10: four million markers half-way
# through its first pass). A net whose pin the router then finds without access point (DRT-1231) loses its wiring
# and gets its guides back, and the route runs again.
set changed [dict create]
foreach net $nets {
    dict set changed [$net getName] 1
}
set saved_guides [dict create]
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} continue
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested]]
    }
    dict set saved_guides [$net getName] $guides
    $net clearGuides
}

# a net with neither wires nor guides would stay open
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided] > 0} {
    error "eco route: [llength $unguided] nets without wires or guides, such as [lrange $unguided 0 4]"
}

# The detailed route runs in a session of its own, so that an attempt that stops leaves nothing behind.
set drc_report $report_dir/eco_route_drc.rpt
for {set attempt 1} {$attempt <= 6} {incr attempt} {
    write_db $build_dir/5_4_eco_unrouted.odb
    file delete $drc_report
    set log $build_dir/logs/5_4_eco_route_detail_$attempt.log
    set failed [catch {exec openroad -threads $drt_threads -no_init -exit flow/top/eco_route_detail.tcl >$log 2>@1} \
        message]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [exec cat $log]]
    if {[llength $pins] == 0 || $attempt == 6} {
        error "eco route: detailed route failed on attempt $attempt, see $log"
    }
    foreach {match pin} $pins {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[dict exists $saved_guides [$net getName]] && [llength [$net getGuides]] == 0} {
            foreach guide [dict get $saved_guides [$net getName]] {
                lassign $guide layer via_layer x0 y0 x1 y1 congested
                odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
            }
        }
        puts "eco route attempt $attempt: $pin without access point, [$net getName] rerouted"
    }
}
set markers 0
if {[file exists $drc_report]} {
    set markers [llength [lsearch -all [split [exec cat $drc_report] "\n"] "violation type:*"]]
}
set report [open $report_dir/eco_route_timing.txt a]
puts $report "nets rerouted: [llength $nets], markers after the route: $markers"
close $report
exec cat $report_dir/eco_route_timing.txt >@ stdout
