# Timing-driven global placement, legalization and the placed design's checks
source flow/config/common.tcl
source flow/config/place.tcl

read_views $build_dir/4_scan.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set failures {}

# Constraints. Every object query in the SDC must match something: the
# queries are wrapped to count patterns that match nothing.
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
read_sdc $sdc_file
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

# Every endpoint constrained and every output budgeted. Asynchronous inputs
# have a bound and no input delay, so that check is left out.
check_setup -verbose -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report_dir/place_check_setup.txt
set file [open $report_dir/place_check_setup.txt]
set setup_issues [string trim [read $file]]
close $file
if {$setup_issues ne ""} {
    lappend failures "check_setup reports problems"
}

# Placement
if {$timing_driven} {
    global_placement -timing_driven -density $place_density {*}$timing_driven_options
} else {
    global_placement -density $place_density
}
estimate_parasitics -placement
repair_design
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
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 > $report_dir/place_worst_path.txt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 > $report_dir/place_worst_hold.txt
set report [open $report_dir/place_timing.txt w]
foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    # The body runs in another scope, so the group name is passed in by value.
    with_output_to_variable text [list report_checks -path_group $name -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1]
    set worst inf
    set total 0.0
    set count 0
    foreach line [split $text \n] {
        if {[regexp {^\s*\S+(?:\s+\(\S+\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> slack]} {
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr count
            }
        }
    }
    puts $report [format "%-10s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" $name $worst $total $count]
    report_checks -path_group $name -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 >> $report_dir/place_worst_path.txt
}
puts $report [format "design     WNS %8.3f ns  TNS %10.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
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
