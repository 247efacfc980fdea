# Detailed route and antenna repair of the partition
source flow/config/common.tcl
source flow/config/route.tcl
source flow/scripts/corners.tcl

read_corner_views $build_dir/7_1_groute.odb {slow fast}
source $platform_dir/setRC.tcl
corner_rc {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Detailed routing follows the global route stored with the database,
# which the stage before timed and repaired
if {![grt::have_routes]} {
    error "route: $build_dir/7_1_groute.odb has no global route"
}

# Detailed route, then antenna repair with the margin and reroute until a
# repair adds no diode. The routed database is kept as 7_2_droute.odb
# whatever the checks find.
set_routing_layers -signal $droute_bottom_layer-$droute_top_layer -clock $clock_layers
set droute_args [list -output_drc $report_dir/droute_drc.rpt -verbose 1 -droute_end_iter $droute_end_iter]
detailed_route {*}$droute_args
for {set round 0} {$round < $droute_antenna_rounds} {incr round} {
    set cells [llength [$block getInsts]]
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
    if {[llength [$block getInsts]] == $cells} {
        break
    }
    detailed_route {*}$droute_args
}
set antennas [check_antennas -report_file $report_dir/droute_antennas.rpt]
write_db $build_dir/7_2_droute.odb

# Router violations
set file [open $report_dir/droute_drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
set report [open $report_dir/route.txt w]
puts $report [format "router violations  %d" $violations]
puts $report [format "antenna nets       %d" $antennas]
close $report
report_design_area
write_db $build_dir/7_route.odb
if {$violations || $antennas} {
    puts "route: done with $violations router violations and $antennas antenna nets"
} else {
    puts "route: done, clean"
}
