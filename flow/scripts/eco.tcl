# Timing ECO on the routed partition, timed with extracted parasitics
source flow/config/common.tcl
source flow/config/route.tcl
source flow/config/finish.tcl
source flow/config/eco.tcl
source flow/scripts/corners.tcl
source flow/scripts/parasitics.tcl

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
    read_corner_spef $spef_file {slow fast}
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

# Port registers on extracted parasitics
#
# Sign-off holds every register on a port path within 0.5 ns of its clock's
# mean arrival, scan ports included. The tree stage reaches the registers
# behind data ports only, so the first register of a chain, behind scan_in,
# can stay early (route-2: u_link_fifo.u_core_alive_sync.q[0], det_clk,
# 0.94 ns). Registers behind every port but the clocks, resets and static
# test and identity inputs are measured here, by the timer's own fan-in and
# fan-out, and each early one gets buffers ahead of its clock pin until it
# is within eco_skew_target of the mean.
proc port_skew_buffers {round} {
    global eco_skew_skip_ports eco_skew_target eco_skew_buffer eco_skew_buffer_delay eco_skew_max_buffers report_file
    set inputs {}
    set outputs {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set skipped 0
        foreach pattern $eco_skew_skip_ports {
            if {[string match $pattern $name]} {
                set skipped 1
            }
        }
        if {$skipped} {
            continue
        }
        # The supply ports stop the timer's fan-in search (signal 11)
        switch [get_property $port direction] {
            input {lappend inputs $port}
            output {lappend outputs $port}
        }
    }
    set block [ord::get_db_block]
    set registers {}
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                      [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
        dict set registers [get_full_name $cell] 1
    }
    set added 0
    set report [open $report_file a]
    foreach clock {core_clk det_clk} {
        lassign [::clock_arrival::measure $clock] name latencies means
        set mean [dict get $means slow]
        dict for {pin corners} $latencies {
            set inst_name [get_full_name [$pin instance]]
            if {![dict exists $registers $inst_name] || ![dict exists $corners slow]} {
                continue
            }
            set early [expr {($mean - [dict get $corners slow]) * 1e9}]
            if {$early <= $eco_skew_target} {
                continue
            }
            set count [expr {min($eco_skew_max_buffers, int(ceil(($early - $eco_skew_target) / $eco_skew_buffer_delay)))}]
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
            if {$inst eq "NULL"} {
                error "eco: no instance $inst_name in the database"
            }
            lassign [$inst getLocation] x y
            set dbu [$block getDbUnitsPerMicron]
            set pin_name [get_full_name $pin]
            for {set index 1} {$index <= $count} {incr index} {
                insert_buffer -buffer_cell $eco_skew_buffer -load_pins [get_pins $pin_name] \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name eco_skew_${round}_${added} -net_name eco_skew_net_${round}_${added}
                incr added
            }
            puts $report [format "ECO round %d: %s %.3f ns before the %s mean at slow, %d buffers" \
                              $round $inst_name $early $clock $count]
        }
    }
    close $report
    puts "eco: $added port-skew buffers"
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
    port_skew_buffers $round
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization
    repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_utilization $repair_max_utilization
    repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
    set ::sdc_mode shift
    read_sdc $sdc_file
    repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
    set ::sdc_mode func
    read_sdc $sdc_file

    # Resized cells stay locked with the rest, and detailed placement then
    # left 244 of them overlapping their neighbours on route-3
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $name] &&
            [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
        }
    }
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
