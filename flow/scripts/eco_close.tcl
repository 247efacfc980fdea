# Functional ECO after its timing rounds: antennas with the route stage's
# margin, then the released fill put back wherever it still fits
source flow/config/common.tcl
source flow/config/route.tcl
source flow/config/finish.tcl
source flow/scripts/corners.tcl
source flow/scripts/eco_route.tcl

read_corner_views $build_dir/timing/7_3_eco.odb {slow fast}
source $platform_dir/setRC.tcl
corner_rc {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $report_dir/eco_close.txt w]

# Antennas. The timing rounds repair to the ratio itself; here every net
# gets the margin that the route stage keeps.
global_route -start_incremental
global_route -end_incremental
lassign [eco_route $report eco_close {} 0 0] violations antennas

# Released fill that overlaps no cell goes back under its own name, and
# the gaps left get fill of the ECO's own prefix
set occupied {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
set file [open $report_dir/eco_fill.txt]
while {[gets $file line] >= 0} {
    lassign $line name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $occupied $y]} {
        foreach span [dict get $occupied $y] {
            if {[lindex $span 0] < $x1 && [lindex $span 1] > $x} {
                set clear 0
                break
            }
        }
    }
    if {!$clear} {
        lappend dropped $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $file
set cells [llength [$block getInsts]]
filler_placement -prefix $::env(ECO_PREFIX)_fill_ $fill_cells
set added [expr {[llength [$block getInsts]] - $cells}]
global_connect
check_placement -verbose -report_file_name $report_dir/eco_close_placement.rpt
set file [open $report_dir/eco_fill_removed.txt w]
foreach name $dropped {
    puts $file $name
}
close $file
puts $report "fill cells put back       $restored"
puts $report "fill cells left out       [llength $dropped]"
puts $report "fill cells added          $added"
close $report
write_db $build_dir/7_3_eco.odb
puts "eco_close: $restored fill cells put back, [llength $dropped] left out, $added added, $antennas antenna nets"
