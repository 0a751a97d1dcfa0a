source flow/top/settings.tcl
set_thread_count $threads
file mkdir $report_dir

read_db $build_dir/2_3_pdn.odb
source flow/top/read_libraries.tcl
read_sdc $core_sdc
limit_design_slew
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# global placement, then pins by placement
global_placement -skip_io -density $place_density
source flow/top/pins.tcl

# W buffer lanes
# Each AXI4 port's W buffer sits in fenced regions at the spine's south edge, one for the control lane and one for
# each 64-bit lane, straight above that lane's own pins and past the clamp bank and its guard row. A lane holds
# its entries, its select copies and clock gates, the data multiplexers into the entries and the read multiplexer
# to its pins; the control lane holds the AW queue, the W pointers and the registers behind the control pins.
# Cells that two lanes share stay free.
source flow/top/port_buffers.tcl
set block [ord::get_db_block]
set heights [spine_row_heights $block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]

proc pin_x {bterm} {
    set box [$bterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
# an exclusive region and its group, which detailed placement keeps its cells in and other cells out of
proc fence {name west south east north} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $west $south $east $north
    return [odb::dbGroup_create $region $name]
}
proc master_area {master} { return [expr {double([$master getWidth]) * [$master getHeight]}] }
proc cell_area {inst} { return [master_area [$inst getMaster]] }
proc free_logic {cell} {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} { return "" }
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "FIRM"} { return "" }
    if {[regexp {^(SDF|DFF|ICG|TIE)} [$master getName]]} { return "" }
    return $inst
}

set port_buffer_area [master_area [[ord::get_db] findMaster $lane_port_buffer]]
set lanes {}
foreach port {axi0 axi1 axi2} {
    set pins [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match ${port}_* $name]} continue
        if {[regexp {_wdata\[(\d+)\]$} $name -> bit]} {
            set lane [expr {$bit / 64}]
        } elseif {[regexp {_wstrb\[(\d+)\]$} $name -> bit]} {
            set lane [expr {$bit / 8}]
        } else {
            set lane control
        }
        dict lappend pins $lane $bterm
    }
    foreach lane [concat control [lsort -integer [lsearch -all -inline -not [dict keys $pins] control]]] {
        set bterms [dict get $pins $lane]
        set names [lmap bterm $bterms { $bterm getName }]
        set members [dict create]
        if {$lane eq "control"} {
            set outputs [lsearch -all -inline -not -regexp $names {_(awsize|awburst)}]
            set cells [get_fanin -to [get_ports $outputs] -flat -only_cells]
            foreach input [get_ports $names -filter "direction == input"] {
                lappend cells {*}[get_fanout -from $input -flat -only_cells]
            }
            foreach cell $cells {
                set inst [sta::sta_to_db_inst $cell]
                if {$inst eq "NULL"} continue
                set name [$inst getName]
                set merge_register [expr {[string match u_$port.* $name] && ![string match *.g_lane* $name]}]
                if {$merge_register || [string match ${port}_* $name]} {
                    dict set members $name $inst
                } elseif {[set inst [free_logic $cell]] ne ""} {
                    dict set members [$inst getName] $inst
                }
            }
        } else {
            set prefix [format {%s.g_lane\[%d\].} [string map {axi u_axi} $port] $lane]
            set entries {}
            foreach inst [$block getInsts] {
                if {[string first $prefix [$inst getName]] != 0} continue
                dict set members [$inst getName] $inst
                if {[string match *data_n_q* [$inst getName]] || [string match *strobe_n_q* [$inst getName]]} {
                    lappend entries [get_pins [$inst getName]/D]
                }
            }
            set cells [concat [get_fanin -to [get_ports $names] -flat -only_cells] \
                [get_fanin -to $entries -flat -only_cells]]
            foreach cell $cells {
                if {[set inst [free_logic $cell]] ne ""} { dict set members [$inst getName] $inst }
            }
        }
        set xs [lmap bterm $bterms { pin_x $bterm }]
        lappend lanes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $port $lane $bterms $members]
    }
}

# a cell claimed by two lanes stays free
set claims [dict create]
foreach entry $lanes {
    foreach name [dict keys [lindex $entry 5]] { dict incr claims $name }
}

