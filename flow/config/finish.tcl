# Finishing settings

set sdc_file flow/sdc/$design.sdc

# Plain fill cells only. The kit's decap cells break M1.b next to some
# cells once the wiring is in.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# The platform's extraction rules, one set for both corners
set rcx_rules $platform_dir/rcx_patterns.rules
