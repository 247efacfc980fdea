# Global placement of the partition
source flow/config/common.tcl
source flow/config/place.tcl
source flow/scripts/timing.tcl

read_views $build_dir/4_scan.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc $sdc_file

# Tie cells. Synthesis shares one of each among all its loads, so every
# load gets its own cell here and placement puts it beside the load.
foreach tie [list $tie_high $tie_low] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation $tie_separation $library/$cell/$port
}

source flow/config/floorplan.tcl
source flow/scripts/fence.tcl

if {$timing_driven} {
    estimate_parasitics -placement
    global_placement -timing_driven -density $place_density {*}$timing_driven_options
} else {
    global_placement -density $place_density
}

# Later repair and legalization are free of the fence
foreach group $fence_groups {
    odb::dbGroup_destroy $group
}
foreach region $fence_regions {
    odb::dbRegion_destroy $region
}

source flow/scripts/scan_stitch.tcl
write_db $build_dir/5_1_global_place.odb
