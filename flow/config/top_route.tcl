# Top routing, by stage

# core_clk delay line: passes of measuring it on a fresh global route and
# setting its length, until the length holds
set line_passes 3

# Antenna cells. The partition's abstract carries no antenna figures, so
# each partition input and each gate that a partition drives gets a cell
# beside it before global routing.
set top_antenna_cell sg13g2_antennanp
set top_antenna_iterations 5
set top_antenna_ratio_margin 10

# Global routing stops the stage when more gcells than this overflow. Each
# round of rip-up is long at this size, so the router gets fewer rounds
# than its default of 50 and leaves the rest to the congestion report. A
# gcell or two one track over in the horizontal channel is left to the
# detailed router, whose result sign-off checks. Against the route-2
# partition the route after repair left 20 gcells over, all in the vertical
# channel at the east partitions' link pins (u_part1 near y = 2150 um,
# u_part2 near y = 730 um), where the links' hold cells and the antenna
# cells of those pins meet the link wires coming down from TopMetal2.
set top_max_overflow 24
set top_congestion_iterations 30
# The route after repair starts from scratch, and 30 rounds left two cells
# in the horizontal channel one track over, so it gets the default 50.
set top_repair_congestion_iterations 50

# Repair with global-route parasitics. On top-route-4 the routed crossbar
# nets to the partitions came out up to half as long again as their global
# route, and 13 of their drivers (u_crossbar.dst_data, 718 fF against 600)
# and 7 antenna cells at partition pins broke the limits at sign-off with
# margins of 20%.
set top_groute_slew_margin 40
set top_groute_cap_margin 40
set top_groute_hold_margin 0.03

# Setup repair at global route, with a margin for what the detailed route
# adds: top-route-3 had none and went from -0.499 ns at global route to
# -1.085 ns extracted, on weak gates driving long wires
set top_groute_setup_margin 0.3

# Detailed route, Metal1 for pin access only, TopMetal2 for the buses over
# the partitions
set top_droute_bottom_layer Metal1
set top_droute_top_layer TopMetal2
set top_droute_antenna_rounds 5

# Fill, no decap cells
set top_fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# TopMetal2 wide-line spacing (the deck's TM2.bR): lines wider than
# top_tm2_wide_width um over a run of more than top_tm2_wide_run um keep
# others 5 um away, and the router, which keeps the LEF's 2 um, is held off
# by an obstruction of top_tm2_wide_clearance um along each long edge
set top_tm2_wide_width 2.5
set top_tm2_wide_run 50.0
set top_tm2_wide_clearance 3.0

# Detailed-route iterations of the top's ECO round (the router's default)
set top_eco_droute_end_iter 64
