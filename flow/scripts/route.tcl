# Global route, antenna repair and detailed route of the partition
source flow/config/common.tcl
source flow/config/route.tcl
source flow/scripts/corners.tcl

read_corner_views $build_dir/6_cts.odb {slow fast}
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Port diodes, placed at the pin and legalized
set diode_master [[ord::get_db] findMaster $port_diode]
set core [$block getCoreArea]
set port_diodes 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} {
        continue
    }
    set box [$port getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
    set diode [odb::dbInst_create $block $diode_master port_diode_[incr port_diodes]]
    [$diode findITerm A] connect [$port getNet]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}
detailed_placement
global_connect
puts "route: $port_diodes port diodes"

# Global route
foreach {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# CUGR writes no congestion report and does not stop on overflow, so its
# "Total wire overflow" line is taken from this stage's log by make.
global_route {*}$groute_options -congestion_report_file $report_dir/groute_congestion.rpt -allow_congestion -verbose
write_guides $build_dir/7_route.guide
estimate_parasitics -global_routing
set report [open $report_dir/groute.txt w]
puts $report "global-route parasitics, before repair"
lassign [corner_slack slow max] worst total
puts $report [format "setup at slow  WNS %8.3f ns  TNS %10.3f ns" $worst $total]
lassign [corner_slack fast min] worst total
puts $report [format "hold at fast   WNS %8.3f ns  TNS %10.3f ns" $worst $total]
close $report

# Electrical and hold repair with global-route parasitics, in each sign-off
# mode as after the tree. A second global route in the same session counted
# the first one's wires again (17,861 overflow against 1,931) and found no
# guides for the new buffers (GRT-0076), so this repair is off until it runs
# in a stage of its own.
if {$repair_after_groute} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization
    estimate_parasitics -global_routing
    repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
    set ::sdc_mode shift
    read_sdc $sdc_file
    repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
    set ::sdc_mode func
    read_sdc $sdc_file
    detailed_placement
    global_route {*}$groute_options -allow_congestion
}

# Antennas, before detailed routing
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose -report_file_name $report_dir/route_check_placement.rpt
global_connect
estimate_parasitics -global_routing
set report [open $report_dir/groute.txt a]
puts $report "global-route parasitics, after repair and antenna diodes"
lassign [corner_slack slow max] worst total
puts $report [format "setup at slow  WNS %8.3f ns  TNS %10.3f ns" $worst $total]
lassign [corner_slack fast min] worst total
puts $report [format "hold at fast   WNS %8.3f ns  TNS %10.3f ns" $worst $total]
close $report
write_db $build_dir/7_1_groute.odb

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
set report [open $report_dir/route.txt w]
puts $report [format "router violations  %d" $violations]
puts $report [format "antenna nets       %d" $antennas]
puts $report [format "port diodes        %d" $port_diodes]
close $report
report_design_area
write_db $build_dir/7_route.odb
if {$violations || $antennas} {
    puts "route: done with $violations router violations and $antennas antenna nets"
} else {
    puts "route: done, clean"
}
