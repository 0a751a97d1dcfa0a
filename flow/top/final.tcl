source flow/top/settings.tcl
source flow/top/backend.tcl
source flow/common/vt_share.tcl
source flow/common/timing_report.tcl
set_thread_count $threads
file mkdir $report_dir

read_db $build_dir/5_4_eco_route.odb
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach library [corner_libs SS] { read_liberty -corner slow $library }
foreach library [corner_libs FF] { read_liberty -corner fast $library }
set block [ord::get_db_block]

# fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# parasitics
# ASAP7 has one set of extraction rules, so every corner's file holds the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typ fast} {
    write_spef $build_dir/6_final_$corner.spef
}
read_spef -corner slow $build_dir/6_final_slow.spef
read_spef -corner fast $build_dir/6_final_fast.spef

# The SDC follows the parasitics, as sign-off reads them, because the port budgets count from the register that
# is nearest the mean clock arrival when the SDC is read.
set ::clock_tree_built 1
read_sdc $core_sdc
write_sdc -no_timestamp $build_dir/6_final.sdc

timing_summary "routed, extracted" $report_dir/final_timing.txt w
set report [open $report_dir/final_timing.txt a]
puts $report "\n[utilization_summary $block]"
puts $report "\nthreshold flavours\n[vt_share $block]"
close $report
clock_latency_summary $report_dir/final_timing.txt
report_clock_skew -setup -corner slow >> $report_dir/final_timing.txt
report_clock_skew -hold -corner fast >> $report_dir/final_timing.txt
report_design_area
exec cat $report_dir/final_timing.txt >@ stdout
