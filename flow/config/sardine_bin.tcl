# Top-level settings, by stage

set partition bin_partition
set partition_instances {u_part0 u_part1 u_part2 u_part3}

# Partition views
set partition_routed_stage route
# The abstract blocks Metal1 to Metal5 over the whole outline. TopMetal1
# keeps only the partition's supply pins, because the global router also
# takes TopMetal2 away over a block that is obstructed on TopMetal1, which
# left the buses no way across the partitions. The top's global route
# halves TopMetal1 over the partitions by a region adjustment instead,
# which keeps it clear of the partitions' straps at a 37.8 um pitch.
set partition_blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set partition_supply_layer TopMetal1

# Floorplan
#
# Growth from the scan netlist to the cells placed in the column: tie
# cells, port buffers and repair. The partition's 11% left the column at
# 60.1% on top-route-5, whose column held 614,566 um2 of cells for the
# netlist's 533,989 um2 (15.1%).
set repair_growth 0.15
set column_utilization 0.58
set column_min_width 250.0

# Core inset from the die, a whole number of sites and rows
set core_margin_x 10.08
set core_margin_y 11.34

# Channels and margins are at most 40 um, the column gap included.
set west_margin 39.84
set vertical_channel 39.84
set south_margin 37.80
set horizontal_channel 37.80
set north_margin 37.80
set column_gap 20.16
set partition_halo 5.04
set channel_density 20

# Monitor keep-out at the south-east corner
set keepout_size 250.0
set keepout_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1}
set keepout_pin_gap 20.0

# Pins by side; the links and the scan chains are placed by the script.
set west_middle_pins {det_clk det_rst_n}
set east_pins {mc_* frame_state*}
set north_pins {core_clk core_rst_n test_mode scan_en scan_in[8] scan_out[8]}
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal4
set pin_corner_avoidance 20.0
# A partition's link pins span about 83 um, but each link input also needs
# two or three hold delay cells, which fill about 400 um of the west
# margin. Ports at least one TopMetal2 pitch apart spread every link over
# about 440 um, so that its wires and delay cells run straight east
# instead of along the margin. Links 1 and 2 then also find a free
# TopMetal2 track each to cross a west partition.
set pin_min_distance 4.0
set link_port_span 440.0
set link_port_gap 5.0
set link_crossing_span 560.0

# Power grid
#
# TopMetal2 pairs every 151.2 um leave about 290 of the 361 tracks over a
# partition free. TopMetal1 in the column matches the partitions' pitch.
set rail_width 0.44
set die_strap_width 8.0
set die_strap_spacing 20.0
set die_strap_pitch 151.2
set die_strap_offset 30.0
set column_strap_width 2.2
set column_strap_pitch 75.6
set column_strap_offset 13.6
set channel_strap_width 2.2
set channel_strap_spacing 6.0
set channel_strap_room 40.0

# Scan: chains 0 to 7 are the partitions', 8 is the top's
set top_chain 8

# Placement and global route. The top routes up to TopMetal2, which carries
# the long buses over the partitions.
set top_signal_layers Metal2-TopMetal2
# Clocks take TopMetal2 too, which the far leaf of each pair of partitions
# needs to cross the near partition (the tree stage)
set top_clock_layers Metal2-TopMetal2
set top_place_density 0.65
set top_tie_separation 0.0

# Repair after global placement, as in the partition
set top_slew_margin 20
set top_cap_margin 20
set top_setup_margin 0.0
set top_repair_tns_percent 100
# The partitions count as macros in the utilization, which starts near 80%.
set top_repair_max_utilization 95
# Ports that get no buffer of their own: the clocks, whose ports drive the
# root of their tree
set top_port_buffer_skip {core_clk det_clk}

# Lower layers are derated as the kit's notes advise for the router's
# sake; TopMetal2 keeps its whole capacity, which the use report measures.
# Metal2 keeps a little more than the notes' 0.5, because links 1 and 2
# drop to their pins on it in the vertical channel.
set groute_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set partition_top_metal1_adjustment 0.5
set heat_bin 40.0
