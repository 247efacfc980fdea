# Repair, legalization and the placed partition's checks
source flow/config/common.tcl
source flow/config/place.tcl
source flow/scripts/timing.tcl
source flow/scripts/port_buffers.tcl

read_views $build_dir/5_1_global_place.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set failures {}

# Constraints. Every object query in the SDC must match something.
set unmatched [read_checked_sdc $sdc_file $report_dir/place_sdc_unmatched.txt]
if {$unmatched} {
    lappend failures "$unmatched SDC queries match nothing"
}

# Every endpoint constrained and every output budgeted. Asynchronous inputs
# have a bound and no input delay, so that check is left out.
check_setup -verbose -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report_dir/place_check_setup.txt
set file [open $report_dir/place_check_setup.txt]
set setup_issues [string trim [read $file]]
close $file
if {$setup_issues ne ""} {
    lappend failures "check_setup reports problems"
}

# A buffer at each port, between the port and the logic behind it, as the
# top places them (sign-off's electrical check). Until now the ECO stage
# added them on the routed partition; from a clean route it buffered 99
# ports there and the round stopped at its next timing query (EST-0104),
# since the buffers are made in the database directly.
buffer_unbuffered_ports port_buffer $port_buffer_skip

# Electrical and setup repair, then legalization
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_utilization $repair_max_utilization

# Rebuffer chains out, then a second pass that sizes, swaps and clones only
if {$remove_rebuffer_chains} {
    set removed [remove_rebuffer_chains]
    puts "place: removed $removed chained rebuffer cells"
    if {$removed} {
        estimate_parasitics -placement
        repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
            -max_utilization $repair_max_utilization -skip_buffering
    }
}
detailed_placement
global_connect
write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def
if {[catch {check_placement -verbose -report_file_name $report_dir/place_check_placement.rpt} message]} {
    lappend failures "check_placement: $message"
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, in
# R0 or MX, and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "macro $name is in [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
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

# Timing at the slow corner with placement parasitics
estimate_parasitics -placement
report_placed_timing $report_dir "slow corner, placement parasitics, after repair_design and repair_timing"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

# Accumulator loop, from the pin registers to the result register and
# around the result register's own forward
set loop_start [get_cells -quiet $loop_from]
set loop_end [get_cells -quiet $loop_to]
if {![llength $loop_start] || ![llength $loop_end]} {
    lappend failures "no accumulator loop registers $loop_from and $loop_to"
} else {
    set fields {slew cap input_pins fanout}
    set report [open $report_dir/place_accumulator_loop.txt w]
    foreach {from to} [list $loop_start $loop_end $loop_end $loop_end] {
        set path [find_timing_paths -path_delay max -from $from -to $to]
        if {![llength $path]} {
            lappend failures "no accumulator loop path"
            continue
        }
        puts $report [format "%s to %s: slack %.3f ns" [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    close $report
    report_checks -path_delay max -from $loop_start -to $loop_end -format full_clock_expanded -fields $fields \
        -digits 3 >> $report_dir/place_accumulator_loop.txt
    report_checks -path_delay max -from $loop_end -to $loop_end -format full_clock_expanded -fields $fields \
        -digits 3 >> $report_dir/place_accumulator_loop.txt
}
report_design_area

# Area and utilization: standard cells over the core less the macros
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set area [expr {[[$inst getMaster] getArea] / double($dbu * $dbu)}]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set report [open $report_dir/place_area.txt w]
puts $report [format "cells           %d" $cells]
puts $report [format "cell area       %.0f um2" $cell_area]
puts $report [format "macro area      %.0f um2" $macro_area]
puts $report [format "core area       %.0f um2" $core_area]
puts $report [format "utilization     %.1f %%" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $report

if {[llength $failures]} {
    puts "place: FAIL"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "place: checks passed"
