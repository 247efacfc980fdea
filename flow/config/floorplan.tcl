# Floorplan settings

# Standard-cell area after placement over the core less the macros
set utilization 0.53
set aspect_ratio 1.0

# Core width and height in um, fixed at RTL freeze from the frozen
# netlist's area and the utilization target. The second freeze added two
# rows, since the MLP's split stage and the trailer's copy register placed
# at 54.0% in the old outline (die 1375.20 x 1387.26 um, 1.908 mm2).
set core_size {1355.04 1364.58}

# Growth from the scan netlist to the placed cells: tie cells, repair
# buffers and upsizing (11% on the 128-bucket netlist)
set repair_growth 0.11

# Space between core and die for pin access, as the partition has no ring
set core_margin 10.08

# Macro stack along the east edge, from the south: the 2P line store (MX,
# pins up), its pin channel, then two facing pairs of 256x64 banks. The
# lower bank of a pair is mirrored (MX) so that both pin rows face the
# shared channel. The pairs meet back to back with a gap that holds no rows.
set line_store_master RM_IHPSG13_2P_512x32_c2_bm_bist
set bank_master RM_IHPSG13_1P_256x64_c2_bm_bist
set pin_channel 120.96
set back_gap 11.34
set macro_halo 7.56

# Global-route cell (15 Metal2 pitches) and how far a macro's pin edge may
# reach into the cell it shares with the channel
set gcell_size 7.2
set pin_edge_offset 1.0
# Rows kept along each macro pin edge, halo included (two rows are in the
# halo): room for 64 read registers, about 200 tie cells and the hold and
# drive buffers of each bank's inputs
set channel_cell_rows 10

# Pins by side. East pins stay above the macro stack, where the logic is.
set west_pins {ev_* det_clk det_rst_n}
set east_pins {xo_* xi_* mo_* mi_* cfg_* st_* acc_commit core_clk core_rst_n}
set north_pins {scan_* test_mode part_id*}
set east_pin_clearance 40.0
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal4
