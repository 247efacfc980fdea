# Placement settings

set place_density 0.60
set sdc_file flow/sdc/$design.sdc

# The flow reads the SDC in its own mode: functional clocks with test_mode
# and scan_en free, so that shift paths are timed as well.
set ::sdc_mode flow

# Global placement, timing-driven. Its first timing pass stopped with
# RSZ-2008 ("wire step options empty") until the wire RC was set and
# parasitics estimated ahead of it.
set timing_driven 1
set timing_driven_options {-keep_resize_below_overflow 0}
set tie_separation 0.0

# Accumulator datapath fence, west of the bank stack between the two
# channels' mouths, held during global placement only
set fence_width 60.0
set fence_reach 40.0
set fence_register_pattern {u_accumulator.*}

# Repair after global placement. Slew and capacitance are held below the
# Liberty limits by these margins in percent, and its default fanout of 8
# binds every net.
set slew_margin 20
set cap_margin 20
set setup_margin 0.0
set repair_tns_percent 100
set repair_max_utilization 80
set remove_rebuffer_chains 1

# Accumulator loop of one cycle: read data registered at the bank pins,
# then select, forwarding, lane select and add into the result register.
# Synthesis may name the result register after the bank input it drives.
set loop_from {u_accumulator.pin_data*}
set loop_to {u_accumulator.sum_value* u_accumulator.bank*.u_sram.wdata*}

# Ports that placement does not buffer: the clocks, whose ports drive the
# root of their tree
set port_buffer_skip {core_clk det_clk}
