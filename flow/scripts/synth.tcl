# Synthesis of the partition with the SRAMs as black boxes
source flow/config/common.tcl
source flow/config/synth.tcl
yosys -import

# Cells and macros as black boxes
read_liberty -lib $cell_lib(slow)
foreach lib $macro_lib(slow) {
    read_liberty -lib $lib
}

# RTL
foreach file $::env(RTL_FILES) {
    read_verilog -defer -sv $file
}
hierarchy -check -top $design

# Immediate assertions in the wrappers are for the benches.
chformal -remove

synth -top $design -flatten
opt_clean -purge

# Clock gates. The test enable is tied low here and joined to test_mode with
# the rest of the scan logic, so this netlist stays the functional one.
clockgate -pos $clock_gate_cell $clock_gate_pins -tie_lo $clock_gate_test_pin -min_net_size $clock_gate_min_flops

# Register names follow the RTL so that equivalence can pair them
splitnets
yosys rename -wire t:*DFF*

# Flops
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt

# Logic
setundef -zero
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load_ff"
close $file
abc -script $abc_script -liberty $cell_lib(slow) {*}$dont_use_args -constr $constraints -D $abc_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Reports
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat -liberty $cell_lib(slow)
tee -o $report_dir/synth_stat_no_buffers.txt stat -liberty $cell_lib(slow) $design/t:sg13g2_buf_* $design/t:sg13g2_tie* %u %n

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
