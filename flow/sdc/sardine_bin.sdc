# sardine_bin constraints, one file for every mode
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
    error "sardine_bin.sdc: unknown mode $mode"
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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {ev*_ready}]

source /opt/signoff/sdc.tcl

# Port budgets
#
# The event links' coincidence processors sit across the die and take
# 4.5 ns, the adjacent memory controller 3.5 ns. Other ports get half the
# period, and in shift every port gets a quarter of the 40 ns period.
if {$mode eq "shift"} {
    set link_budget 10.0
    set memory_budget 10.0
    set core_budget 10.0
    set det_budget 10.0
} else {
    set link_budget 4.5
    set memory_budget 3.5
    set core_budget [expr {$core_period / 2}]
    set det_budget [expr {$det_period / 2}]
}

set link_inputs [get_ports {ev*_valid ev*_data[*]}]
set link_outputs [get_ports {ev*_ready}]
set memory_inputs [get_ports {mc_cmd_ready mc_rdata_valid mc_rdata[*]}]
set memory_outputs [get_ports {mc_cmd_valid mc_cmd_write mc_cmd_addr[*] mc_wdata[*]}]
set status_outputs [get_ports {frame_state[*]}]

set det_edge [at_mean_arrival det_clk]
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$det_edge -max $link_budget $link_inputs
set_input_delay {*}$det_edge -min 0.0 $link_inputs
set_output_delay {*}$det_edge -max $link_budget $link_outputs
set_output_delay {*}$det_edge -min 0.0 $link_outputs
set_input_delay {*}$core_edge -max $memory_budget $memory_inputs
set_input_delay {*}$core_edge -min 0.0 $memory_inputs
set_output_delay {*}$core_edge -max $memory_budget $memory_outputs
set_output_delay {*}$core_edge -min 0.0 $memory_outputs
set_output_delay {*}$core_edge -max $core_budget $status_outputs
set_output_delay {*}$core_edge -min 0.0 $status_outputs

# Scan ports: chains 2k and 2k+1 are partition k's core_clk and det_clk
# chains, chain 8 holds the top's own registers
set core_scan_in [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
set det_scan_in [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}]
set det_scan_out [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7]}]
set_input_delay {*}$core_edge -max $core_budget $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_input_delay {*}$det_edge -max $det_budget $det_scan_in
set_input_delay {*}$det_edge -min 0.0 $det_scan_in
set_output_delay {*}$core_edge -max $core_budget $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_output_delay {*}$det_edge -max $det_budget $det_scan_out
set_output_delay {*}$det_edge -min 0.0 $det_scan_out

# scan_en is a timed input only in the flow's mode, where it must settle
# within half a period at every scan flop. The top's own flops are all on
# core_clk, and each partition times its det_clk flops itself, so a det_clk
# delay here would only pair det_clk launches with core_clk captures.
if {$mode eq "flow"} {
    set_input_delay {*}$core_edge -max $core_budget [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]
}

# Asynchronous and static inputs
#
# Each reset is asserted asynchronously and released through a two-stage
# synchronizer in every partition and in the top. Its paths are bounded to
# one period of its own clock, without clock latency, and have no hold check,
# because the release is resampled by the synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $det_period -ignore_clock_latency -from [get_ports det_rst_n]
set_false_path -hold -from [get_ports det_rst_n]

# test_mode is static during a test, and func and shift hold it by case
# analysis. In the flow's mode it is timed on core_clk alone, which covers
# the clock gates' test enables and the reset bypasses of the top's own
# logic. A delay on det_clk as well would pair det_clk launches with
# core_clk captures 20 ps apart.
if {$mode eq "flow"} {
    set_input_delay -clock core_clk 0.0 [get_ports test_mode]
    set_false_path -hold -from [get_ports test_mode]
}

# The partitions synchronize both resets from their own pins, so each wire
# from the top's reset ports to a partition is bounded like the ports.
set_max_delay $core_period -ignore_clock_latency -to [get_pins {u_part*/core_rst_n}]
set_false_path -hold -to [get_pins {u_part*/core_rst_n}]
set_max_delay $det_period -ignore_clock_latency -to [get_pins {u_part*/det_rst_n}]
set_false_path -hold -to [get_pins {u_part*/det_rst_n}]

# Every crossing between core_clk and det_clk lies inside a partition and is
# bounded by the partition's own constraints.
