# register clock groups balanced to the mean arrival at the slow corner
# A group is the registers on one leaf net, behind a tree buffer or a clock-gate copy. An early group gets buffers
# between its driver and its registers. A late group moves up one stage of the tree, or, when it is late by less
# than two steps, gets a stronger driver.
set clock_driver_steps {
    BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
    ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx8DC_ASAP7_75t_R
}
set clock_balance_step 15.0
# leaf nets whose registers are balanced to a lead ahead of the mean, in ps
set clock_port_groups [dict create]
set clock_port_group_lead 0.0

# leaf clock nets of the registers that an input port reaches through logic alone
proc port_register_groups {ports {depth 8}} {
    set block [ord::get_db_block]
    set nets {}
    foreach port $ports {
        lappend nets [[$block findBTerm $port] getNet]
    }
    set groups [dict create]
    set seen [dict create]
    for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                set clock [$inst findITerm CLK]
                if {$clock ne "NULL" && ([string match *DFF* [$master getName]] || [string match SDF* [$master getName]])} {
                    if {[$clock getNet] ne "NULL"} {
                        dict set groups [[$clock getNet] getName] 1
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $groups
}

proc clock_groups {} {
    lassign [::clock_arrival::measure clk_core] name pins means
    set groups [dict create]
    dict for {pin corners} $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        dict lappend groups [[$iterm getNet] getName] [list $pin [expr {[dict get $corners slow] * 1e12}]]
    }
    return [list $groups [expr {[dict get $means slow] * 1e12}]]
}

proc group_summary {groups mean} {
    set lines {}
    foreach kind {gated ungated} {
        set values {}
        dict for {net members} $groups {
            set driver [net_driver [[ord::get_db_block] findNet $net]]
            set gated [string match ICG* [[$driver getMaster] getName]]
            if {($kind eq "gated") != $gated} continue
            foreach member $members { lappend values [lindex $member 1] }
        }
        if {![llength $values]} continue
        set outside [llength [lmap value $values { if {abs($value - $mean) > 47.0} { set value } else continue }]]
        lappend lines [format "  %-8s %5d registers, mean %.1f ps, %.1f to %.1f, %d more than 47 ps from the mean of all" \
            $kind [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $outside]
    }
    return [join $lines "\n"]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc balance_clock_groups {title file} {
    global clock_group_tolerance clock_balance_buffer clock_balance_max_buffers clock_driver_steps clock_balance_step
    global clock_port_groups clock_port_group_lead
    set block [ord::get_db_block]
    lassign [clock_groups] groups mean
    set report [open $file a]
    puts $report [format "%s: %d groups, mean register arrival %.1f ps at the slow corner" $title [dict size $groups] $mean]
    puts $report [group_summary $groups $mean]
    set buffered 0
    set upsized 0
    set raised 0
    set index 0
    dict for {net_name members} $groups {
        set net [$block findNet $net_name]
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set values [lmap member $members { lindex $member 1 }]
        set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
        if {[dict exists $clock_port_groups $net_name]} {
            set offset [expr {$offset + $clock_port_group_lead}]
        }
        if {$offset < -$clock_group_tolerance} {
            set count [expr {min($clock_balance_max_buffers, max(1, round(-$offset / $clock_balance_step)))}]
            set loads [lmap member $members { lindex $member 0 }]
            lassign [$driver getLocation] x y
            for {set k 0} {$k < $count} {incr k} {
                set current [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
                insert_buffer -buffer_cell $clock_balance_buffer -net [get_nets [$current getName]] -load_pins $loads \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name clkbuf_balance_${title}_${index} -net_name clk_balance_${title}_${index}
                incr index
            }
            incr buffered $count
        } elseif {$offset > 2 * $clock_balance_step} {
            # a group late by two steps or more skips one stage: its driver takes the input of the buffer above it
            set input [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
            set above [net_driver $input]
            if {$above ne "" && [string match BUF* [[$above getMaster] getName]] &&
                ![string match clkbuf_branch_* [$above getName]] && ![string match clkbuf_trunk_* [$above getName]]} {
                set pin [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
                $pin disconnect
                $pin connect [[$above findITerm A] getNet]
                incr raised
            }
        } elseif {$offset > $clock_group_tolerance} {
            set position [lsearch -exact $clock_driver_steps [[$driver getMaster] getName]]
            set next [lindex $clock_driver_steps [expr {$position + 1}]]
            if {$position >= 0 && [string range $next 0 2] eq [string range [[$driver getMaster] getName] 0 2]} {
                $driver swapMaster [[ord::get_db] findMaster $next]
                incr upsized
            }
        }
    }
    puts $report "  $buffered buffers added to early groups, $raised late groups moved up one stage, $upsized drivers of late groups upsized"
    close $report
    return [expr {$buffered + $raised + $upsized}]
}

# the tap net above a register leaf net, through the tree's buffers and gates
proc clock_tap_of {net_name taps} {
    global clock_tap_cache
    set block [ord::get_db_block]
    set path {}
    set tap ""
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[info exists clock_tap_cache($net_name)]} {
            set tap $clock_tap_cache($net_name)
            break
        }
        if {$net_name in $taps} {
            set tap $net_name
            break
        }
        lappend path $net_name
        set driver [net_driver [$block findNet $net_name]]
        if {$driver eq ""} break
        set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net_name [[$input getNet] getName]
    }
    foreach name $path { set clock_tap_cache($name) $tap }
    return $tap
}

# Taps whose registers arrive early on average get buffers at their root, one after another, until they are within
# half a buffer of the tap that was latest at the start, or of the floor where that is later. Slice drivers on the
# tap net stay above the added buffers.
proc balance_clock_taps {taps parasitics file {floor 0.0} {rounds 3}} {
    global clock_root_buffer clock_tap_cache clock_tap_max_buffers
    set block [ord::get_db_block]
    set report [open $file a]
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        array unset clock_tap_cache
        lassign [clock_groups] groups mean
        set sums [dict create]
        dict for {net_name members} $groups {
            set tap [clock_tap_of $net_name $taps]
            if {$tap eq ""} continue
            foreach member $members {
                dict lappend sums $tap [lindex $member 1]
            }
        }
        set means [dict map {tap values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
        if {!$round} {
            set latest [expr {max($floor, [tcl::mathfunc::max {*}[dict values $means]])}]
        }
        puts $report [format "round %d: tap means %s ps, latest %.1f" $round \
            [join [lmap tap $taps { format %.1f [dict get $means $tap] }] ", "] $latest]
        set step [expr {$round ? $measured_step : 18.0}]
        set changed 0
        foreach tap $taps {
            set count [expr {min($clock_tap_max_buffers, round(($latest - [dict get $means $tap]) / $step))}]
            if {$count < 1} continue
            set net [$block findNet $tap]
            set driver [net_driver $net]
            set loads {}
            foreach pin [get_pins -of_objects [get_nets $tap]] {
                if {[get_property $pin direction] ne "input" || [string match clkbuf_slice_* [get_full_name $pin]]} continue
                lappend loads $pin
            }
            lassign [$driver getLocation] x y
            for {set k 0} {$k < $count} {incr k} {
                set current [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
                insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [$current getName]] -load_pins $loads \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name clkbuf_tap_pad_$added -net_name clk_tap_pad_$added
                incr added
            }
            dict set before $tap [dict get $means $tap]
            dict set inserted $tap $count
            incr changed
        }
        # a single round leaves its parasitics to the caller, as inside an incremental route
        if {!$changed || $rounds == 1} break
        estimate_parasitics $parasitics
        # the delay of one root buffer as the first round found it
        if {!$round} {
            array unset clock_tap_cache
            lassign [clock_groups] groups mean
            set steps {}
            dict for {net_name members} $groups {
                set tap [clock_tap_of $net_name $taps]
                if {$tap eq "" || ![dict exists $inserted $tap]} continue
                foreach member $members { dict lappend after $tap [lindex $member 1] }
            }
            dict for {tap values} $after {
                set moved [expr {[tcl::mathop::+ {*}$values] / [llength $values] - [dict get $before $tap]}]
                lappend steps [expr {$moved / [dict get $inserted $tap]}]
            }
            set measured_step [expr {max(5.0, [tcl::mathop::+ {*}$steps] / [llength $steps])}]
            puts $report [format "  one root buffer moves a tap by %.1f ps" $measured_step]
            unset -nocomplain before inserted after
        }
    }
    puts $report "  $added buffers added at tap roots"
    close $report
    return $added
}

# slice clock taps
# Each slice's branch buffer starts beside its column's tap. A late pin moves the branch buffer one stage up the
# H-tree, beside the buffer there, where that brings the pin nearer the mean register arrival less the slice's
# lead, and an early one gets buffers in front of its driver. All slices move in the same round, so that each
# round costs one timing update.
proc slice_pin_arrival {inst corner} {
    global slice_clock_pin
    # the path iterator reads stale arrivals after a netlist edit unless a search runs first
    sta::worst_slack_cmd max
    set pin [get_pins [$inst getName]/$slice_clock_pin]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk_core $corner]} {
        error "no clk_core arrival at [get_full_name $pin] ($times)"
    }
    return [expr {[dict get $times clk_core $corner] * 1e12}]
}

proc pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [expr {[dict get $times clk_core slow] * 1e12}]
}

proc tune_slice_clocks {slices lead parasitics file {rounds 4}} {
    global slice_pad_buffer slice_pad_step
    set block [ord::get_db_block]
    set wanted [expr {[mean_clock_arrival clk_core slow] - $lead}]
    set report [open $file a]
    puts $report [format "wanted slice pin arrival at the slow corner %.1f ps (lead %.1f ps)" $wanted $lead]
    set pads [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        # every arrival is read before any edit, since a timing query between edits finds stale parasitics
        set moves {}
        foreach inst $slices {
            set name [$inst getName]
            set input [[$block findInst clkbuf_slice_branch_$name] findITerm A]
            set error [expr {[slice_pin_arrival $inst slow] - $wanted}]
            if {$error > $slice_pad_step / 2} {
                # one stage up, where the buffer above gives back more than half its delay
                if {[dict exists $pads $name]} continue
                set above [net_driver [$input getNet]]
                if {$above eq "" || ![string match BUF* [[$above getMaster] getName]]} continue
                set gain [expr {[pin_arrival $input] - [pin_arrival [$above findITerm A]]}]
                if {abs($error - $gain) >= abs($error)} continue
                lappend moves [list $name up $above]
            } elseif {$error < -$slice_pad_step / 2} {
                lappend moves [list $name pad [expr {max(1, min(8, round(-$error / $slice_pad_step)))}]]
            }
        }
        if {![llength $moves]} break
        set last_moves $moves
        foreach move $moves {
            lassign $move name kind value
            set driver [$block findInst clkbuf_slice_$name]
            set input [$driver findITerm A]
            if {$kind eq "up"} {
                set branch [$block findInst clkbuf_slice_branch_$name]
                [$branch findITerm A] disconnect
                [$branch findITerm A] connect [[$value findITerm A] getNet]
                $branch setLocation {*}[$value getLocation]
                continue
            }
            lassign [$driver getLocation] x y
            for {set k 0} {$k < $value} {incr k} {
                dict incr pads $name
                set index [dict get $pads $name]
                insert_buffer -buffer_cell $slice_pad_buffer -net [get_nets [[$input getNet] getName]] \
                    -load_pins [get_pins [$driver getName]/A] \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name clkbuf_slice_pad_${name}_$index -net_name clk_slice_pad_${name}_$index
            }
        }
        if {$rounds == 1} {
            # no timing after the edits of a single round, whose parasitics are left to the caller
            foreach inst $slices {
                puts $report "[$inst getName]: [lsearch -inline -index 0 -all $last_moves [$inst getName]]"
            }
            close $report
            return
        }
        estimate_parasitics $parasitics
    }
    foreach inst $slices {
        set name [$inst getName]
        set error [expr {[slice_pin_arrival $inst slow] - $wanted}]
        set count [expr {[dict exists $pads $name] ? [dict get $pads $name] : 0}]
        set net [[[$block findInst clkbuf_slice_branch_$name] findITerm A] getNet]
        puts $report [format "%s driven from %s through %d buffers, %+.1f ps from the wanted arrival" \
            $name [$net getName] $count $error]
    }
    close $report
}

# clock quality: clock pin slew (worst of the corners), the spread of the registers' clock arrival, which sign-off's
# clocks check holds to 60 ps at TT and 47 ps from the mean, and each slice pin's lead on the mean
proc clock_quality_report {file} {
    global clock_period_ps slice_clock_pin slice_abstract
    set block [ord::get_db_block]
    set report [open $file w]
    set slews {}
    foreach pin [sta::all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set slew 0
        foreach edge {rise fall} { set slew [expr {max($slew, [sta::time_sta_ui [$vertex slew $edge max]])}] }
        lappend slews $slew
    }
    set slews [lsort -real $slews]
    set count [llength $slews]
    set over60 [llength [lmap slew $slews { if {$slew > 60} { set slew } else continue }]]
    set over100 [llength [lmap slew $slews { if {$slew > 100} { set slew } else continue }]]
    puts $report [format "%d clock pins, slew median %.1f, 90%% %.1f, max %.1f ps; over 60 ps %d, over 100 ps %d" \
        $count [lindex $slews [expr {$count / 2}]] [lindex $slews [expr {$count * 9 / 10}]] [lindex $slews end] $over60 $over100]
    lassign [::clock_arrival::measure clk_core] name pins means
    foreach corner {slow fast} {
        set arrivals {}
        dict for {pin corners} $pins { lappend arrivals [expr {[dict get $corners $corner] * 1e12}] }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set far [llength [lmap arrival $arrivals { if {abs($arrival - $mean) > 0.05 * $clock_period_ps} { set arrival } else continue }]]
        puts $report [format "clk_core %s: mean %.1f ps, %.1f to %.1f, %d of %d more than 5%% of the period from the mean" \
            $corner $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $far [llength $arrivals]]
        set lead [slice_clock_lead $slice_abstract/ptc_slice_$corner.lib]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            if {[catch {slice_pin_arrival $inst $corner} arrival]} {
                puts $report "  [$inst getName] clock pin: $arrival"
                continue
            }
            puts $report [format "  %s clock pin at %.1f ps, lead %.1f ps against %.1f wanted" [$inst getName] \
                $arrival [expr {$mean - $arrival}] $lead]
        }
    }
    puts $report [group_summary {*}[clock_groups]]
    close $report
}
