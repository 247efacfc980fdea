# Power grid settings

# Standard-cell rails and the core grid. TopMetal1 carries the supply pins
# that the top joins from TopMetal2.
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6

# SRAM straps. VDD! covers the lower 39 um of a bank's supply columns and
# VDDARRAY! the upper 73 um, so a 20 um pitch puts each supply net of the
# macro under at least one Metal5 strap in either orientation.
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 4.0
set macro_halo 2.0
