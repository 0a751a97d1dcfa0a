source flow/top/settings.tcl
source flow/top/backend.tcl
# detailed routing on fourteen threads unless DRT_THREADS says otherwise; a run repeats exactly only at the same
# count, so each run record names it
set_thread_count [expr {[info exists ::env(DRT_THREADS)] ? $::env(DRT_THREADS) : 14}]
file mkdir $report_dir

read_db $build_dir/5_1_grt.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# a marker report after every pass, for the map of where the markers stay
# DRT_END_ITER, where set, ends the router after that many passes with whatever markers are left: for a run
# that must give a routed database by a fixed time; the stage's default runs the router to its end.
set end_iteration {}
if {[info exists ::env(DRT_END_ITER)]} { set end_iteration [list -droute_end_iter $::env(DRT_END_ITER)] }
detailed_route -output_drc $report_dir/detail_route_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$end_iteration
set antenna_violations [check_antennas -report_file $report_dir/detail_route_antennas.txt]

# markers left after the last pass, counted for the ECO stage and sign-off
set markers 0
if {[file exists $report_dir/detail_route_drc.rpt]} {
    set drc [open $report_dir/detail_route_drc.rpt]
    set markers [llength [lsearch -all [split [read $drc] "\n"] "violation type:*"]]
    close $drc
}
set report [open $report_dir/detail_route.txt w]
puts $report "drc markers $markers\nantenna violations $antenna_violations"
close $report
if {![design_is_routed]} {
    error "unrouted nets left"
}

write_db $build_dir/5_2_route.odb
