# the same cell one drive strength up in its own flavour, or empty when there is none
proc eco_larger_master {master dont_use} {
    if {![regexp {^(.*)x([0-9]+)(f?)_ASAP7_75t_(L|R)$} $master match base drive suffix flavour]} {
        return ""
    }
    for {set size [expr {$drive + 1}]} {$size <= 16} {incr size} {
        set name ${base}x${size}${suffix}_ASAP7_75t_$flavour
        set banned 0
        foreach pattern $dont_use {
            if {[string match $pattern $name]} {
                set banned 1
            }
        }
        if {!$banned && [get_lib_cells -quiet */$name] ne "" && [[ord::get_db] findMaster $name] ne "NULL"} {
            return $name
        }
    }
    return ""
}

# Driver stages of the failing setup paths at the slow corner, read from the timer's own path report: a list of
# instance name, output slew and stage delay (ps) for each cell output on a path with negative slack.
proc eco_slow_stages {report_file paths} {
    report_checks -path_delay max -corner slow -group_path_count $paths -endpoint_path_count 1 -slack_max 0 \
        -fields {slew cap} -format full -no_line_splits > $report_file
    set stream [open $report_file]
    set lines [split [read $stream] "\n"]
    close $stream
    set stages {}
    foreach line $lines {
        # cap, slew, delay, time, edge, pin, cell
        if {[regexp {^\s+([0-9.]+)\s+([0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)\s*$} $line \
                match cap slew delay time inst pin cell]} {
            lappend stages [list $inst $slew $delay]
        }
    }
    return $stages
}

# Cells on failing setup paths whose output slew or stage delay shows a drive too weak for its wire go one drive
# strength up, in rounds. Flops, clock gates, the clock tree and cells whose output has little hold slack stay.
# The new footprints must be legalized and their nets rerouted. Returns the sized cells.
proc eco_size_setup {report_file rounds paths slew_trigger delay_trigger dont_use} {
    global eco_hold_guarded
    set block [ord::get_db_block]
    set sized [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        set count 0
        foreach stage [eco_slow_stages [file rootname $report_file]_$round.txt $paths] {
            lassign $stage name slew delay
            if {$slew < $slew_trigger && $delay < $delay_trigger} continue
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
            if {[string match clkbuf* $name] || [string match delaybuf* $name]} continue
            if {[info exists eco_hold_guarded] && [dict exists $eco_hold_guarded $name]} continue
            set master [[$inst getMaster] getName]
            if {[string match DFF* $master] || [string match SDF* $master] || [string match ICG* $master]} continue
            set larger [eco_larger_master $master $dont_use]
            if {$larger eq ""} continue
            replace_cell [get_cells $name] [lindex [get_lib_cells */$larger] 0]
            dict set sized $name $larger
            incr count
        }
        puts "setup sizing round $round: $count cells one drive up"
        if {$count == 0} break
    }
    return [dict keys $sized]
}

# Legalize only the cells in NAMES: every other placed cell is locked around detailed_placement and gets its
# status back after it. Returns the signal nets of the named cells, whose wiring no longer fits.
proc eco_legalize {names max_displacement} {
    set block [ord::get_db_block]
    set moving [dict create]
    foreach name $names {
        dict set moving $name 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $moving [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $max_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set nets [dict create]
    foreach name $names {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

# Detailed route of the unrouted nets. The router can stop on a pin without access point (DRT-1231) on nets
# that the ECO did not touch: those nets lose their wiring too and the route runs again. Returns the number of
# markers left.
proc eco_detail_route {drc_report attempts} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
        file delete $drc_report
        set route [list detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1]
        # threads and last pass as in the detailed route stage
        lappend route -droute_end_iter $::drt_end_iteration
        set_thread_count $::drt_threads
        set failed [catch {tee -variable route_log $route} message]
        if {!$failed} break
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
        if {[llength $pins] == 0 || $attempt == $attempts} {
            error "eco: detailed route failed on attempt $attempt: $message"
        }
        foreach {match pin} $pins {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: router pin $pin not found"
            }
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "ECO route attempt $attempt: [expr {[llength $pins] / 2}] pins without access, their nets unrouted"
    }
    set markers 0
    if {[file exists $drc_report]} {
        set drc [open $drc_report]
        set markers [llength [lsearch -all [split [read $drc] "\n"] "violation type:*"]]
        close $drc
    }
    if {![design_is_routed]} {
        error "eco: unrouted nets left"
    }
    return $markers
}

# Drivers of pins still over their slew limit, read from the checker's own report, go one drive up. Returns the
# sized cells.
proc eco_size_slew {report_file rounds dont_use} {
    set block [ord::get_db_block]
    set sized [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        set file [file rootname $report_file]_$round.txt
        report_check_types -max_slew -violators -no_line_splits > $file
        set stream [open $file]
        set lines [split [read $stream] "\n"]
        close $stream
        set count 0
        foreach line $lines {
            if {![string match "*(VIOLATED)*" $line]} continue
            if {![regexp {^\s*(\S+)\s} $line match name]} {
                error "eco: unparsed slew report line: $line"
            }
            set pin [get_pins -quiet [string map [list \[ {\[} \] {\]}] $name]]
            if {$pin eq ""} continue
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                set inst [sta::sta_to_db_inst [$driver instance]]
                if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
                set master [[$inst getMaster] getName]
                if {[string match DFF* $master] || [string match SDF* $master] || [string match ICG* $master]} continue
                set larger [eco_larger_master $master $dont_use]
                if {$larger eq ""} continue
                replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$larger] 0]
                dict set sized [$inst getName] $larger
                incr count
            }
        }
        puts "slew sizing round $round: $count drivers one drive up"
        if {$count == 0} break
    }
    return [dict keys $sized]
}

