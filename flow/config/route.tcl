# Routing settings

set sdc_file flow/sdc/$design.sdc
set ::sdc_mode func

# Global-route capacity taken from each layer. Metal2 is kept partly open
# for pin access. West of the bank stack every vertical wire between the
# logic north and south of it shares one 580 um wide corridor, where Metal2
# at 0.65 left FastRoute detours of up to 1.1 mm (4.12 m of wire in all);
# at 0.45, with Metal4 at 0.05, the total fell to 3.93 m.
set groute_adjustments {Metal2 0.45 Metal3 0.3 Metal4 0.05 Metal5 0.1}

# FastRoute. With the pin channels and the datapath fenced at placement it
# reached zero overflow after the clock tree in under a minute, where CUGR
# left 1,922, most of it on Metal4 over the banks.
set groute_options {}

# Diode on every input port, because the top's wire to a port is not seen
# by the partition's own antenna check
set port_diode sg13g2_antennanp
set antenna_diode sg13g2_antennanp
set antenna_iterations 5

# Antennas are repaired to 10% under the kit's ratio, before and after
# detailed routing, so that no gate ends at the limit.
set antenna_ratio_margin 10

# Repair with global-route parasitics
set slew_margin 20
set cap_margin 20
set setup_margin 0.0
set repair_tns_percent 100
set hold_margin 0.05
set repair_max_utilization 80

# Detailed route, Metal1 for pin access only
set droute_bottom_layer Metal1
set droute_top_layer Metal5
# Each detailed route after a repair can leave a few new gates over the
# margin: a clean build went 16, 3 and 1 over three rounds and ended with
# 2 nets over the ratio itself.
set droute_antenna_rounds 5

# Detailed routing runs the router's own 64 passes. Cut at 12, the clean
# build of commit ae87003 stopped at 10 violations that the later guide
# and stubborn-tile passes would have taken, and its antenna reroutes then
# ended at 14.
set droute_end_iter 64

# The timing ECO's settings are in flow/config/eco.tcl.