# The regions tile the south edge, split half way between neighbouring lanes' pins. Each is as tall as its cells
# need at the lane fill.
set lanes [lsort -integer -index 0 $lanes]
set lane_bottom [lindex $heights [expr {$clamp_rows + 1}]]
set lane_fences [dict create]
set pin_fences [dict create]
set lane_tops [dict create]
set count [llength $lanes]
for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $lanes $index] low high port lane bterms members
    set west [expr {$index == 0 ? [$core xMin] : ([lindex $lanes [expr {$index - 1}] 1] + $low) / 2}]
    set east [expr {$index == $count - 1 ? [$core xMax] : ($high + [lindex $lanes [expr {$index + 1}] 0]) / 2}]
    set west [expr {[$core xMin] + int(ceil(double($west - [$core xMin]) / $site_width)) * $site_width}]
    set east [expr {[$core xMin] + int(floor(double($east - [$core xMin]) / $site_width)) * $site_width}]
    set area 0.0
    set insts {}
    dict for {name inst} $members {
        if {[dict get $claims $name] > 1} continue
        lappend insts $inst
        set area [expr {$area + [cell_area $inst]}]
    }
    # room for the port buffers too
    set area [expr {$area + [llength $bterms] * $port_buffer_area}]
    set rows [expr {max($lane_min_rows, int(ceil($area / $lane_fill / ($east - $west) / $row_height)))}]
    set top [expr {$lane_bottom + $rows * $row_height}]
    set names [lmap inst $insts { $inst getName }]
    dict set lane_fences ${port}_lane_$lane [list [list $west $lane_bottom $east $top] $names]
    foreach bterm $bterms { dict set pin_fences [$bterm getName] ${port}_lane_$lane }
    dict set lane_tops $west [list $east $top]
    puts [format "%s lane %s: %d cells, %.1f um2, region %.1f to %.1f um wide, %d rows" $port $lane [llength $insts] \
        [expr {$area / [ord::microns_to_dbu 1.0] ** 2}] [ord::dbu_to_microns $west] [ord::dbu_to_microns $east] $rows]
}

# stream 2 leg buffer
# The leg drives the in_data pins of u_slice4 and u_slice5 (330 ps budget) and takes their in_ready (377 ps),
# while its own input has a whole cycle from the west edge. Its region stands over u_slice4's in_data pins, as
# wide as their span, above the W lanes there, so that only the one bus to u_slice5 crosses the spine between
# the two slices. Centred between the slices (top-exp-13), the leg sat where both slices' outputs cross to the
# W lanes, and the global route overflowed 7,700 times in the 30 um west of the slices' gap. The steering logic
# in front of the slices' other inputs stays free. Fenced with the leg, it put the leg's in_ready register,
# which follows the slice's own cfg_enable to in_ready arc, 62 ps short.
set leg_members [dict create]
foreach inst [$block getInsts] {
    if {[string first $leg_prefix [$inst getName]] == 0} { dict set leg_members [$inst getName] $inst }
}
set leg_pins {}
set leg_centres {}
foreach slice {u_slice4 u_slice5} {
    set xs {}
    foreach iterm [[$block findInst $slice] getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match in_data* $pin]} continue
        lappend leg_pins [get_pins $slice/$pin]
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    lappend leg_centres [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
}
foreach cell [get_fanin -to $leg_pins -flat -only_cells] {
    if {[set inst [free_logic $cell]] ne ""} { dict set leg_members [$inst getName] $inst }
}
lassign $leg_centres centre4 span centre5
set leg_west [expr {($centre4 - $span / 2) / $site_width * $site_width}]
set leg_east [expr {($centre4 + $span / 2) / $site_width * $site_width}]
set leg_bottom $lane_bottom
dict for {west entry} $lane_tops {
    lassign $entry east top
    if {$west < $leg_east && $east > $leg_west} { set leg_bottom [expr {max($leg_bottom, $top + $row_height)}] }
}
set area 0.0
dict for {name inst} $leg_members { set area [expr {$area + [cell_area $inst]}] }
set rows [expr {int(ceil($area / $leg_fill / ($leg_east - $leg_west) / $row_height))}]
set leg_top [expr {$leg_bottom + $rows * $row_height}]
if {$leg_top > [lindex $heights end]} { error "leg region reaches [ord::dbu_to_microns $leg_top] um, above the spine" }
dict set lane_fences stream2_leg [list [list $leg_west $leg_bottom $leg_east $leg_top] [dict keys $leg_members]]
puts [format "stream 2 leg: %d cells, region %.1f to %.1f um, %.1f to %.1f um" [dict size $leg_members] \
    [ord::dbu_to_microns $leg_west] [ord::dbu_to_microns $leg_east] [ord::dbu_to_microns $leg_bottom] \
    [ord::dbu_to_microns $leg_top]]

