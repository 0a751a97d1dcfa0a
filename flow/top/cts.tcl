source flow/top/settings.tcl
source flow/top/backend.tcl
source flow/common/vt_share.tcl
source flow/common/timing_report.tcl
source flow/common/repair.tcl
source flow/common/clock_tree.tcl
set_thread_count $threads
file mkdir $report_dir

read_db $build_dir/4_1_stitch.odb
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach library [corner_libs SS] { read_liberty -corner slow $library }
foreach library [corner_libs FF] { read_liberty -corner fast $library }
read_sdc $core_sdc
limit_design_slew
unset_case_analysis [get_ports $scan_enable_port]
source $platform_dir/setRC.tcl
# The platform's clock wire is 51 ohm/um, while the tree is routed on M5 and above at 12 to 19.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $place_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slice clock pins off the tree
# The tree builder would put the slices on a macro tree timed by their model's internal latency, and it ignores a
# latency set on their pins. They are clocked from the trunk once the register tree is built.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm $slice_clock_pin] disconnect
        lappend slices $inst
    }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]

# spine centre line
# The spine under the notch is half as tall as in the west, so the line steps down at the notch.
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst $slices {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    }
}
set notch ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$notch eq "" || [$box getDX] * [$box getDY] > [$notch getDX] * [$notch getDY]} { set notch $box }
}
proc spine_centre {x} {
    global spine_bottom spine_top notch
    set top [expr {$x >= [$notch xMin] ? [$notch yMin] : $spine_top}]
    return [expr {($spine_bottom + $top) / 2}]
}
proc clock_buffer_at {master name input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    return $net
}

# clock gates in their register clusters
# Synthesis gives one gate to each enable, some with 533 registers. Each gate is split into copies that each clock
# one cluster of nearby registers and sit at its centre, so that a gated register passes the tree and exactly one
# gate, as an ungated one passes the tree alone.
proc register_clusters {members size span} {
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $members] <= $size && max($width, $height) <= $span} {
        return [list $members]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [register_clusters [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [register_clusters [lrange $sorted $half end] $size $span]]
}

set gates [lmap inst [$block getInsts] { if {[string match ICG* [[$inst getMaster] getName]]} { set inst } else continue }]
set gate_copies 0
set leaf_gate_master [[ord::get_db] findMaster $clock_gate_leaf_cell]
set cluster_span [expr {round($clock_gate_cluster_span * $dbu)}]
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set members {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend members [list $iterm $x $y]
    }
    if {![llength $members]} continue
    set clusters [register_clusters $members $clock_gate_cluster_size $cluster_span]
    $gate swapMaster $leaf_gate_master
    foreach cluster $clusters index [lsearch -all $clusters *] {
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block $leaf_gate_master [$gate getName]_$gate_copies]
            set net [odb::dbNet_create $block [$gated getName]_$gate_copies]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $net
            foreach member $cluster {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr gate_copies
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap member $cluster { lindex $member 1 }]] / double([llength $cluster]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap member $cluster { lindex $member 2 }]] / double([llength $cluster]))}]
        $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] $y
        $copy setPlacementStatus PLACED
    }
}
puts "clock gates: [llength $gates] gates, $gate_copies copies added"

# clock H-tree
# Short stages of strong buffers along equal paths: the trunk runs from the west pin along the spine centre line
# to the middle of the die, splits into a west and an east branch, and each of those into two taps, one at each
# slice column. Every tap is thus the same number of stages and the same length of wire from the pin.
proc clock_line {input name points} {
    global clock_trunk_buffer clock_stage_length dbu
    set length 0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set stages [expr {max(1, int(ceil($length / ($clock_stage_length * $dbu))))}]
    set net $input
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set left [expr {$length * $stage / $stages}]
        foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
            set piece [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
            if {$left <= $piece} {
                set fraction [expr {$piece ? double($left) / $piece : 0.0}]
                set x [expr {round([lindex $a 0] + $fraction * ([lindex $b 0] - [lindex $a 0]))}]
                set y [expr {round([lindex $a 1] + $fraction * ([lindex $b 1] - [lindex $a 1]))}]
                break
            }
            set left [expr {$left - $piece}]
        }
        set net [clock_buffer_at $clock_trunk_buffer ${name}_$stage $net $x $y]
    }
    return $net
}

