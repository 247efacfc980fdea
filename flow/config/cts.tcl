# Clock tree settings

set sdc_file flow/sdc/$design.sdc
# The tree is built under the flow's mode, then each sign-off mode is
# repaired in turn.
set ::sdc_mode flow

# Liberty's fanout limit of 8 binds clock nets too, so leaf clusters hold
# at most 8 sinks and the root is buffered every 100 um.
set cluster_size 8
set cluster_diameter 60
set buffer_distance 100
set max_clock_fanout 8
set clock_split_buffer sg13g2_buf_16

# The banks' clock pins are balanced with the registers, without the
# macros' insertion delay. With it, the tree put ten delay buffers ahead of
# each bank (A_CLK 2.3 ns after the first registers), which made every bank
# input a hold path that took about 600 delay cells in the pin channels.
set cts_macro_options {-no_insertion_delay}

# Port registers more than skew_target ns ahead of their clock's mean
# arrival at slow get a buffer ahead of them, round by round. Scan, test,
# reset and static ports are left out, and so are scan and reset pins.
set skew_target 0.30
set skew_rounds 6
set skew_buffer sg13g2_buf_2
set skew_skip_ports {core_clk det_clk test_mode scan_en scan_in* scan_out* core_rst_n det_rst_n part_id*}
set skew_skip_pins {SCE SCD RESET_B}

# Repair after the tree
set slew_margin 20
set cap_margin 20
set setup_margin 0.0
set repair_tns_percent 100
set repair_max_utilization 80

# Hold is repaired at every loaded corner, with this margin in ns
set hold_margin 0.05
