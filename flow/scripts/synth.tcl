# Synthesis of one level, with the SRAMs and any hardened partition as black boxes
source flow/config/common.tcl
source flow/config/synth.tcl
if {[file exists flow/config/$design.tcl]} {
    source flow/config/$design.tcl
}
yosys -import

# Cells and macros as black boxes
read_liberty -lib $cell_lib(slow)
foreach lib $macro_lib(slow) {
    read_liberty -lib $lib
}

# RTL. A hardened partition is synthesized on its own, so only its ports
# are read at the level above.
set hardened {}
if {[info exists partition]} {
    set hardened $partition
}
set hardened_files {}
foreach block $hardened {
    lappend hardened_files rtl/$block.v
    read_verilog -lib -sv rtl/$block.v
}
foreach file $::env(RTL_FILES) {
    if {$file ni $hardened_files} {
        read_verilog -defer -sv $file
    }
}
hierarchy -check -top $design

# Immediate assertions in the wrappers are for the benches.
chformal -remove

# Kept registers, marked on their flops before the first opt pass
if {[info exists kept_registers($design)]} {
    yosys proc
    flatten
    foreach register $kept_registers($design) {
        select -assert-min 1 w:$register {%ci1:+[Q]} w:* %d
        setattr -set keep 1 w:$register {%ci1:+[Q]} w:* %d
    }
}

set synth_options {}
if {$design in $keep_state_encoding} {
    lappend synth_options -nofsm
}
synth -top $design -flatten {*}$synth_options
opt_clean -purge

# Clock gates. The test enable is tied low here and joined to test_mode with
# the rest of the scan logic, so this netlist stays the functional one.
# clockgate takes whole modules only, so registers kept off the gates get
# their enables as multiplexers first.
if {[info exists ungated_registers($design)]} {
    foreach register $ungated_registers($design) {
        select -assert-min 1 w:$register {%ci1:+[Q]} w:* %d
        dffunmap -ce-only w:$register {%ci1:+[Q]} w:* %d
    }
}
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

# Reports. A level's own logic is every cell but its partitions.
set left_out [list $design/t:sg13g2_buf_* $design/t:sg13g2_tie* %u]
foreach block $hardened {
    lappend left_out $design/t:$block %u
}
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat -liberty $cell_lib(slow)
foreach block $hardened {
    tee -o $report_dir/synth_stat_own.txt stat -liberty $cell_lib(slow) $design/t:$block %n
}
tee -o $report_dir/synth_stat_no_buffers.txt stat -liberty $cell_lib(slow) {*}$left_out %n

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
