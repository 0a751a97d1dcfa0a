source flow/top/settings.tcl
source flow/top/backend.tcl
# threads and the last pass come from the stage settings, which enter the stage's stamp
set_thread_count $drt_threads
file mkdir $report_dir

read_db $build_dir/5_1_grt.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# a marker report after every pass, for the map of where the markers stay
# the router ends after pass drt_end_iteration with whatever markers are left
detailed_route -output_drc $report_dir/detail_route_drc.rpt -drc_report_iter_step 1 -verbose 1 \
    -droute_end_iter $drt_end_iteration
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
