# Timing ECO on the routed partition, timed with extracted parasitics
source flow/config/common.tcl
source flow/config/route.tcl
source flow/config/finish.tcl
source flow/scripts/corners.tcl

read_corner_views $build_dir/7_route.odb {slow fast}
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
define_process_corner -ext_model_index 0 X
set spef_file $build_dir/7_3_eco.spef
set report_file $report_dir/eco.txt
close [open $report_file w]
set drc_report $report_dir/droute_drc.rpt

proc extracted_timing {title} {
    global rcx_rules spef_file report_file sdc_file
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef_file
    foreach corner {slow fast} {
        read_spef -corner $corner $spef_file
    }
    report_mode_timing $report_file $sdc_file shift $title
    report_mode_timing $report_file $sdc_file func $title
    set hold_ok 1
    foreach mode {shift func} {
        set ::sdc_mode $mode
        read_sdc $sdc_file
        foreach corner {slow fast} {
            if {[lindex [corner_slack $corner min] 0] < 0} {
                set hold_ok 0
            }
        }
    }
    return [list [lindex [corner_slack slow max] 0] $hold_ok]
}

# Each round repairs setup and hold on extracted parasitics, legalizes the
# new and resized cells alone, and routes the block again. Rerouting only
# the nets of changed cells stopped the router on non-orthogonal wires left
# at moved pins (DRT-1010). Extraction drops the router's patches, so the
# database is written before it, and with no round the routed one goes on.
set rounds_run 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    lassign [extracted_timing "extracted parasitics, before ECO round $round"] setup_worst hold_ok
    if {$setup_worst >= 0 && $hold_ok} {
        break
    }

    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        if {![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus LOCKED
        }
    }
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization
    repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_utilization $repair_max_utilization
    repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
    set ::sdc_mode shift
    read_sdc $sdc_file
    repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
    set ::sdc_mode func
    read_sdc $sdc_file
    detailed_placement

    set changed 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            incr changed
        }
    }
    global_connect
    puts "eco: round $round, $changed new or changed cells"
    set report [open $report_file a]
    puts $report "ECO round $round: $changed new or changed cells"
    close $report

    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route {*}$groute_options -allow_congestion -verbose
    set_routing_layers -signal $droute_bottom_layer-$droute_top_layer -clock $clock_layers
    set drc_report $report_dir/eco_drc.rpt
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $droute_end_iter
    if {[check_antennas]} {
        repair_antennas $antenna_diode -iterations 1
        detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $droute_end_iter
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    incr rounds_run
    write_db $build_dir/7_3_eco.odb
}
if {$rounds_run == 0} {
    file copy -force $build_dir/7_route.odb $build_dir/7_3_eco.odb
}
if {$round > $eco_rounds} {
    extracted_timing [expr {$eco_rounds ? "extracted parasitics, after ECO round $eco_rounds" : "extracted parasitics, no ECO round"}]
}
file delete $spef_file

set file [open $drc_report]
set violations [regexp -all {violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
set report [open $report_file a]
puts $report [format "router violations  %d" $violations]
puts $report [format "antenna nets       %d" $antennas]
close $report
