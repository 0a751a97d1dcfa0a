# Straight route guides for the AXI4 wires across the lower slices
#
# Over a slice M7 is the only routing layer, and the global router counts four M7 tracks in each of its cells there
# while the pins take every third track (three a cell). At three quarters of its count the router's congestion cost
# sends part of these wires round through the bottom margin and the gaps between slices, and up through the spine:
# 427 of 1,536 W nets of top-exp-26's tree on its first ten rounds (221 already in its first pass, where no cell of
# their own columns overflowed), axi0_wdata[357] among them, whose wire went 45 um east, up the gap past
# u_slice2 and 40 um into the spine, and held the worst W output at global route (-180 ps). The detailed router
# follows the guides, so such a wire stays long. The pins stand outside the strap columns, where about six free M7
# tracks in each 0.57 um run the whole height of the slice, so a straight guide has room.
#
# For each net between a south-edge AXI4 pin and one cell pin whose guides go round in this way, the guides are
# replaced by a straight path: the cell pin's stack from M1 to M6 in its own cell, a jog on M4 and M6 along the
# cell's row to the pin's column, and M7 down that column to the pin. Other nets keep their guides.

proc port_guide_tile {guide_file} {
    # the router's cell size, as the most common box width in the guides
    set stream [open $guide_file]
    set widths [dict create]
    set count 0
    while {[gets $stream line] >= 0 && $count < 20000} {
        if {[llength $line] == 5} {
            dict incr widths [expr {[lindex $line 2] - [lindex $line 0]}]
            incr count
        }
    }
    close $stream
    set best 0
    set tile 0
    dict for {width seen} $widths {
        if {$seen > $best} { set best $seen; set tile $width }
    }
    return $tile
}

# south-edge AXI4 nets with one cell pin: name -> {cell column, cell row, pin column}
proc port_guide_targets {block tile edge_reach} {
    set targets [dict create]
    foreach bterm [$block getBTerms] {
        if {![string match axi* [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {[$box yMax] > $edge_reach} continue
        lassign [[lindex $iterms 0] getAvgXY] found x y
        if {!$found} continue
        set pin_column [expr {(([$box xMin] + [$box xMax]) / 2) / $tile}]
        dict set targets [$net getName] [list [expr {$x / $tile}] [expr {$y / $tile}] $pin_column]
    }
    return $targets
}

# A guide has gone round when a box that starts under the spine's edge runs more than 5 um upright on a layer other
# than M7 (up a gap between slices or a margin beside one), or reaches more than 20 um aside of the pin's column. A
# jog in the bottom margin from a column beside the pin, where the router came down a strap-free column near its
# cell, stays as it is.
proc port_guide_detoured {boxes pin_column tile spine_edge} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set upright [expr {5 * $dbu}]
    set aside [expr {20 * $dbu}]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1 layer
        if {$y0 >= $spine_edge} continue
        if {$layer ne "M7" && $y1 - $y0 > $upright} { return 1 }
        if {$x0 < $pin_column * $tile - $aside || $x1 > ($pin_column + 1) * $tile + $aside} { return 1 }
    }
    return 0
}

proc port_guide_straight {cell_column cell_row pin_column tile} {
    set cell [list [expr {$cell_column * $tile}] [expr {$cell_row * $tile}] \
        [expr {($cell_column + 1) * $tile}] [expr {($cell_row + 1) * $tile}]]
    set boxes {}
    foreach layer {M1 M2 M3 M4 M5 M6} {
        lappend boxes [concat $cell $layer]
    }
    set low [expr {min($cell_column, $pin_column) * $tile}]
    set high [expr {(max($cell_column, $pin_column) + 1) * $tile}]
    set row_low [expr {$cell_row * $tile}]
    set row_high [expr {($cell_row + 1) * $tile}]
    foreach layer {M4 M6} {
        lappend boxes [list $low $row_low $high $row_high $layer]
    }
    set turn [list [expr {$pin_column * $tile}] $row_low [expr {($pin_column + 1) * $tile}] $row_high]
    foreach layer {M4 M5 M6} {
        lappend boxes [concat $turn $layer]
    }
    lappend boxes [list [expr {$pin_column * $tile}] 0 [expr {($pin_column + 1) * $tile}] $row_high M7]
    return $boxes
}

# Rewrites GUIDE_IN into GUIDE_OUT and returns the number of nets straightened.
proc straighten_port_guides {block guide_in guide_out spine_edge edge_reach} {
    set tile [port_guide_tile $guide_in]
    if {$tile <= 0} {
        error "no router cell size found in $guide_in"
    }
    set targets [port_guide_targets $block $tile $edge_reach]
    set source [open $guide_in]
    set sink [open $guide_out w]
    set net ""
    set boxes {}
    set inside 0
    set straightened 0
    while {[gets $source line] >= 0} {
        if {$line eq "("} {
            set inside 1
            set boxes {}
            continue
        }
        if {$line eq ")"} {
            set inside 0
            if {[dict exists $targets $net]} {
                lassign [dict get $targets $net] cell_column cell_row pin_column
                if {[port_guide_detoured $boxes $pin_column $tile $spine_edge]} {
                    set boxes [port_guide_straight $cell_column $cell_row $pin_column $tile]
                    incr straightened
                }
            }
            puts $sink "$net\n("
            foreach box $boxes {
                puts $sink [join $box " "]
            }
            puts $sink ")"
            continue
        }
        if {$inside} {
            lappend boxes $line
        } else {
            set net $line
        }
    }
    close $source
    close $sink
    return [list $straightened [dict size $targets]]
}