# input stages
# The input stages of streams 0 and 1 are each fenced in a band at the west edge, along the in_data pins of the
# nearer slice that they feed (u_slice2 below the spine for stream 1, u_slice0 above it for stream 0): as wide as
# those pins' span from the edge, and as tall as the band's fill needs, above the W lanes or below the north clamp
# bank. A band holds the stage's entries, pointers, clock gates and read multiplexer, and the port buffers that land
# in it. Left to the placer, stream 1's stage stood in the rows of its pins at the bottom of the spine (1,165 cells
# at y = 150 to 170 um), and with its hold cells and port buffers filled the 10 um bins there to 0.8 to 0.94, where
# the detailed route of top-exp-16 (top-route-5) left a third of its markers. The rows between the two bands stay
# free for stream 2's inputs, which cross the west edge to its stage beside the leg: bands filling the whole west
# edge (top-exp-22, -24 and -25) overflowed the global route 9,000 to 23,000 times there. Stream 2's stage stays
# beside its leg, since the leg's in_ready reaches the stage's full flag in the same cycle (fenced at the west edge
# in top-exp-21, that path failed by 308 ps at placement).
set band_top [lindex $heights end-$clamp_rows]
foreach steer {u_steer0 u_steer1} {
    set names {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string first $steer.u_input. [$inst getName]] != 0} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED}} continue
        lappend names [$inst getName]
        set area [expr {$area + [cell_area $inst]}]
    }

    # the slices that the stage feeds, with their in_data pins
    set stage_pins {}
    set near_slice ""
    set near_east 0
    foreach slice [slice_instances $block] {
        set pins {}
        set xs {}
        foreach iterm [$slice getITerms] {
            if {![string match in_data* [[$iterm getMTerm] getName]]} continue
            lappend pins [get_pins [$slice getName]/[[$iterm getMTerm] getName]]
            lappend xs [pin_x $iterm]
        }
        set fed 0
        foreach cell [get_fanin -to $pins -flat -only_cells] {
            if {[string match $steer.u_input.* [get_full_name $cell]]} {
                set fed 1
                break
            }
        }
        if {!$fed} continue
        lappend stage_pins {*}$pins
        if {$near_slice eq "" || [tcl::mathfunc::min {*}$xs] < $near_west} {
            set near_slice $slice
            set near_west [tcl::mathfunc::min {*}$xs]
            set near_east [tcl::mathfunc::max {*}$xs]
        }
    }

    # the read multiplexer and its select buffers: the free logic in front of those pins
    foreach cell [get_fanin -to $stage_pins -flat -only_cells] {
        set inst [free_logic $cell]
        if {$inst eq "" || [dict exists $leg_members [$inst getName]]} continue
        lappend names [$inst getName]
        set area [expr {$area + [cell_area $inst]}]
    }

    set east [expr {[$core xMin] + ($near_east - [$core xMin]) / $site_width * $site_width}]
    set rows [expr {int(ceil($area / $input_stage_fill / ($east - [$core xMin]) / $row_height))}]
    if {[[$near_slice getBBox] yMax] <= [lindex $heights 0]} {
        set low $lane_bottom
        dict for {west entry} $lane_tops {
            lassign $entry lane_east top
            if {$west < $east} { set low [expr {max($low, $top + $row_height)}] }
        }
        set high [expr {$low + $rows * $row_height}]
    } else {
        set high $band_top
        set low [expr {$high - $rows * $row_height}]
    }
    dict set lane_fences ${steer}_input [list [list [$core xMin] $low $east $high] $names]
    puts [format "%s input stage: %d cells, %.1f um2, region x %.1f to %.1f um, y %.1f to %.1f um, along %s" $steer \
        [llength $names] [expr {$area / [ord::microns_to_dbu 1.0] ** 2}] [ord::dbu_to_microns [$core xMin]] \
        [ord::dbu_to_microns $east] [ord::dbu_to_microns $low] [ord::dbu_to_microns $high] [$near_slice getName]]
}

