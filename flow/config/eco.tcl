# Timing ECO settings

# Rounds of repair on the routed database, with extracted parasitics. One
# round a session; a further round starts from the last one's database
# (ECO_INPUT). A round reroutes only the nets it touches (route-4: 56
# minutes on 8 threads, 0 violations; route-3's full reroute took two
# hours and left 221).
set eco_rounds 1

# Port registers more than eco_skew_target ns before their clock's mean
# arrival at slow get up to eco_skew_max_buffers buffers ahead of their
# clock pin in each round. The clock and reset ports are left out: the
# reset synchronizers' stages stand apart from the tree's mean by design,
# and sign-off's clocks check leaves them out too (route-14: 455 core_clk
# and 778 det_clk port registers there, the same here without them). The
# static and test ports count: until route-14 part_id, test_mode and
# scan_en were left out too, and useful skew delayed 24 registers behind
# part_id up to 1.1 ns past the mean.
set eco_skew_target 0.35
set eco_skew_buffer sg13g2_buf_2

# Delay of each buffer in a chain ahead of one clock pin, at slow. Five
# moved u_link_fifo.u_core_alive_sync.q[0] by 0.466 ns on route-2.
set eco_skew_buffer_delay 0.09
set eco_skew_max_buffers 8
set eco_skew_skip_ports {core_clk det_clk core_rst_n det_rst_n}

# Setup margin of the ECO's repair, for the wires that the rerouted nets
# gain over their estimate
set eco_setup_margin 0.15

# Useful skew: a register that misses setup at slow and has outgoing slack
# to give gets up to eco_useful_skew_max_cells cells ahead of its clock
# pin, for its miss plus eco_useful_skew_margin. Cells with their delay at
# slow for a single register load, longest first; each is taken while at
# least three quarters of its delay is still wanted.
set eco_useful_skew 1
set eco_useful_skew_margin 0.15
set eco_useful_skew_cells {sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_2 0.10}
set eco_useful_skew_max_cells 6

# Ports that need no buffer of their own: the clocks, whose ports drive the
# root of their tree. Any other port that meets logic unbuffered stops the
# round, since placement buffers every port.
set eco_port_buffer_skip {core_clk det_clk}

# Cells that the round's repair may not use. A new net has no parasitics
# until it is routed, and repair sized its buffers for none: in route-6 and
# route-7 the worst path ran through a sg13g2_buf_1 that the round's
# electrical repair had added, which drove 246 and 286 fF once routed
# (1.0 and 1.4 ns).
set eco_dont_use {sg13g2_buf_1}

# Buffer for a driver over the slew or capacitance limit that has no larger
# size (upsize_electrical_drivers)
set eco_electrical_buffer sg13g2_buf_4

# Setup repair in the round resizes and swaps pins, and adds no buffer and
# clones no gate: in route-10 and route-11 the buffers that setup repair
# inserted on the u_mlp carry path came out of routing with up to 74 fF and
# 0.45 ns each, and route-11 ended 0.55 ns worse than it started. Useful
# skew and sizing remain.
set eco_setup_repair_options {-skip_buffering -skip_gate_cloning}

# Clock pins over this slew at slow get a buffer of their own near them
# (split_long_clock_leaves). 0.175 ns at slow stands for about 135 ps at
# typical, under sign-off's 150 ps there: top-route-6's two pins over it
# read 0.210 ns at slow and 171 ps at typical, route-14's worst 0.168 ns.
set eco_clock_leaf_slew 0.175
set eco_clock_leaf_buffer sg13g2_buf_8
# Slow pins of one net are buffered in groups of neighbours this many um
# across, each group with a buffer at its centre
set eco_clock_leaf_group_diameter 60

# Pins within this share of their slew or capacitance limit count as over
# it, and their drivers are sized up: sign-off read route-13's
# u_accumulator.pin_data[233] at 300.7 fF and route-14's pin_data[180] at
# 300.0 fF against 300, where the round's own timer had each just under.
# The timer's eco_electrical_pins worst pins of each kind are read.
set eco_electrical_margin 0.03
set eco_electrical_pins 1000

# Cell outputs slower than this at slow, on a path that misses setup, get
# their driver sized up or buffered (slow_path_drivers): route-15's worst
# paths ran through outputs at 1.19 and 1.61 ns
set eco_path_slew 0.8

# Drivers sized up in a round whatever their pins read (instance names)
set eco_upsize_instances {}
