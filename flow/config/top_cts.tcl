# Top clock tree and repair after it

# det_clk by hand: the buffer, its distance west of each partition pin, and
# the height of a pair's buffer over the leaf buffer beside it
set det_clk_buffer sg13g2_buf_16
set det_clk_pin_offset 12.0
set det_clk_pair_rise 7.56

# Liberty's fanout limit of 8 binds clock nets too, so leaf clusters hold
# at most 8 sinks. The trunks cross up to 3 mm of die and are buffered
# every 100 um.
set top_cluster_size 8
set top_cluster_diameter 60
set top_buffer_distance 100

# core_clk trunk to the partitions' pins and the delay line ahead of the
# top's own tree. Each buffer of the trunk costs about 0.2 ns at slow, so
# the trunk has as few as the wire allows, 600 to 900 um apart. A branch
# has its buffers along the gap, the last one its pair's buffer, and then
# a leaf buffer at each pin.
set core_clk_pin_offset 8.0
set core_clk_trunk_stages 2
set core_clk_branch_stages 2
set core_clk_trial_stages 8

# The line stands at the port, so its last buffer drives about 1.4 mm of
# wire down to the builder's tree. A sg13g2_buf_4 there took 0.3 ns at fast
# with a 0.16 ns slew, which cost the tree's first buffers as much again.
set core_clk_delay_buffer sg13g2_buf_16

# The clock gates count as macro sinks beside the partitions' clock pins.
# Left to itself the builder clusters them across the whole die (2.8 mm),
# which put clock gates in the column on one branch with a west partition.
# Macro clusters are held to the leaf clusters' size and diameter.
set top_macro_cluster_size 8
set top_macro_cluster_diameter 60

# Repair after the tree
set top_cts_slew_margin 20
set top_cts_cap_margin 20
set top_cts_setup_margin 0.0
set top_cts_hold_margin 0.05
set hold_cell_reach 200.0