# fences taken down for check_placement and put back, as {name box insts} for each
proc lift_fences {} {
    set fences {}
    foreach group [[ord::get_db_block] getGroups] {
        set region [$group getRegion]
        set box [lindex [$region getBoundaries] 0]
        lappend fences [list [$group getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$group getInsts]]
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
    return $fences
}
proc restore_fences {fences} {
    global lane_regions
    foreach fence $fences {
        lassign $fence name box insts
        set group [fence $name {*}$box]
        foreach inst $insts { $group addInst $inst }
        if {[dict exists $lane_regions $name]} { dict set lane_regions $name $group }
    }
}

# Buffers that repair puts inside a fenced region join it, since a new cell belongs to no region and
# legalization would push it out, away from the pins that it drives.
set known_cells [dict create]
foreach inst [$block getInsts] { dict set known_cells [$inst getName] 1 }
proc adopt_new_cells {} {
    global known_cells lane_regions
    set adopted 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $known_cells [$inst getName]]} continue
        dict set known_cells [$inst getName] 1
        if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED}} continue
        lassign [$inst getLocation] x y
        dict for {name group} $lane_regions {
            set box [lindex [[$group getRegion] getBoundaries] 0]
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $inst
                incr adopted
                break
            }
        }
    }
    puts "new cells adopted by their regions: $adopted"
}

# Cells that stand inside a fence other than their own, or over a slice, are spread beside the nearer edge of
# what they stand in, in 5 um columns at displaced_fill, nearest first, before legalization would pack them there.
proc spread_displaced_cells {} {
    global displaced_fill displaced_column row_height site_width core
    set block [ord::get_db_block]
    set obstacles {}
    foreach group [$block getGroups] {
        set box [lindex [[$group getRegion] getBoundaries] 0]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set column [expr {int([ord::microns_to_dbu $displaced_column])}]
    set queues [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
        lassign [$inst getLocation] x y
        set height [$master getHeight]
        set centre [expr {$x + [$master getWidth] / 2}]
        set inside 0
        foreach obstacle $obstacles {
            lassign $obstacle west south east north
            if {$centre >= $west && $centre < $east && $y + $height > $south && $y < $north} { set inside 1; break }
        }
        if {!$inside} continue
        # first free row above and below, across stacked obstacles
        set up $y
        set down $y
        set moved 1
        while {$moved} {
            set moved 0
            foreach obstacle $obstacles {
                lassign $obstacle west south east north
                if {$centre < $west || $centre >= $east} continue
                if {$up + $height > $south && $up < $north} { set up $north; set moved 1 }
                if {$down + $height > $south && $down < $north} { set down [expr {$south - $height}]; set moved 1 }
            }
        }
        if {$up + $height > [$core yMax]} { set up "" }
        if {$down < [$core yMin]} { set down "" }
        if {$up eq "" && $down eq ""} continue
        if {$down eq "" || ($up ne "" && $up - $y <= $y - $down)} {
            set key [list [expr {int(($centre - [$core xMin]) / $column)}] up $up]
            set distance [expr {$up - $y}]
        } else {
            set key [list [expr {int(($centre - [$core xMin]) / $column)}] down [expr {$down + $height}]]
            set distance [expr {$y - $down}]
        }
        dict lappend queues $key [list $distance $inst]
    }
    set spread 0
    set slot [expr {double($column) * $displaced_fill}]
    dict for {key queue} $queues {
        lassign $key index direction edge
        set used 0.0
        foreach entry [lsort -integer -index 0 $queue] {
            set inst [lindex $entry 1]
            set master [$inst getMaster]
            set row [expr {int($used / $slot)}]
            set offset [expr {fmod($used, $slot) / $displaced_fill}]
            set x [expr {[$core xMin] + $index * $column + round($offset / $site_width) * $site_width}]
            set x [expr {min($x, [$core xMax] - [$master getWidth])}]
            if {$direction eq "up"} {
                set y [expr {$edge + $row * $row_height}]
            } else {
                set y [expr {$edge - ($row + 1) * $row_height}]
            }
            $inst setLocation $x $y
            set used [expr {$used + [$master getWidth]}]
            incr spread
        }
    }
    puts "displaced cells spread beside their obstacles: $spread"
}

# scan enable
# scan_en reaches every scan flop, and a Steiner tree of 10,000 pins stalls the electrical repair, so its loads
# are first split by script among one buffer for each square of the placement.
set bin [ord::microns_to_dbu $scan_enable_bin]
set enable_loads [dict create]
foreach pin [get_pins -of_objects [get_nets $scan_enable_port] -filter "direction == input"] {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    dict lappend enable_loads [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]] $pin
}
set count 0
dict for {square pins} $enable_loads {
    set x 0
    set y 0
    foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        incr x [$box xMin]
        incr y [$box yMin]
    }
    set location [list [ord::dbu_to_microns [expr {$x / [llength $pins]}]] [ord::dbu_to_microns [expr {$y / [llength $pins]}]]]
    insert_buffer -buffer_cell $scan_enable_buffer -net $scan_enable_port -load_pins $pins -location $location \
        -buffer_name scan_enable_buffer_$count -net_name scan_enable_$count
    incr count
}
puts "scan enable: $count buffers"

