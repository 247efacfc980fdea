# Placement settings

set place_density 0.60
# Timing-driven placement stops in its first timing pass with RSZ-2008
# ("wire step options empty") on this design, also with
# -keep_resize_below_overflow 0, so placement is wirelength-driven and
# repair_design follows it.
set timing_driven 0
set timing_driven_options {-keep_resize_below_overflow 0}
set sdc_file flow/sdc/$design.sdc

# The flow reads the SDC in its own mode: functional clocks with test_mode
# and scan_en free, so that shift paths are timed as well.
set ::sdc_mode flow
