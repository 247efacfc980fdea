# bin_partition constraints, one file for every mode
#
# The mode is ::sdc_mode when the flow sets it, else $SIGNOFF_MODE:
#   func   functional, test_mode and scan_en held low
#   shift  scan shift at 25 MHz on both clock ports, test_mode and scan_en high
#   flow   functional clocks with test_mode and scan_en left free, so that
#          implementation also repairs the shift paths
if {[info exists ::sdc_mode]} {
    set mode $::sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift flow}} {
    error "bin_partition.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
    set core_period 40.0
    set det_period 40.0
    set core_setup_uncertainty 0.30
    set det_setup_uncertainty 0.30
} else {
    set core_period 8.695
    set det_period 10.0
    set core_setup_uncertainty 0.26
    set det_setup_uncertainty 0.30
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name det_clk -period $det_period [get_ports det_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup $det_setup_uncertainty [get_clocks det_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk det_clk}]

# Test controls
# test_mode bypasses the reset synchronizers and opens every clock gate,
# scan_en selects the scan data of every flop. Each mode holds them at its
# own values, and the flow leaves them free.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# Derates, 5% on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads, in the library's pF
# Every port is driven and loaded by the top's repeaters.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# Port budgets, from the top's
#
# Event links. The top gives 4.5 ns outside its west edge. Links 1 and 2
# then cross a west partition and the vertical channel on TopMetal2 to
# reach their partition, about 1.4 mm with three repeaters and the top's port
# buffer, which we allow 1.2 ns at the slow corner. The partition keeps
# 10 - 0.30 - 5.7 = 4.0 ns between its pins and the link FIFO.
#
# Crossbar, memory, configuration and status buses. Both ends are registers,
# in the partition and in the top's column, so a path holds a clock-to-output
# (about 0.5 ns), the partition's pin wiring, at most 1.4 mm of the top's
# TopMetal2 (1.2 ns with repeaters) and the column's setup. Of the 8.435 ns
# after uncertainty, each side needs under 2 ns, and we give each half the
# period, 4.35 ns.
#
# In shift every port has a quarter of the 40 ns period, as at the top.
if {$mode eq "shift"} {
    set link_budget 10.0
    set bus_budget 10.0
} else {
    set link_budget 5.7
    set bus_budget 4.35
}

set link_inputs [get_ports {ev_valid ev_data[*]}]
set link_outputs [get_ports ev_ready]
set bus_inputs [get_ports {xo_ready xi_valid xi_data[*] mo_ready mi_valid mi_data[*] cfg_req_ready cfg_wr_valid cfg_wr_data[*]}]
set bus_outputs [get_ports {xo_valid xo_data[*] xo_dest[*] xi_ready mo_valid mo_data[*] mo_header mi_ready cfg_req_valid cfg_req_data[*] st_idle st_done acc_commit}]

set det_edge [at_mean_arrival det_clk]
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$det_edge -max $link_budget $link_inputs
set_input_delay {*}$det_edge -min 0.0 $link_inputs
set_output_delay {*}$det_edge -max $link_budget $link_outputs
set_output_delay {*}$det_edge -min 0.0 $link_outputs
set_input_delay {*}$core_edge -max $bus_budget $bus_inputs
set_input_delay {*}$core_edge -min 0.0 $bus_inputs
set_output_delay {*}$core_edge -max $bus_budget $bus_outputs
set_output_delay {*}$core_edge -min 0.0 $bus_outputs

# Scan ports, chain 0 on core_clk and chain 1 on det_clk
set_input_delay {*}$core_edge -max $bus_budget [get_ports {scan_in[0]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[0]}]
set_input_delay {*}$det_edge -max $link_budget [get_ports {scan_in[1]}]
set_input_delay {*}$det_edge -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$core_edge -max $bus_budget [get_ports {scan_out[0]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[0]}]
set_output_delay {*}$det_edge -max $link_budget [get_ports {scan_out[1]}]
set_output_delay {*}$det_edge -min 0.0 [get_ports {scan_out[1]}]

# scan_en is a timed input only in the flow's mode, where it must settle
# within half a period at every scan flop of both domains.
if {$mode eq "flow"} {
    set_input_delay {*}$core_edge -max $bus_budget [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]
    set_input_delay {*}$det_edge -max $link_budget -add_delay [get_ports scan_en]
    set_input_delay {*}$det_edge -min 0.0 -add_delay [get_ports scan_en]
}

# Asynchronous and static inputs
#
# Each reset is asserted asynchronously and released through a two-stage
# synchronizer. Its paths are bounded to one period of its own clock,
# without clock latency, and have no hold check, because the release is
# resampled by the synchronizer and never changes near a capture edge.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $det_period -ignore_clock_latency -from [get_ports det_rst_n]
set_false_path -hold -from [get_ports det_rst_n]

# part_id is tied at the top for each instance and never changes, so it is
# given only 1 ns of the top's tie wiring. Its record bits reach xo_data
# without a register, and the 1 ns leaves that path more than 3 ns.
set_input_delay {*}$core_edge -max 1.0 [get_ports {part_id[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {part_id[*]}]

# test_mode is static during a test. In the flow's mode it is timed the same
# way into both domains, which covers the clock gates' test enables.
if {$mode eq "flow"} {
    set_input_delay -clock core_clk 0.0 [get_ports test_mode]
    set_input_delay -clock det_clk 0.0 -add_delay [get_ports test_mode]
    set_false_path -hold -from [get_ports test_mode]
}

# Clock domain crossings
#
# core_clk and det_clk are asynchronous. Every crossing enters a sync_bits
# chain (Gray pointers, FIFO clear, closed and enable levels) or is a FIFO
# word read only behind the synchronized write pointer. Each direction is
# bounded to the shorter period without clock latency, so that the bits of a
# Gray pointer arrive within one source cycle of each other, and has no hold
# check, because the receiving clock has no phase relation to the sender.
set crossing_bound [expr {min($core_period, $det_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks det_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks det_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks det_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks det_clk]