# The timing-driven placement runs with a hard blockage over each fence that the groups are drawn into below, so
# that it spreads the other logic outside them at its density. Without them it put logic where the lanes then
# stand, and legalization pushed it out into rows above the lanes at 90 to 101% (port 1's and port 2's address
# registers at x = 240 and 500 um on top-exp-30, 2,702 and 7,077 of top-route-9's markers after pass 4). The
# groups' own cells are drawn in by rank, so where the placer puts them outside matters only for their order.
set fence_blockages {}
dict for {name fence} $lane_fences {
    lappend fence_blockages [odb::dbBlockage_create $block {*}[lindex $fence 0]]
}
global_placement -timing_driven -density $place_density
foreach blockage $fence_blockages { odb::dbBlockage_destroy $blockage }

# rank of each value in the list, as a list in the same order
proc rank_positions {values} {
    set ranks [lrepeat [llength $values] 0]
    set rank 0
    foreach index [lsort -integer -indices $values] {
        lset ranks $index $rank
        incr rank
    }
    return $ranks
}

# lanes and leg into their regions
# The fences are set only now, since the global placer diverged on them (GPL-0304, as on the clamp banks of
# top-place-2). Each group is drawn into its region, its cells keeping their order in x and y, and is legalized
# there.
set lane_regions [dict create]
dict for {name fence} $lane_fences {
    lassign $fence box names
    set group [fence $name {*}$box]
    foreach cell $names {
        if {[set inst [$block findInst $cell]] ne "NULL"} { $group addInst $inst }
    }
    dict set lane_regions $name $group
}
dict for {name group} $lane_regions {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set insts [$group getInsts]
    set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
    # An input stage's band is filled by rank in x and in y, since a few select buffers that the placer put near
    # the slices stretched the stage's span and squeezed the rest into the band's western 20 um at 0.8 to 0.96.
    # The W lanes are filled the same way: drawn in by their placed span, a lane kept the placer's clumps, 5 um
    # columns of entry registers at 90 to 113% beside empty ones (top-exp-26, x = 100 to 200 um), and the 117
    # bins at 70% or more after placement held most of top-route-6's markers.
    if {[string match *_input $name] || [string match *_lane_* $name]} {
        set xs [rank_positions $xs]
        set ys [rank_positions $ys]
    }
    set x_low [tcl::mathfunc::min {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set x_span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_low)}]
    set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_low)}]
    foreach inst $insts x $xs y $ys {
        set master [$inst getMaster]
        set x [expr {[$box xMin] + round(double($x - $x_low) / $x_span * ([$box getDX] - [$master getWidth]))}]
        set y [expr {[$box yMin] + round(double($y - $y_low) / $y_span * ([$box getDY] - [$master getHeight]))}]
        $inst setLocation $x $y
    }
}

