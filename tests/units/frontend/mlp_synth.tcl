# mlp_unit alone, synthesized as the partition is
yosys -import

set rtl $::env(MLP_RTL)
set work $::env(MLP_WORK)
file mkdir $work
set root [pwd]
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

read_liberty -lib $cells
read_verilog -sv $rtl
hierarchy -check -top mlp_unit
synth -top mlp_unit -flatten
opt_clean -purge

source $root/flow/config/synth.tcl
clockgate -pos $clock_gate_cell $clock_gate_pins -tie_lo $clock_gate_test_pin -min_net_size $clock_gate_min_flops
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cells {*}$dont_use_args
opt
setundef -zero
set constraints [open $work/abc.constr w]
puts $constraints "set_driving_cell $abc_driver\nset_load $abc_load_ff"
close $constraints
abc -script $abc_script -liberty $cells {*}$dont_use_args -constr $work/abc.constr -D $abc_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

tee -o $work/cells.rpt stat -liberty $cells
write_verilog -noattr -noexpr -nohex -nodec $work/mlp_unit.v
