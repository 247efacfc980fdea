# core_clk delay line of the top, set on global-route parasitics
#
# The tree stage sets the line's length on placement parasitics, which take
# every clock wire at the platform's average clock resistance (2.5 ohm/um).
# The trunk's long nets route on the upper metals, and on top-route-3's
# first global route that estimate had put the partitions' pins 0.28 ns late
# at fast and the line four buffers too long. A second global route in the
# global-route stage's own session left the parasitics inconsistent for
# its repair (EST-0104), so the line is set here, in a session of its own,
# from global routes that are then thrown away.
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
corner_rc {slow fast}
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

# Line buffers, first to last
proc delay_line {} {
    set line {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^core_clk_delay_(\d+)$} [$inst getName] -> index]} {
            lappend line [list $index $inst]
        }
    }
    if {![llength $line]} {
        error "line: no core_clk delay line"
    }
    return [lmap entry [lsort -integer -index 0 $line] {lindex $entry 1}]
}

# The line is measured on a route made for it, set, and measured again on
# a fresh route, until its length holds. The route weighs wire resistance.
# Without that, two of the four far leaves went round their partition on
# Metal2 and Metal3 through the margins instead of crossing it on
# TopMetal2, which put u_part3's core_clk pin 0.4 ns and u_part1's det_clk
# pin 1.2 ns late at fast.
set report [open $report_dir/line.txt w]
puts $report "core_clk delay line, global-route parasitics of a route made for it"
set held 0
for {set pass 1} {$pass <= $line_passes} {incr pass} {
    global_route -congestion_iterations $top_congestion_iterations -allow_congestion -resistance_aware
    estimate_parasitics -global_routing

    set line [delay_line]
    set first [lindex $line 0]
    set last [lindex $line end]
    set line_input [[$first findITerm A] getNet]
    set tree_inputs [lsearch -all -inline -not [[[$last findITerm X] getNet] getITerms] [$last findITerm X]]
    lassign [$first getLocation] line_x line_y
    set offsets [core_clk_offsets]

    # Every buffer but the last drives only the next one, and the last one
    # drives the wire down to the builder's tree, so a stage more or less
    # costs what a buffer ahead of the last one takes.
    foreach corner {slow fast} {
        lassign [dict get $offsets $corner] top target
        if {[llength $line] > 1} {
            set stage_delay($corner) [expr {([pin_latency [$last getName]/A $corner] - \
                [pin_latency [$first getName]/A $corner]) / ([llength $line] - 1)}]
        } else {
            set stage_delay($corner) [expr {[pin_latency [$last getName]/X $corner] - [pin_latency [$first getName]/A $corner]}]
        }
        set missing($corner) [expr {$target - $top}]
        puts $report [format "pass %d, %-4s with %d delay buffers: top registers %.3f ns, partitions' port registers %.3f ns, %.3f ns a stage" \
                          $pass $corner [llength $line] $top $target $stage_delay($corner)]
    }

    # For the fast corner, where the skew to the partitions costs hold repair
    # on the buses
    set stages [expr {max(1, [llength $line] + round($missing(fast) / $stage_delay(fast)))}]
    if {$stages == [llength $line]} {
        set held 1
        break
    }
    set master [[$first getMaster] getName]
    build_core_clk_delay_line $stages $line_input $tree_inputs [expr {$line_x / double($dbu)}] [expr {$line_y / double($dbu)}] $master
    detailed_placement
    global_connect
    check_placement -verbose -report_file_name $report_dir/line_check_placement.rpt
    puts $report "pass $pass: line set to $stages buffers"
}
if {!$held} {
    puts $report "line set from the last pass's figures, not measured again"
}
close $report
write_db $build_dir/6_1_line.odb
puts "line: core_clk delay line of $stages buffers"
