# Global placement of the top's own cells
source flow/config/common.tcl
source flow/config/sardine_bin.tcl

read_db $build_dir/4_scan.odb
read_liberty $cell_lib(slow)
read_liberty $::env(VIEWS_DIR)/${partition}_slow.lib
source $platform_dir/setRC.tcl
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
set ::sdc_mode flow
read_sdc flow/sdc/$design.sdc
set block [ord::get_db_block]

# Tie cells, one for each load
foreach tie [list $tie_high $tie_low] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation $top_tie_separation $library/$cell/$port
}

# The channels are closed to global placement, which keeps the logic in the
# column, and taken away afterwards for the repeaters of repair_design. The
# floorplan marks them by their partial density.
set channels {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == $channel_density} {
        $blockage setMaxDensity 0
        lappend channels $blockage
    }
}
if {![llength $channels]} {
    error "global_place: no channel blockages in the floorplan"
}
global_placement -density $top_place_density
foreach blockage $channels {
    odb::dbBlockage_destroy $blockage
}

source flow/scripts/scan_stitch.tcl
write_db $build_dir/5_1_global_place.odb
