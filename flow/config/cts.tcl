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

# Tree buffers. Left to choose, the tree builder took sg13g2_buf_16 for all
# of its 2,083 buffers (94,485 um2, 7.1 points of utilization), although
# most of them drive 4 to 6 flops within 60 um. Branches and leaves now get
# sg13g2_buf_8 and only the top of the tree keeps sg13g2_buf_16.
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set root_buffer sg13g2_buf_16
set branch_buffer sg13g2_buf_8
set leaf_buffer sg13g2_buf_8
set clock_split_buffer sg13g2_buf_8

# Registers more than leaf_reach um (Manhattan) from the cell that drives
# their clock get a leaf buffer of their own for each group of neighbours
# leaf_group_diameter um across. On route-17's tree 21 clock nets had 39
# such registers at 300 um, 10 nets and 20 registers at 400 um; the two
# nets of the cfg_req registers reached 759 and 1,048 um.
set leaf_reach 300
set leaf_group_diameter 60

# The banks' clock pins are balanced with the registers, without the
# macros' insertion delay. With it, the tree put ten delay buffers ahead of
# each bank (A_CLK 2.3 ns after the first registers), which made every bank
# input a hold path that took about 600 delay cells in the pin channels.
# Counted, the delay of the clock gates also brings the gated registers
# level with the free ones, but on this floorplan it again put six to ten
# delay buffers ahead of each bank and raised core_clk's mean latency at
# slow from 2.24 to 2.81 ns, for 606 hold cells against 363.
set tree_options {-no_insertion_delay}

# Port registers more than skew_target ns ahead of their clock's mean
# arrival at slow get a buffer ahead of them, round by round. Clock, test
# and reset ports are left out, and so are scan enable and reset pins. Scan
# data pins are followed only from scan_in. part_id never changes, but
# sign-off counts the 54 registers behind it among the 455 core_clk port
# registers, so it stays in the search.
set skew_target 0.30
set skew_rounds 6
set skew_buffer sg13g2_buf_2
set skew_skip_ports {core_clk det_clk test_mode scan_en core_rst_n det_rst_n}
set skew_skip_pins {SCE SCD RESET_B}
set skew_scan_in_ports {scan_in*}
set skew_scan_skip_pins {SCE RESET_B}

# Repair after the tree
set slew_margin 20
set cap_margin 20
set setup_margin 0.0
set repair_tns_percent 100
set repair_max_utilization 80

# Hold is repaired at every loaded corner to zero slack against the SDC's
# own 0.05 ns of hold uncertainty, which is what sign-off checks. With a
# margin of 0.05 ns on top, 142 of the 348 hold cells served endpoints that
# met hold at both corners. The global-route stage repairs hold again with
# its margin on global-route parasitics.
set hold_margin 0.0

# Stage report: endpoints up to this hold slack are listed, sign-off's
# window for port registers with macros and the chains' ports (the clock
# gates that split the tree into gated and free branches are in common.tcl)
set hold_report_slack 0.05
set port_skew_limit 0.5
set scan_ports {scan_in* scan_out*}
