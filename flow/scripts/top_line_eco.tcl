# core_clk delay line of the top, measured again on the routed database
#
# The line stage sets the line's length on global-route parasitics, so that
# the top's registers meet the partitions' port registers at fast. Routed
# and extracted, the top's tree has read later than that estimate: by about
# 0.1 ns in top-route-12, and in top-route-14 by about 0.2 ns, which put
# the top's registers at 1.736 to 1.929 ns at fast against the partitions'
# port registers at 1.60 to 1.63 ns, over both bounds of make
# check-top-clock (insertion delay 1.80 ns, skew to the bus registers
# 0.30 ns). This stage extracts the ECO stage's database, measures the line
# as the line stage does, and takes out the stages that it finds too many,
# ahead of the last one, which drives the wire down to the tree. The nets
# of the removed buffers are routed again; hold and the rest are repaired by
# ECO rounds that follow in the same make rule. The line is never made
# longer here.
source flow/config/common.tcl
source flow/config/route.tcl
source flow/config/sardine_bin.tcl
source flow/config/top_route.tcl
source flow/scripts/corners.tcl
source flow/scripts/parasitics.tcl
source flow/scripts/top_reports.tcl

set input $build_dir/7_3_eco.odb
set output $build_dir/7_4_line_cut.odb
set spef_file $build_dir/7_4_line.spef
set report_file $report_dir/line_eco.txt

# Extraction in a session of its own, as in the ECO stage
set ::env(EXTRACT_DB) $input
set ::env(EXTRACT_SPEF) $spef_file
exec openroad -no_init -no_splash -exit -threads $threads \
    -log $build_dir/logs/7_4_line_extract.log flow/scripts/extract.tcl > /dev/null 2>@ stderr

read_corner_views $input {slow fast}
foreach corner {slow fast} {
    read_liberty -corner $corner $::env(VIEWS_DIR)/${partition}_$corner.lib
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
set block [ord::get_db_block]
set ::sdc_mode func
set ::clock_tree_built 1
read_sdc flow/sdc/$design.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_corner_spef $spef_file {slow fast}

# Line buffers, first to last
set line {}
foreach inst [$block getInsts] {
    if {[regexp {^core_clk_delay_(\d+)$} [$inst getName] -> index]} {
        lappend line [list $index $inst]
    }
}
if {[llength $line] < 2} {
    error "line_eco: [llength $line] core_clk delay buffers, fewer than two"
}
set line [lmap entry [lsort -integer -index 0 $line] {lindex $entry 1}]
set first [lindex $line 0]
set last [lindex $line end]

# The fast corner sets the length, as in the line stage
set report [open $report_file w]
puts $report "core_clk delay line, extracted parasitics of the ECO stage's database"
set offsets [core_clk_offsets]
foreach corner {slow fast} {
    lassign [dict get $offsets $corner] top target
    set stage_delay($corner) [expr {([pin_latency [$last getName]/A $corner] - \
        [pin_latency [$first getName]/A $corner]) / ([llength $line] - 1)}]
    set missing($corner) [expr {$target - $top}]
    puts $report [format "%-4s with %d delay buffers: top registers %.3f ns, partitions' port registers %.3f ns, %.3f ns a stage" \
                      $corner [llength $line] $top $target $stage_delay($corner)]
}
if {$stage_delay(fast) <= 0} {
    error "line_eco: a stage of the line reads $stage_delay(fast) ns at fast"
}
set surplus [expr {min([llength $line] - 1, max(0, -round($missing(fast) / $stage_delay(fast))))}]
puts $report "stages to remove: $surplus"

if {$surplus > 0} {
    # The buffers just ahead of the last, nearest it first
    set removed [lrange $line end-$surplus end-1]
    foreach inst $removed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    # The resizer bypasses each buffer and keeps the parasitics consistent,
    # as the ECO stage removes its delay cells; each removal is counted,
    # since with no match remove_buffers would take every buffer
    foreach inst $removed {
        set name [$inst getName]
        set count [llength [$block getInsts]]
        remove_buffers $name
        if {[llength [$block getInsts]] != $count - 1} {
            error "line_eco: removing $name changed [expr {$count - [llength [$block getInsts]]}] cells"
        }
        puts $report "removed $name"
    }
    # The merged nets have no wire; every other wire is kept
    global_route -start_incremental
    global_route -end_incremental
    set_routing_layers -signal $top_droute_bottom_layer-$top_droute_top_layer -clock $top_clock_layers
    set drc_report $report_dir/line_eco_drc.rpt
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $top_eco_droute_end_iter
    # The router reworks the neighbourhood of the nets it routes, and on
    # top-route-14 it left 4 other nets over the antenna ratio, which the
    # ECO rounds that follow do not look at when timing is met: the ECO
    # stage's own antenna rounds run here
    for {set round 0} {$round < $top_droute_antenna_rounds && [check_antennas]} {incr round} {
        repair_antennas $top_antenna_cell -iterations 1
        detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $top_eco_droute_end_iter
    }
    set antennas [check_antennas -report_file $report_dir/line_eco_antennas.rpt]
    puts $report "antenna nets after $round antenna rounds: $antennas"
    set file [open $drc_report]
    set violations [regexp -all {violation type} [read $file]]
    close $file
    puts $report "router violations after the line's nets were routed again: $violations"
}
close $report
write_db $output
file delete $spef_file
puts "line_eco: $surplus delay buffers removed, [file tail $report_file] written"