set clock_port_net [[$block findBTerm clk_core] getNet]
set register_sinks {}
foreach iterm [$clock_port_net getITerms] {
    lappend register_sinks $iterm
    $iterm disconnect
}
set columns [lsort -integer -unique [lmap inst $slices { lindex [[$inst findITerm $slice_clock_pin] getAvgXY] 1 }]]
if {[llength $columns] != 4} {
    error "the H-tree expects four slice columns, found [llength $columns]"
}
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {[[$block getCoreArea] xMin] + round(5.0 * $dbu)}]
set root_y [$port_box yMin]
set root_net [clock_buffer_at $clock_trunk_buffer clkbuf_trunk_0 $clock_port_net $root_x $root_y]
set half_x {}
set half_y {}
foreach {a b} $columns {
    lappend half_x [expr {($a + $b) / 2}]
    lappend half_y [spine_centre [expr {($a + $b) / 2}]]
}
set centre_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}]
set centre_y [expr {([lindex $half_y 0] + [lindex $half_y 1]) / 2}]
set west_y [spine_centre $root_x]
set centre_net [clock_line $root_net clkbuf_trunk [list [list $root_x $root_y] [list $root_x $west_y] \
    [list $centre_x $west_y] [list $centre_x $centre_y]]]
set tap_nets {}
set tap_columns {}
foreach x $half_x y $half_y side {west east} pair [list [lrange $columns 0 1] [lrange $columns 2 3]] {
    set half_net [clock_line $centre_net clkbuf_branch_$side [list [list $centre_x $centre_y] [list $x $centre_y] [list $x $y]]]
    foreach column $pair {
        lappend tap_nets [clock_line $half_net clkbuf_branch_${side}_$column [list [list $x $y] [list $column $y]]]
        lappend tap_columns $column
    }
}
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach net [$block getNets] {
    if {[string match clkbuf_trunk_* [$net getName]] || [string match clkbuf_branch_* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}
assign_ndr -ndr clock_trunk -net [$clock_port_net getName]

# registers and gates to the tap of their column
set tap_loads [dict create]
foreach iterm $register_sinks {
    lassign [$iterm getAvgXY] found x y
    set tap 0
    foreach a [lrange $tap_columns 0 end-1] b [lrange $tap_columns 1 end] {
        if {$x >= ($a + $b) / 2} { incr tap }
    }
    $iterm connect [lindex $tap_nets $tap]
    dict incr tap_loads $tap
}
puts "clock H-tree: taps at x [join [lmap column $tap_columns { format %.1f [expr {$column / double($dbu)}] }] {, }] um,\
    [join [lmap tap [lsort -integer [dict keys $tap_loads]] { dict get $tap_loads $tap }] {, }] loads"
pad_clamp_gates
detailed_placement -max_displacement $detail_max_displacement

# register trees, one under each tap and one for the ring clock
# Dummy loads are left out: with the fast corner loaded, the tree builder finds no layout for the inverters that
# it picks as loads (CTS-0118). The gate copies' own nets get no tree, since each drives one small cluster.
set tree_nets [lmap net $tap_nets { $net getName }]
lappend tree_nets [[[$block findBTerm clk_ring] getNet] getName]
repair_clock_inverters
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -balance_levels -repair_clock_nets -dont_use_dummy_load
pad_clamp_gates
detailed_placement -max_displacement $detail_max_displacement

source flow/top/clock_balance.tcl

# slice clock drivers, first on the tap of their column
# A slice pin that joins the clock network after the SDC is read gets no clock arrival, so the drivers are
# connected here and only their inputs move later. Each slice has a branch buffer beside the H-tree buffer that
# it hangs from, so that its wire to the pin never loads the H-tree.
foreach inst $slices {
    lassign [[$inst findITerm $slice_clock_pin] getAvgXY] found pin_x pin_y
    set side [expr {$pin_y > [spine_centre $pin_x] ? -1 : 1}]
    set tap [lindex $tap_nets [lsearch -exact $tap_columns $pin_x]]
    lassign [[net_driver $tap] getLocation] tap_x tap_y
    set branch [clock_buffer_at $clock_trunk_buffer clkbuf_slice_branch_[$inst getName] $tap $tap_x $tap_y]
    set net [clock_buffer_at $slice_clock_driver clkbuf_slice_[$inst getName] $branch $pin_x \
        [expr {$pin_y + $side * round(1.0 * $dbu)}]]
    [$inst findITerm $slice_clock_pin] connect $net
}
global_connect

set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $core_sdc
limit_design_slew
unset_case_analysis [get_ports $scan_enable_port]

# taps, then register groups, balanced to the mean
file delete $report_dir/cts_clock_balance.txt
# The slices hang from the taps, which reach them some 100 ps short of their lead, so the registers below every
# tap are delayed together until the mean register arrival lies the lead after the latest slice pin.
set lead(slow) [slice_clock_lead $slice_abstract/ptc_slice_slow.lib]
set lead(fast) [slice_clock_lead $slice_abstract/ptc_slice_fast.lib]
set latest_slice [tcl::mathfunc::max {*}[lmap inst $slices { slice_pin_arrival $inst slow }]]
balance_clock_taps [lmap net $tap_nets { $net getName }] -placement $report_dir/cts_clock_balance.txt \
    [expr {$latest_slice + $lead(slow)}]
# The routed tree reaches the AXI4 control registers later against the mean than the placement estimate shows
# (top-route-11: port 2's write-address and B-channel registers 5 to 12 ps after the mean here, 40 to 52 ps after
# it at sign-off at SS, where a port register may stand at most 47 ps off), so their groups are balanced to a lead.
set axi_control_inputs [lmap port [get_ports {axi*_awready axi*_bvalid axi*_bid* axi*_bresp*}] { get_full_name $port }]
set clock_port_groups [port_register_groups $axi_control_inputs]
set clock_port_group_lead 20.0
set report [open $report_dir/cts_clock_balance.txt a]
puts $report "[dict size $clock_port_groups] leaf nets of AXI4 control registers balanced to $clock_port_group_lead ps ahead of the mean"
close $report
balance_clock_groups cts $report_dir/cts_clock_balance.txt
estimate_parasitics -placement
set report [open $report_dir/cts_clock_balance.txt a]
puts $report [group_summary {*}[clock_groups]]
close $report

# the SDC again, so that its reference register is chosen on the balanced tree
read_sdc $core_sdc
limit_design_slew
unset_case_analysis [get_ports $scan_enable_port]
set port_reference [at_mean_arrival clk_core]

file delete $report_dir/cts_slice_taps.txt
tune_slice_clocks $slices $lead(slow) -placement $report_dir/cts_slice_taps.txt
pad_clamp_gates
detailed_placement -max_displacement $detail_max_displacement
global_connect
estimate_parasitics -placement

# tree report
set report [open $report_dir/cts_clock_lead.txt w]
puts $report "slice clock lead"
foreach corner {slow fast} {
    set mean [mean_clock_arrival clk_core $corner]
    puts $report [format "%s: mean register clock arrival %.1f ps, lead wanted %.1f ps" $corner $mean $lead($corner)]
    foreach inst $slices {
        if {[catch {slice_pin_arrival $inst $corner} arrival]} {
            puts $report "  [$inst getName]: $arrival"
            continue
        }
        puts $report [format "  %s clock pin at %.1f ps, lead %.1f ps" [$inst getName] $arrival [expr {$mean - $arrival}]]
    }
}
close $report
clock_latency_summary $report_dir/cts_clock_lead.txt
clock_quality_report $report_dir/cts_clock.txt
report_clock_skew -setup -corner slow > $report_dir/cts_skew.txt
report_clock_skew -hold -corner fast >> $report_dir/cts_skew.txt
timing_summary "after the tree" $report_dir/cts_timing.txt w

# repair, setup at the slow corner and hold at both
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_passes $place_repair_passes
estimate_parasitics -placement
# The placement estimate reads the wires from the south-edge AXI4 pins to their port buffers at about twice their
# routed delay (axi2_bid: 87 against 46 ps at FF on top-route-11), and the reference register came 25 ps earlier
# once routed, so hold at these inputs was met here and missed by up to 59 ps at sign-off. Their minimum input
# delay is lowered by a margin for the hold repair only.
set axi_input_hold_margin 60.0
set axi_inputs [get_ports {axi*_awready axi*_wready axi*_bvalid axi*_bid* axi*_bresp*}]
set_input_delay {*}$port_reference -min [expr {-$axi_input_hold_margin}] $axi_inputs
repair_hold $hold_margin $hold_cells
set_input_delay {*}$port_reference -min 0 $axi_inputs
detailed_placement -max_displacement $detail_max_displacement
# electrical repair again for the drivers whose repeaters legalization moved (see the placement stage)
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement -max_displacement $detail_max_displacement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
timing_summary "after repair and legalization" $report_dir/cts_timing.txt a
set report [open $report_dir/cts_timing.txt a]
puts $report "\n[utilization_summary $block]"
puts $report "\nthreshold flavours\n[vt_share $block]"
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $report_dir/cts_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $report_dir/cts_paths.txt
report_cell_usage
clock_quality_report $report_dir/cts_clock_repaired.txt
exec cat $report_dir/cts_slice_taps.txt $report_dir/cts_clock_balance.txt $report_dir/cts_clock_lead.txt \
    $report_dir/cts_clock_repaired.txt $report_dir/cts_timing.txt >@ stdout

write_db $build_dir/4_2_cts.odb
