# Stand-alone synthesis of tile_accumulator at the slow corner, SRAM macros as black boxes
yosys -import

set root [file normalize [file join [file dirname [info script]] ../../..]]
set work $root/build/units/accumulator/synth
file mkdir $work
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Read
read_liberty -lib $macro
read_verilog -sv $root/rtl/sram_1p_256x64.v $root/rtl/tile_accumulator.v
hierarchy -check -top tile_accumulator

# Assertions are for simulation only
chformal -remove

# Generic synthesis
synth -top tile_accumulator -flatten
opt_clean -purge

# Map with the partition's synthesis settings
source $root/flow/config/synth.tcl
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cells {*}$dont_use_args
opt
setundef -zero
set constraints [open $work/abc.constr w]
puts $constraints "set_driving_cell $abc_driver\nset_load $abc_load_ff"
close $constraints
abc -script $abc_script -liberty $cells {*}$dont_use_args -constr $work/abc.constr -D $abc_period_ps
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
splitnets -ports
opt_clean -purge

# Reports
tee -o $work/cells.rpt stat -liberty $cells -liberty $macro
write_verilog -noattr $work/tile_accumulator.v
