# core_clk delay line of the top, set on global-route parasitics
#
# The tree stage sets the line's length on placement parasitics, which take
# every clock wire at the platform's average clock resistance (2.5 ohm/um).
# The trunk's long nets route on the upper metals, and on top-route-3's
# first global route that estimate had put the partitions' pins 0.28 ns late
# at fast and the line four buffers too long. A second global route in the
# global-route stage's own session left the parasitics inconsistent for
# its repair (EST-0104), so the line is set here, in a session of its own,
# from a global route that is then thrown away.
source flow/config/common.tcl
source flow/config/sardine_bin.tcl
source flow/config/top_route.tcl
source flow/scripts/corners.tcl
source flow/scripts/top_reports.tcl

read_corner_views $build_dir/6_cts.odb {slow fast}
foreach corner {slow fast} {
    read_liberty -corner $corner $::env(VIEWS_DIR)/${partition}_$corner.lib
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::sdc_mode flow
set ::clock_tree_built 1
read_sdc flow/sdc/$design.sdc
set_propagated_clock [all_clocks]

foreach {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach name $partition_instances {
    set box [[$block findInst $name] getBBox]
    set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {expr {$value / double($dbu)}}] -layer TopMetal1 -adjustment $partition_top_metal1_adjustment
}
global_route -congestion_iterations $top_congestion_iterations -allow_congestion
estimate_parasitics -global_routing

set line {}
foreach inst [$block getInsts] {
    if {[regexp {^core_clk_delay_(\d+)$} [$inst getName] -> index]} {
        lappend line [list $index $inst]
    }
}
set line [lmap entry [lsort -integer -index 0 $line] {lindex $entry 1}]
if {![llength $line]} {
    error "line: no core_clk delay line"
}
set first [lindex $line 0]
set last [lindex $line end]
set line_input [[$first findITerm A] getNet]
set tree_inputs [lsearch -all -inline -not [[[$last findITerm X] getNet] getITerms] [$last findITerm X]]
lassign [$first getLocation] line_x line_y
set offsets [core_clk_offsets]
set report [open $report_dir/line.txt w]
puts $report "core_clk delay line, global-route parasitics of a route made for it"
foreach corner {slow fast} {
    lassign [dict get $offsets $corner] top target
    set line_delay [expr {[pin_latency [$last getName]/X $corner] - [pin_latency [$first getName]/A $corner]}]
    set stage_delay($corner) [expr {$line_delay / [llength $line]}]
    set missing($corner) [expr {$target - $top}]
    puts $report [format "%-4s with %d delay buffers: top registers %.3f ns, partitions' port registers %.3f ns, %.3f ns a stage" \
                      $corner [llength $line] $top $target $stage_delay($corner)]
}
# For the fast corner, where the skew to the partitions costs hold repair
# on the buses
set stages [expr {max(1, [llength $line] + round($missing(fast) / $stage_delay(fast)))}]
foreach corner {slow fast} {
    lassign [dict get $offsets $corner] top target
    puts $report [format "%-4s with %d delay buffers: top registers about %.3f ns, partitions' port registers %.3f ns" \
                      $corner $stages [expr {$top + ($stages - [llength $line]) * $stage_delay($corner)}] $target]
}
close $report
if {$stages != [llength $line]} {
    set master [[$first getMaster] getName]
    build_core_clk_delay_line $stages $line_input $tree_inputs [expr {$line_x / double($dbu)}] [expr {$line_y / double($dbu)}] $master
    detailed_placement
    global_connect
    check_placement -verbose -report_file_name $report_dir/line_check_placement.rpt
}
write_db $build_dir/6_1_line.odb
puts "line: core_clk delay line of $stages buffers, [llength $line] before"
