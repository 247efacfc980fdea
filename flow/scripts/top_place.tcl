# Placement of the top's own cells and the placed top's checks
source flow/config/common.tcl
source flow/config/sardine_bin.tcl

read_db $build_dir/4_scan.odb
read_liberty $cell_lib(slow)
read_liberty $::env(VIEWS_DIR)/${partition}_slow.lib
source $platform_dir/setRC.tcl
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
set block [ord::get_db_block]
proc microns {units} {
    return [expr {$units / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set failures {}

# Constraints. Every object query in the SDC must match something.
set ::sdc_mode flow
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query sdc_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [sdc_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc flow/sdc/$design.sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ""
    rename sdc_$query $query
}
set report [open $report_dir/place_sdc_unmatched.txt w]
puts $report [join $unmatched \n]
close $report
if {[llength $unmatched]} {
    lappend failures "[llength $unmatched] SDC queries match nothing"
}

check_setup -verbose > $report_dir/place_check_setup.txt
set file [open $report_dir/place_check_setup.txt]
set setup_issues [string trim [read $file]]
close $file
if {$setup_issues ne ""} {
    lappend failures "check_setup reports problems"
}

# Placement. The channels are closed to global placement, which keeps the
# logic in the column, and opened again for the repeaters of repair_design.
# The floorplan marks them by their partial density.
set channels {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == $channel_density} {
        $blockage setMaxDensity 0
        lappend channels $blockage
    }
}
if {![llength $channels]} {
    lappend failures "no channel blockages in the floorplan"
}
global_placement -density $top_place_density
foreach blockage $channels {
    odb::dbBlockage_destroy $blockage
}
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose -report_file_name $report_dir/place_check_placement.rpt
global_connect

# Partitions: fixed, inside the core, on the manufacturing grid, in R0 or
# MX, and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set blocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "block $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "block $name is in [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "block $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "block $name lies outside the core"
    }
    foreach other $blocks {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "blocks $name and [$other getName] overlap"
        }
    }
    lappend blocks $inst
}
if {[llength $blocks] != [llength $partition_instances]} {
    lappend failures "[llength $blocks] blocks placed, [llength $partition_instances] expected"
}

# Keep-out: no cell inside it
set die [$block getDieArea]
set keepout_x [expr {[$die xMax] - round($keepout_size * [$block getDbUnitsPerMicron])}]
set keepout_y [expr {[$die yMin] + round($keepout_size * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $keepout_x && [$box yMin] < $keepout_y} {
        incr intruders
    }
}
if {$intruders} {
    lappend failures "$intruders cells in the keep-out"
}

# Supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "$net: $message"
    }
}
set floating 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating} {
    lappend failures "$floating supply pins are not connected"
}

# Timing at the slow corner, the partitions by their models
estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 > $report_dir/place_worst_path.txt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 > $report_dir/place_worst_hold.txt

# WNS and TNS by the clock that captures, recovery checks included
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
array set worst {}
array set total {}
array set failing {}
array set endpoints {}
foreach end $ends {
    set slack [get_property $end slack]
    if {[catch {get_full_name [get_property $end endpoint_clock]} clock] || $clock eq ""} {
        set clock unclocked
    }
    if {![info exists worst($clock)]} {
        set worst($clock) $slack
        set total($clock) 0.0
        set failing($clock) 0
        set endpoints($clock) 0
    }
    incr endpoints($clock)
    set worst($clock) [expr {min($worst($clock), $slack)}]
    if {$slack < 0} {
        set total($clock) [expr {$total($clock) + $slack}]
        incr failing($clock)
    }
}
set report [open $report_dir/place_timing.txt w]
puts $report "slow corner, placement parasitics, partitions by their timing models (estimates)"
foreach clock [lsort [array names worst]] {
    puts $report [format "%-10s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d of %d" $clock $worst($clock) $total($clock) \
        $failing($clock) $endpoints($clock)]
}
close $report
report_worst_slack -max -digits 3 >> $report_dir/place_timing.txt
report_tns -digits 3 >> $report_dir/place_timing.txt

# Area and utilization: the top's cells over the column less the keep-out,
# with the cells in the channels counted apart
set east_edge 0
foreach inst $blocks {
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
}
set column_x [expr {$east_edge + round($column_gap * [$block getDbUnitsPerMicron])}]
set column_area [expr {[microns [expr {[$core xMax] - $column_x}]] * [microns [$core dy]] - $keepout_size * $keepout_size}]
set column_cell_area 0.0
set channel_cell_area 0.0
set column_cells 0
set channel_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [microns [microns [$master getArea]]]
    if {[[$inst getBBox] xMin] >= $column_x} {
        set column_cell_area [expr {$column_cell_area + $area}]
        incr column_cells
    } else {
        set channel_cell_area [expr {$channel_cell_area + $area}]
        incr channel_cells
    }
}
set report [open $report_dir/place_area.txt w]
puts $report [format "die                       %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]]]
puts $report [format "column                    %.2f x %.2f um" [microns [expr {[$core xMax] - $column_x}]] [microns [$core dy]]]
puts $report [format "cells in the column       %d, %.0f um2" $column_cells $column_cell_area]
puts $report [format "cells in the channels     %d, %.0f um2" $channel_cells $channel_cell_area]
puts $report [format "column less keep-out      %.0f um2" $column_area]
puts $report [format "column utilization        %.1f %%" [expr {100.0 * $column_cell_area / $column_area}]]
close $report

write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def

# Picture
if {[catch {exec $::env(PYTHON_EXE) flow/scripts/top_picture.py $build_dir/5_place.def $report_dir/place.png \
        $tech_lef $cell_lef $::env(VIEWS_DIR)/$partition.lef} message]} {
    lappend failures "no layout picture: $message"
}

if {[llength $failures]} {
    puts "place: FAIL"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "place: checks passed"
