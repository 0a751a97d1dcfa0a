yosys -import
source flow/slice/settings.tcl
source flow/common/libraries.tcl
file mkdir $report_dir

# cell and macro views
set libraries [concat [liberty_files $synth_corner] [macro_liberty_files]]
foreach library $libraries {
    read_liberty -overwrite -setattr liberty_cell -lib $library
}
set liberty_args {}
foreach library $libraries {
    lappend liberty_args -liberty $library
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# elaboration
read_slang --keep-hierarchy --ignore-assertions --top $design {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# register arrays as flops
# The memory passes in synth merge neighbouring words and name the flops after the merged word (s2_pixel[0][32]
# holds s2_pixel[1][0]), so the final netlist's registers could not be paired with the RTL's. Mapped here, each
# word keeps its own index.
memory_collect
memory_map

# units keep their own module, so that cells are counted per unit; elaboration names a module after its
# instance (ptc_search$ptc_slice.u_search)
set unit_modules {}
foreach module [tee -q -s result.string select -list-mod *] {
    foreach unit $units {
        if {$module eq $unit || [string match "$unit\$*" $module]} {
            setattr -mod -set keep_hierarchy 1 $module
            lappend unit_modules $unit $module
        }
    }
}

# generic synthesis, adders by the kogge-stone map rather than the platform's full adders
synth -top $design -flatten -noabc -run :check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# flops named after their registers
yosys rename -wire -suffix _reg t:\$_DFF* t:\$_SDFF*

# clock gates
# A synchronous reset is folded into data and enable first, so that registers with a reset are gated too (on
# enable or reset); equal enables are then merged. The test enable is tied low here and moved to scan_en with
# the scan flops.
dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFFE_PP_ 01 -cell \$_DFF_N_ 01
opt_dff -nosdff
opt_merge
opt_clean
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
opt -purge

# flops
dfflibmap -liberty [flop_liberty_file $synth_corner] {*}$dont_use_args
opt
setundef -zero

# logic
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $build_dir/abc.constr -D $clock_period_ps
splitnets
opt_clean -purge

# cells per unit, each without its units below
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args -top $design
set source [open $report_dir/synth_stat.txt]
set text [read $source]
close $source
set table [open $report_dir/synth_units.txt w]
puts $table [format "%-14s %8s %10s" unit cells area_um2]
foreach {unit module} [concat $unit_modules [list $design $design]] {
    set start [string first "=== $module ===" $text]
    regexp -start $start {\n\s*(\d+)\s+(\S+)\s+cells\n} $text -> cells area
    puts $table [format "%-14s %8d %10.1f" $unit $cells $area]
}
close $table

# flat netlist, other cells named after their nets
autoname
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
opt_clean -purge
# insbuf adds its buffers in an order that changes from run to run, and the writer numbers unnamed cells in that
# order, which moved every later stage; named after their nets, the buffers are written the same way every run
autoname
tee -o $report_dir/synth_flat_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v
