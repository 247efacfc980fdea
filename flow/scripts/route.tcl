# Global route, antenna repair and detailed route of the partition
source flow/config/common.tcl
source flow/config/route.tcl
source flow/scripts/corners.tcl

read_corner_views $build_dir/7_1_groute.odb {slow fast}
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Global route of the repaired placement, in a session of its own
foreach {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route {*}$groute_options -allow_congestion -verbose

# Antennas, before detailed routing
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose -report_file_name $report_dir/route_check_placement.rpt
global_connect
write_guides $build_dir/7_route.guide
estimate_parasitics -global_routing
set report [open $report_dir/route.txt w]
puts $report "global-route parasitics, rerouted after repair, with antenna diodes"
lassign [corner_slack slow max] worst total
puts $report [format "setup at slow  WNS %8.3f ns  TNS %10.3f ns" $worst $total]
lassign [corner_slack fast min] worst total
puts $report [format "hold at fast   WNS %8.3f ns  TNS %10.3f ns" $worst $total]
close $report

# Detailed route, then antenna repair and reroute until clean. The routed
# database is kept as 7_2_droute.odb whatever the checks find.
set_routing_layers -signal $droute_bottom_layer-$droute_top_layer -clock $clock_layers
set droute_args [list -output_drc $report_dir/droute_drc.rpt -verbose 1 -droute_end_iter $droute_end_iter]
detailed_route {*}$droute_args
for {set round 0} {$round < $droute_antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -iterations 1
    detailed_route {*}$droute_args
}
set antennas [check_antennas -report_file $report_dir/droute_antennas.rpt]
write_db $build_dir/7_2_droute.odb

# Router violations
set file [open $report_dir/droute_drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
set report [open $report_dir/route.txt a]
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
