# Detailed route and antenna repair of the functional ECO

# The router reads the clock tree's spacing rules back as violations at the
# clock pins, so nets outside keep route without their rule and get it back
# afterwards (as in eco.tcl). Antenna repair then takes the route stage's
# margin on the ratio, with a route after each repair that adds a diode.
# Returns the router's violations and the nets that check_antennas reports.
proc eco_route {report name keep first_route} {
    global droute_bottom_layer droute_top_layer clock_layers signal_layers droute_end_iter report_dir
    global droute_antenna_rounds antenna_diode antenna_ratio_margin
    set block [ord::get_db_block]
    set held_rules {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && ![dict exists $keep [$net getName]]} {
            lappend held_rules $net $rule
            $net setNonDefaultRule NULL
        }
    }
    set_routing_layers -signal $droute_bottom_layer-$droute_top_layer -clock $clock_layers
    set drc_report $report_dir/${name}_drc.rpt
    close [open $drc_report w]
    set droute_args [list -output_drc $drc_report -verbose 1 -droute_end_iter $droute_end_iter]
    if {$first_route} {
        detailed_route {*}$droute_args
    }

    for {set round 0} {$round < $droute_antenna_rounds} {incr round} {
        set cells [llength [$block getInsts]]
        repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
        set diodes [expr {[llength [$block getInsts]] - $cells}]
        puts $report "antenna round [expr {$round + 1}]: $diodes diodes with a margin of $antenna_ratio_margin%"
        if {!$diodes} {
            break
        }
        detailed_route {*}$droute_args
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {net rule} $held_rules {
        $net setNonDefaultRule $rule
    }

    set antennas [check_antennas -report_file $report_dir/${name}_antennas.rpt]
    set file [open $drc_report]
    set violations [regexp -all {violation type} [read $file]]
    close $file
    puts $report [format "router violations         %d" $violations]
    puts $report [format "antenna nets              %d" $antennas]
    return [list $violations $antennas]
}
