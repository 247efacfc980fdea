# Repair and legalization of the top's own cells, and the placed top's checks
source flow/config/common.tcl
source flow/config/sardine_bin.tcl
source flow/scripts/timing.tcl
source flow/scripts/port_buffers.tcl

read_db $build_dir/5_1_global_place.odb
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
set unmatched [read_checked_sdc flow/sdc/$design.sdc $report_dir/place_sdc_unmatched.txt]
if {$unmatched} {
    lappend failures "$unmatched SDC queries match nothing"
}

# Every endpoint constrained and every output budgeted. The resets are
# bounded by set_max_delay alone, as in the partition, so the input delay
# check is left out.
#
# check_setup also lists the partitions' reset pins as unconstrained
# endpoints. A timing model has no register behind its setup arcs, and only
# the unclocked reset ports reach those pins, so the check finds no clocked
# path even though the SDC's set_max_delay times every path to them. A
# listed endpoint therefore passes only when a bounded path to it is timed,
# and is written to the report of bounded endpoints.
check_setup -verbose -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report_dir/place_check_setup.txt
set file [open $report_dir/place_check_setup.txt]
set section ""
set setup_issues 0
set bounded {}
foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![string match "  *" $line]} {
        set section $line
        if {![regexp {unconstrained endpoints?\.$} $section]} {
            incr setup_issues
        }
        continue
    }
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {[regexp {unconstrained endpoints?\.$} $section] && [llength $pin] && \
        [llength [find_timing_paths -path_delay max -to $pin]]} {
        lappend bounded $name
    } else {
        incr setup_issues
    }
}
close $file
set file [open $report_dir/place_bounded_endpoints.txt w]
foreach name $bounded {
    set path [find_timing_paths -path_delay max -to [get_pins $name]]
    puts $file [format "%-24s slack %7.3f ns  from %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
}
close $file
if {$setup_issues} {
    lappend failures "check_setup reports $setup_issues problems"
}

# A buffer at each port, between the port and the logic or partition pin
# behind it (sign-off's electrical check; top-route-4 had 172 ports without)
buffer_unbuffered_ports port_buffer $top_port_buffer_skip

# Electrical and setup repair, then legalization. The channels are open
# again for the repeaters.
estimate_parasitics -placement
repair_design -slew_margin $top_slew_margin -cap_margin $top_cap_margin -max_utilization $top_repair_max_utilization
estimate_parasitics -placement
repair_timing -setup -setup_margin $top_setup_margin -repair_tns $top_repair_tns_percent \
    -max_utilization $top_repair_max_utilization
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
report_placed_timing $report_dir "slow corner, placement parasitics, partitions by their timing models (estimates)"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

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
