source flow/top/settings.tcl
source flow/top/backend.tcl
set_thread_count $drt_threads

read_db $build_dir/5_4_eco_unrouted.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $report_dir/eco_route_drc.rpt -drc_report_iter_step 1 -verbose 1 \
    -droute_end_iter $drt_end_iteration
write_db $build_dir/5_4_eco_route.odb
if {![design_is_routed -verbose]} {
    file rename -force $build_dir/5_4_eco_route.odb $build_dir/5_4_eco_route_open.odb
    error "unrouted nets left"
}
