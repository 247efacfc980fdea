# Global route of the partition and repair with its parasitics
source flow/config/common.tcl
source flow/config/route.tcl
source flow/scripts/corners.tcl

read_corner_views $build_dir/6_cts.odb {slow fast}
source $platform_dir/setRC.tcl
corner_rc {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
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
puts "groute: $port_diodes port diodes"

# Global route
foreach {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route {*}$groute_options -allow_congestion -verbose
estimate_parasitics -global_routing
set report [open $report_dir/groute.txt w]
puts $report "global-route parasitics, before repair"
lassign [corner_slack slow max] worst total
puts $report [format "setup at slow  WNS %8.3f ns  TNS %10.3f ns" $worst $total]
lassign [corner_slack fast min] worst total
puts $report [format "hold at fast   WNS %8.3f ns  TNS %10.3f ns" $worst $total]
close $report

# Repair with global-route parasitics, in each sign-off mode as after the
# tree. The nets that a repair changes are routed again incrementally, so
# the guides that detailed routing follows are the ones timed here. A
# second full global route, as this stage once ran in the route stage, read
# the clean build of commit ae87003 0.7 ns worse than the repair had left.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
set ::sdc_mode shift
read_sdc $sdc_file
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
set ::sdc_mode func
read_sdc $sdc_file
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Antennas on the global route, with the margin. The repair routes the nets
# that its diodes and jumpers touch again, and without -allow_congestion it
# stops the stage (GRT-0232) wherever the route it starts from has overflow
# left, which every route of this stage allows: a trial synthesis whose
# core_clk port registers were all ungated stopped so after 144 diodes.
# Detailed routing takes the guides with their overflow, as it does those
# of the repair's own incremental routes above.
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin -allow_congestion
global_connect
check_placement -verbose -report_file_name $report_dir/groute_check_placement.rpt
estimate_parasitics -global_routing
write_guides $build_dir/7_1_groute.guide
write_db $build_dir/7_1_groute.odb

set report [open $report_dir/groute.txt a]
lassign [cell_area] area utilization
puts $report [format "after repair, cell area %.0f um2, utilization %.1f %%" $area $utilization]
close $report
report_mode_timing $report_dir/groute.txt $sdc_file shift "global-route parasitics, after repair and antennas"
report_mode_timing $report_dir/groute.txt $sdc_file func "global-route parasitics, after repair and antennas"
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 > $report_dir/groute_worst_setup.txt
