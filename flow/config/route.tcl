# Routing settings

set sdc_file flow/sdc/$design.sdc
set ::sdc_mode func

# Global-route capacity taken from each layer. Metal2 is kept open for pin
# access, which speeds up detailed routing. Metal3 carries the pin channels'
# wires west to the logic, so it keeps more of its tracks than Metal2.
set groute_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.1 Metal5 0.1}

# CUGR routed the partition globally in seconds with a third of FastRoute's
# overflow, where FastRoute's rip-up rounds ran for over 30 minutes
set groute_options {-use_cugr}

# Diode on every input port, because the top's wire to a port is not seen
# by the partition's own antenna check
set port_diode sg13g2_antennanp
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 10

# Repair with global-route parasitics (off, see route.tcl)
set repair_after_groute 0
set slew_margin 20
set cap_margin 20
set hold_margin 0.03
set repair_max_utilization 80

# Detailed route, Metal1 for pin access only
set droute_bottom_layer Metal1
set droute_top_layer Metal5
set droute_antenna_rounds 0

# Detailed routing stops after this many passes. With the global route's
# overflow of about 1,900 it fell from 23,688 violations to about 1,900 in
# six passes and then by about 1% a pass (3.5 minutes each on 12 threads),
# so the first full pass takes the routed database at that point, and
# antenna repair after it (a reroute of the same length) is left out.
set droute_end_iter 6
