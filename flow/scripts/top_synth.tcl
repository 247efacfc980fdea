# Synthesis of the top level with bin_partition as a black box
source flow/config/common.tcl
source flow/config/synth.tcl
source flow/config/sardine_bin.tcl
yosys -import

# Cells
read_liberty -lib $cell_lib(slow)

# RTL. The partition is hardened on its own, so only its ports are read here.
set partition_file rtl/$partition.v
read_verilog -lib -sv $partition_file
foreach file $::env(RTL_FILES) {
    if {$file ne $partition_file} {
        read_verilog -defer -sv $file
    }
}
hierarchy -check -top $design

chformal -remove

synth -top $design -flatten
opt_clean -purge

# Clock gates, test enable tied low as in the partition
clockgate -pos $clock_gate_cell $clock_gate_pins -tie_lo $clock_gate_test_pin -min_net_size $clock_gate_min_flops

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

# Reports. The top's own logic is every cell but the partitions.
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat -liberty $cell_lib(slow)
tee -o $report_dir/synth_stat_own.txt stat -liberty $cell_lib(slow) $design/t:$partition %n
tee -o $report_dir/synth_stat_no_buffers.txt stat -liberty $cell_lib(slow) $design/t:sg13g2_buf_* $design/t:sg13g2_tie* $design/t:$partition %u %n

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
