# mlp_unit alone at the slow corner: 5% OCV, ideal clock, no wires
set work $::env(MLP_WORK)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $work/mlp_unit.v
link_design mlp_unit

create_clock -name core_clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

set half [expr {8.695 / 2.0}]
set inputs [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_input_delay $half -clock core_clk $inputs
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_output_delay $half -clock core_clk [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 0.010 [all_outputs]

report_checks -path_delay max -from [all_registers] -to [all_registers] -fields {fanout} -digits 3
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 20 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -format end -digits 3
