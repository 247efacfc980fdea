# Detailed route of the top and antenna repair
source flow/config/common.tcl
source flow/config/sardine_bin.tcl
source flow/config/top_route.tcl

read_db $build_dir/7_1_groute.odb
read_guides $build_dir/7_1_groute.guide
set block [ord::get_db_block]

# Detailed route up to TopMetal2, then antenna repair with the margin and
# reroute until a repair adds no cell. The routed database goes on whatever
# the checks find, and sign-off judges it.
set_routing_layers -signal $top_droute_bottom_layer-$top_droute_top_layer -clock $top_clock_layers
set droute_args [list -output_drc $report_dir/droute_drc.rpt -verbose 1]
detailed_route {*}$droute_args
for {set round 0} {$round < $top_droute_antenna_rounds} {incr round} {
    set cells [llength [$block getInsts]]
    repair_antennas $top_antenna_cell -iterations 1 -ratio_margin $top_antenna_ratio_margin
    if {[llength [$block getInsts]] == $cells} {
        break
    }
    detailed_route {*}$droute_args
}
set antennas [check_antennas -report_file $report_dir/droute_antennas.rpt]
global_connect
write_db $build_dir/7_2_droute.odb

# Router violations
set file [open $report_dir/droute_drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
set report [open $report_dir/route.txt w]
puts $report [format "router violations  %d" $violations]
puts $report [format "antenna nets       %d" $antennas]
puts $report [format "antenna rounds     %d" $round]
close $report
report_design_area
write_db $build_dir/7_route.odb
if {$violations || $antennas} {
    puts "route: done with $violations router violations and $antennas antenna nets"
} else {
    puts "route: done, clean"
}
