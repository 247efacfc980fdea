# One session of the functional ECO's route (eco_route.tcl, eco_route_passes)
#
# ECO_ROUTE_MODE route: a detailed route of the nets listed in
# ECO_ROUTE_NETS, ECO_ROUTE_ITER iterations, with every other routed net
# held. ECO_ROUTE_MODE antenna: antenna repair with the route stage's
# margin, and a held route of the listed nets and those that get a diode
# after each repair that adds one. From ECO_ROUTE_IN to ECO_ROUTE_OUT; the
# router's report is reports/ECO_ROUTE_NAME_drc.rpt.
source flow/config/common.tcl
source flow/config/route.tcl
source flow/scripts/eco_route.tcl

read_db $::env(ECO_ROUTE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set name $::env(ECO_ROUTE_NAME)
set route_nets {}
set file [open $::env(ECO_ROUTE_NETS)]
foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} {
        dict set route_nets [string trim $line] 1
    }
}
close $file

switch $::env(ECO_ROUTE_MODE) {
    route {
        set held_rules [eco_hold_rules $route_nets]
        set_routing_layers -signal $droute_bottom_layer-$droute_top_layer -clock $clock_layers
        set drc_report $report_dir/${name}_drc.rpt
        close [open $drc_report w]
        eco_held_route $route_nets [list -output_drc $drc_report -verbose 1 -droute_end_iter $::env(ECO_ROUTE_ITER)]
        set_routing_layers -signal $signal_layers -clock $clock_layers
        eco_restore_rules $held_rules
        puts "eco_route_pass: [dict size $route_nets] nets, [eco_violations $drc_report] violations"
    }
    antenna {
        # Antenna repair reads the global route
        global_route -start_incremental
        global_route -end_incremental
        set report [open $report_dir/${name}_antenna.txt w]
        lassign [eco_route $report $name $route_nets 0 1] violations antennas
        close $report
        puts "eco_route_pass: antennas, $violations router violations, $antennas antenna nets"
    }
    default {
        error "eco_route_pass: ECO_ROUTE_MODE is route or antenna, not $::env(ECO_ROUTE_MODE)"
    }
}
write_db $::env(ECO_ROUTE_OUT)
