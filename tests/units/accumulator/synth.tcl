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

# Map
dfflibmap -liberty $cells -dont_use sg13g2_dfrbp_2
# ABC maps for delay and then buffers and sizes against a driver and load,
# since the stand-alone timing has no repair step after synthesis.
set script [open $work/abc.script w]
puts $script "strash\n&get -n\n&st\n&dch\n&nf\n&put\nbuffer -c\ntopo\nstime -c\nupsize -c\ndnsize -c\nstime -p"
close $script
set constraints [open $work/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4\nset_load 6.0"
close $constraints
abc -liberty $cells -D 8695 -script $work/abc.script -constr $work/abc.constr \
    -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_dfrbp_2
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
setundef -zero
splitnets -ports
opt_clean -purge

# Reports
tee -o $work/cells.rpt stat -liberty $cells -liberty $macro
write_verilog -noattr $work/tile_accumulator.v
