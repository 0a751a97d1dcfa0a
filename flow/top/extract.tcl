source flow/top/settings.tcl
source flow/top/backend.tcl
set_thread_count $threads

# The routed parasitics come from a session of their own, because extract_parasitics drops the router's patches
# from the database that it reads, and the ECO writes its database back.
read_db $build_dir/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
