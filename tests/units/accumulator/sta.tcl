# Rough stand-alone timing of the synthesized tile_accumulator, slow corner, no wires
set root [file normalize [file join [file dirname [info script]] ../../..]]
set work $root/build/units/accumulator/synth
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $work/tile_accumulator.v
link_design tile_accumulator

# Core clock
create_clock -name core_clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Registers by the net on their Q pin
proc registers {pattern} {
    set pins [get_pins -of_objects [get_nets $pattern] -filter "direction == output"]
    return [get_cells -of_objects $pins]
}

set sum [registers {sum_value[*]}]
set pins [registers {pin_data[*]}]
set macros [get_cells -hierarchical *u_macro*]

puts "== worst path overall"
report_checks -path_delay max -format full_clock_expanded -digits 3

puts "== one-cycle loop: result register to result register"
report_checks -path_delay max -from $sum -to $sum -fields {net fanout} -digits 3

puts "== pin registers to result register"
report_checks -path_delay max -from $pins -to $sum -digits 3

puts "== macro read data to pin registers"
report_checks -path_delay max -from $macros -to $pins -digits 3

puts "== lookup and address to macro pins"
report_checks -path_delay max -to $macros -digits 3

puts "== worst hold"
report_checks -path_delay min -fields {net} -digits 3

report_wns
report_tns
