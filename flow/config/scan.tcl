# Scan settings

# One chain for each clock domain, as the ports number them
set chain_clocks {core_clk det_clk}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set test_mode_port test_mode

# Scan flops and their pins
set scan_flop_pattern sg13g2_sdf*
set scan_data_pin SCD
set scan_enable_pin SCE

# Clock gates take test_mode, so that every gated register shifts
set clock_gate_master sg13g2_slgcp_1
set clock_gate_test_pin SCE