# Hold buffers by rule: each endpoint under TARGET ps of hold slack at the fast corner gets a delay cell in front of
# its pin, the smallest of CELLS (listed small to large, with their delay at the fast corner in ps) that covers the
# shortfall, in rounds. An endpoint whose setup slack at the slow corner is under GUARD times that delay is left and
# listed. Each round reads every endpoint's slacks before it inserts anything, since an edit frees the timer's
# path ends. The resizer's own hold repair stopped with EST-0104 on top-exp-26's database. Returns the added cells.
# A buffer in front of one load pin by database edits: the load moves to a new net that the buffer drives, at
# (x, y) in database units. Supply pins are left to global_connect.
proc eco_db_buffer {iterm master_name name net_name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set net [$iterm getNet]
    set inst [odb::dbInst_create $block $master $name]
    set load_net [odb::dbNet_create $block $net_name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $load_net
    foreach pin [$inst getITerms] {
        set mterm [$pin getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            $pin connect $net
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            $pin connect $load_net
        }
    }
    return $inst
}

# Endpoints whose hold path starts at an input port named by port_pattern are held to the target plus port_extra.
# A cell that the setup guard refuses gives way to the largest smaller one that it allows.
proc eco_hold_buffers {report_file target cells guard rounds {port_pattern ""} {port_extra 0.0} {prefix eco_hold}} {
    set added {}
    set report [open $report_file w]
    set index 0
    for {set round 0} {$round < $rounds} {incr round} {
        set ends {}
        foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 5000 -endpoint_path_count 1 \
                -slack_max [expr {$target + $port_extra}]] {
            set from_port [string match $port_pattern [get_full_name [get_property $end startpoint]]]
            lappend ends [list [$end pin] [get_property $end slack] $from_port]
        }
        set chosen {}
        foreach end $ends {
            lassign $end pin hold_slack from_port
            set goal [expr {$from_port ? $target + $port_extra : $target}]
            if {$hold_slack >= $goal} continue
            set name [get_full_name $pin]
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} {
                puts $report "round $round: $name is a port, left"
                continue
            }
            set need [expr {$goal - $hold_slack}]
            set setup [lindex [find_timing_paths -path_delay max -corner slow -to $pin -group_path_count 1] 0]
            set setup_slack [expr {$setup eq "" ? 1e9 : [get_property $setup slack]}]
            set choice ""
            foreach {cell delay} $cells {
                if {$setup_slack < $guard * $delay} break
                set choice $cell
                if {$delay >= $need} break
            }
            if {$choice eq ""} {
                puts $report [format "round %d: %s hold %.1f ps, setup %.1f ps, left" $round $name $hold_slack \
                    $setup_slack]
                continue
            }
            puts $report [format "round %d: %s hold %.1f ps, setup %.1f ps, %s" $round $name $hold_slack \
                $setup_slack $choice]
            lappend chosen [list $pin $iterm $choice]
        }
        foreach item $chosen {
            lassign $item pin iterm choice
            lassign [$iterm getAvgXY] found x y
            # The resizer's command stopped with EST-0104 after the threshold swaps in the dry run; where it
            # fails, the cell goes in by database edits, which the timer follows.
            if {[catch {insert_buffer -buffer_cell [lindex [get_lib_cells */$choice] 0] -load_pins $pin \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index} message]} {
                puts $report "insert_buffer failed ($message), cell added by database edits"
                eco_db_buffer $iterm $choice ${prefix}_$index ${prefix}_net_$index $x $y
            }
            lappend added ${prefix}_$index
            incr index
        }
        puts "hold buffer round $round: [llength $ends] endpoints under $target ps, [llength $chosen] buffers"
        if {[llength $chosen] == 0} break
    }
    close $report
    return $added
}
