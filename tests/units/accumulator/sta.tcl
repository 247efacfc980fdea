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

# Ports at half a period, driven and loaded as in the partition
set half [expr {8.695 / 2.0}]
set inputs [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_input_delay $half -clock core_clk $inputs
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_output_delay $half -clock core_clk [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 0.010 [all_outputs]

# Registers by the net on their Q pin
proc registers {pattern} {
    set pins [get_pins -of_objects [get_nets $pattern] -filter "direction == output"]
    return [get_cells -of_objects $pins]
}

# The result register also drives the macro data pins, whose net name is kept
set sum [registers {*u_sram.wdata[*]}]
set pins [registers {pin_data[*]}]
set macros [get_cells -hierarchical *u_macro*]
set live [registers {live[*]}]

puts "== worst path overall"
report_checks -path_delay max -format full_clock_expanded -digits 3

# Internal paths need this much slack here, because placement adds wire
set internal_margin 1.5
set internal [lindex [find_timing_paths -path_delay max -from [all_registers] -to [all_registers]] 0]
set internal_slack [get_property $internal slack]

puts "== worst internal path"
report_checks -path_delay max -from [all_registers] -to [all_registers] -fields {fanout} -digits 3

# Port-to-port paths (swap_start to swap_busy) are budgeted in the partition
puts "== worst input and output paths"
report_checks -path_delay max -from $inputs -to [all_registers] -digits 3
report_checks -path_delay max -from [all_registers] -to [all_outputs] -digits 3

puts "== largest fanout"
set loads {}
foreach net [get_nets *] {
    lappend loads [list [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] [get_full_name $net]]
}
foreach entry [lrange [lsort -integer -decreasing -index 0 $loads] 0 7] {
    puts [format "%6d  %s" {*}$entry]
}

puts "== one-cycle loop: result register to result register"
report_checks -path_delay max -from $sum -to $sum -fields {net fanout} -digits 3

puts "== pin registers to result register"
report_checks -path_delay max -from $pins -to $sum -digits 3

puts "== macro read data to pin registers"
report_checks -path_delay max -from $macros -to $pins -digits 3

puts "== lookup and address to macro pins"
report_checks -path_delay max -to $macros -digits 3

puts "== into the live table"
report_checks -path_delay max -to $live -fields {fanout} -digits 3

puts "== worst hold"
report_checks -path_delay min -fields {net} -digits 3

report_wns
report_tns

puts "== internal margin"
if {$internal_slack < $internal_margin} {
    puts [format "FAIL worst internal slack %.3f ns, below %.1f ns" $internal_slack $internal_margin]
    exit 1
}
puts [format "PASS worst internal slack %.3f ns, at least %.1f ns" $internal_slack $internal_margin]