# The timing-driven placement buffered nets for where the groups stood before, and those buffers would stay
# behind as detours, so they go, and the electrical repair below buffers the nets again.
set stranded {}
foreach inst [$block getInsts] {
    if {[dict exists $known_cells [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    if {[string match scan_enable_buffer_* [$inst getName]]} continue
    lappend stranded [$inst getName]
}
if {[llength $stranded]} { remove_buffers {*}$stranded }
puts "placement buffers removed: [llength $stranded]"

# clamp bank regions
# The clamp banks, fixed through global placement, may now be resized and legalized near their places. Each bank
# and its guard row is fenced along its slice's port edge, so that no other cell stands under the slice pins:
# padding alone left the gaps between clamp gates to the placer, which filled them to 86% under u_slice4.
set heights [spine_row_heights $block]
set bank_regions {}
foreach slice [slice_instances $block] {
    set box [$slice getBBox]
    if {[$box yMin] > [lindex $heights 0]} {
        set low [lindex $heights end-$clamp_rows]
        set high [expr {[lindex $heights end] + $row_height}]
    } else {
        set low [lindex $heights 0]
        set high [expr {[lindex $heights $clamp_rows] + $row_height}]
    }
    set west [expr {max([$core xMin], [$box xMin] - $site_width * $bank_overhang_sites)}]
    set east [expr {min([$core xMax], [$box xMax] + $site_width * $bank_overhang_sites)}]
    set west [expr {[$core xMin] + ($west - [$core xMin]) / $site_width * $site_width}]
    set east [expr {[$core xMin] + ($east - [$core xMin]) / $site_width * $site_width}]
    lappend bank_regions [list [fence [$slice getName]_clamp_bank $west $low $east $high] $west $low $east $high]
}
set banked 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ne "FIRM" || [$master isBlock]} continue
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    foreach entry $bank_regions {
        lassign $entry group west low east high
        if {$x >= $west && $x < $east && $y >= $low && $y < $high} {
            $group addInst $inst
            incr banked
            break
        }
    }
}
puts "clamp bank cells fenced: $banked"


# tie cells
# Synthesis leaves one tie cell of each kind for the whole top, and their nets reached 650 um at sign-off (3.1 ns of
# slew on top-route-2). Each load now gets a tie cell of its own beside it.
repair_tie_fanout -separation $tie_separation [join $tie_low /]
repair_tie_fanout -separation $tie_separation [join $tie_high /]

# port buffers and electrical repair
# test_mode is held by case analysis, and buffer_ports and the repair skip such an input: it stayed one unbuffered
# net of 800 um (2.9 ns of slew at sign-off). Its case analysis is lifted here, as scan_en's is in the tree stage.
unset_case_analysis [get_ports $test_mode_port]
estimate_parasitics -placement
buffer_ports -inputs -outputs

# port buffers over their pins
# A north or south pin reaches the spine across a slice, where only M7 is free and no cell can stand. Left to the
# placer, the AXI4 buffers stood up to 50 um aside of their pins, and the wire from buffer to pin (82 fF on
# axi0_wdata[229] of top-route-4) took 478 ps unrepaired, since a port has no slew limit. Each buffer therefore
# moves to the spine edge straight across from its pin, so that the crossing is one straight M7 wire and the rest
# of the net lies in the spine, where the repair can buffer it.
set block [ord::get_db_block]
set slices [slice_instances $block]
set aligned 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set buffer [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set location [spine_edge_at_pin $block $slices $bterm [$buffer getMaster]]
    if {![llength $location]} continue
    $buffer setLocation {*}$location
    if {[dict exists $pin_fences [$bterm getName]]} {
        [dict get $lane_regions [dict get $pin_fences [$bterm getName]]] addInst $buffer
    }
    incr aligned
}
puts "port buffers over their pins: $aligned"

# west port buffers along their rows
set west_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$bterm getBBox] xMax] > [$core xMin]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set buffer [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer getGroup] ne "NULL"} continue
    set box [$bterm getBBox]
    lappend west_buffers [list [expr {([$box yMin] + [$box yMax]) / 2}] $buffer]
}
set used [dict create]
foreach entry [lsort -integer -index 0 $west_buffers] {
    lassign $entry y buffer
    set row [expr {int(($y - [$core yMin]) / $row_height)}]
    set offset [expr {[dict exists $used $row] ? [dict get $used $row] : 0.0}]
    set x [expr {[$core xMin] + round($offset / $site_width) * $site_width}]
    $buffer setLocation $x [expr {[$core yMin] + $row * $row_height}]
    dict set used $row [expr {$offset + [[$buffer getMaster] getWidth] / $west_buffer_fill}]
}
puts "west port buffers along their rows: [llength $west_buffers]"

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# legal placement
# Legalization moves the repeaters that the repair put over a slice back to the spine, up to 70 um away, which
# leaves their wires long again. A second repair after it sizes the drivers for where they now stand.
adopt_new_cells
spread_displaced_cells
detailed_placement -max_displacement $detail_max_displacement
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
adopt_new_cells
spread_displaced_cells
detailed_placement -max_displacement $detail_max_displacement
set fences [lift_fences]
check_placement -verbose
restore_fences $fences
write_db $build_dir/3_1_place_repair.odb

# timing repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_passes $place_repair_passes
adopt_new_cells
spread_displaced_cells
detailed_placement -max_displacement $detail_max_displacement
optimize_mirroring

# The fences end with placement, since check_placement stops with a range error on a fenced group where the rows
# start above the core's origin, and every later stage runs it. Later legalization then moves only the cells
# that those stages add or resize.
lift_fences
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# supply pins of the buffers that placement added
global_connect
write_db $build_dir/3_place.odb
