# Power grid of the partition
source flow/config/common.tcl
source flow/config/pdn.tcl

read_views $build_dir/2_floorplan.odb

# Supply connections. The SRAMs' array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The rails join TopMetal1 through via stacks. Metal5 straps here
# would block those stacks, so Metal5 carries supply only over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 across the macros' Metal4 supply columns
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Every supply net must reach its pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
