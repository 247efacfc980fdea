# Synthesis settings

# ABC maps at the slow corner against the core period less its setup
# uncertainty. The platform's delay-oriented script ("area" in its own
# naming) gave faster logic on this kit than its default one.
set abc_period_ps 8435
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

# Clock gating
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_pins GATE:CLK:GCLK
set clock_gate_test_pin SCE
set clock_gate_min_flops 4

