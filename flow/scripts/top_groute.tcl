# Global route of the top: antenna cells at the partitions, overflow, and
# TopMetal2 use over the partitions
source flow/config/common.tcl
source flow/config/sardine_bin.tcl
source flow/config/top_route.tcl
source flow/scripts/corners.tcl
source flow/scripts/top_reports.tcl

read_corner_views $build_dir/6_1_line.odb {slow fast}
foreach corner {slow fast} {
    read_liberty -corner $corner $::env(VIEWS_DIR)/${partition}_$corner.lib
}
source $platform_dir/setRC.tcl
corner_rc {slow fast}
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::sdc_mode flow
set ::clock_tree_built 1
read_sdc flow/sdc/$design.sdc
set_propagated_clock [all_clocks]
proc microns {units} {
    return [expr {$units / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Antenna cells at the partitions. A cell goes at each input pin, where the
# top's wire meets the gates inside, and at each gate that a partition
# output drives, since that driver joins the net only through the
# partition's own upper metal.
set antenna_master [[ord::get_db] findMaster $top_antenna_cell]
set partition_antennas 0
proc add_antenna {net x y} {
    global block antenna_master partition_antennas
    set cell [odb::dbInst_create $block $antenna_master partition_antenna_[incr partition_antennas]]
    [$cell findITerm A] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}
foreach name $partition_instances {
    foreach pin [[$block findInst $name] getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$pin isInputSignal]} {
            set box [$pin getBBox]
            add_antenna $net [$box xMin] [$box yMin]
        } elseif {[$pin isOutputSignal]} {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
                    lassign [$inst getLocation] x y
                    add_antenna $net $x $y
                }
            }
        }
    }
}
detailed_placement
global_connect
puts "groute: $partition_antennas antenna cells at the partitions"

# TopMetal2 beside the wide supply straps
#
# The kit's deck wants 5 um between a TopMetal2 line and one wider than
# 2.5 um along a parallel run of more than 50 um (TM2.bR). The LEF has only
# the 2 um spacing, and top-route-4's GDS had 20 signal wires that ran
# across a partition 2.3 to 4.7 um from an 8 um supply strap. A TopMetal2
# obstruction along each long edge of every wide strap, beside which the
# router keeps its 2 um, holds them 5 um away.
set tm2_layer [[[ord::get_db] getTech] findLayer TopMetal2]
set tm2_bands 0
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $tm2_layer} {
                continue
            }
            set width [expr {min([$shape getDX], [$shape getDY]) / double($dbu)}]
            set length [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
            if {$width <= $top_tm2_wide_width || $length <= $top_tm2_wide_run} {
                continue
            }
            set band [expr {round($top_tm2_wide_clearance * $dbu)}]
            if {[$shape getDX] > [$shape getDY]} {
                odb::dbObstruction_create $block $tm2_layer [$shape xMin] [expr {[$shape yMin] - $band}] [$shape xMax] [$shape yMin]
                odb::dbObstruction_create $block $tm2_layer [$shape xMin] [$shape yMax] [$shape xMax] [expr {[$shape yMax] + $band}]
            } else {
                odb::dbObstruction_create $block $tm2_layer [expr {[$shape xMin] - $band}] [$shape yMin] [$shape xMin] [$shape yMax]
                odb::dbObstruction_create $block $tm2_layer [$shape xMax] [$shape yMin] [expr {[$shape xMax] + $band}] [$shape yMax]
            }
            incr tm2_bands 2
        }
    }
}
if {!$tm2_bands} {
    error "groute: no wide TopMetal2 strap found"
}
puts "groute: $tm2_bands TopMetal2 obstructions beside the wide straps"

# Global route
foreach {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach name $partition_instances {
    set box [[$block findInst $name] getBBox]
    set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}] \
        -layer TopMetal1 -adjustment $partition_top_metal1_adjustment
}
# The router writes its congestion report only when cells overflow, so an
# earlier run's report is removed first.
file delete $report_dir/groute_congestion.rpt
# Resistance-aware, since without it the router sent far clock leaves round
# a partition on Metal2 and Metal3 (u_part3's core_clk pin 0.85 ns after
# u_part2's at slow)
global_route -congestion_report_file $report_dir/groute_congestion.rpt -congestion_iterations $top_congestion_iterations \
    -allow_congestion -verbose -resistance_aware
write_guides $build_dir/7_1_groute.guide

# Overflowing global-route cells, from the congestion report
set overflow_cells 0
if {[file exists $report_dir/groute_congestion.rpt]} {
    set file [open $report_dir/groute_congestion.rpt]
    set overflow_cells [regexp -all {violation type} [read $file]]
    close $file
}

# TopMetal2 guides, as boxes in um
set file [open $build_dir/7_1_groute.guide]
set net ""
set guides {}
while {[gets $file line] >= 0} {
    if {[llength $line] == 5 && [lindex $line 4] eq "TopMetal2"} {
        lappend guides $net [lmap value [lrange $line 0 3] {microns $value}]
    } elseif {[llength $line] == 1 && $line ni {( )}} {
        set net $line
    }
}
close $file

# Free TopMetal2 tracks over a partition are those that no supply strap or
# its spacing covers.
set track_pitch 4.0
set track_offset 2.0
set strap_clearance 3.0
set straps {}
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
                lappend straps [list [microns [$shape yMin]] [microns [$shape yMax]]]
            }
        }
    }
}

# Use over each partition: the nets whose TopMetal2 guides cross its
# north-south middle line, against its free tracks
set report [open $report_dir/groute.txt w]
puts $report [format "overflowing global-route cells  %d" $overflow_cells]
puts $report [format "%-8s %-3s %7s %11s %12s %6s" partition pos tracks free_tracks nets_crossing use]
foreach {name position} {u_part0 NW u_part1 NE u_part3 SW u_part2 SE} {
    set box [[$block findInst $name] getBBox]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    set y0 [microns [$box yMin]]
    set y1 [microns [$box yMax]]
    set middle [expr {($x0 + $x1) / 2}]
    set tracks 0
    set free 0
    for {set y [expr {$track_offset + $track_pitch * ceil(($y0 - $track_offset) / $track_pitch)}]} {$y <= $y1} {set y [expr {$y + $track_pitch}]} {
        incr tracks
        set covered 0
        foreach strap $straps {
            lassign $strap low high
            if {$y > $low - $strap_clearance && $y < $high + $strap_clearance} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            incr free
        }
    }
    set crossing {}
    foreach {net guide} $guides {
        lassign $guide gx0 gy0 gx1 gy1
        if {$gx0 <= $middle && $gx1 >= $middle && $gy1 > $y0 && $gy0 < $y1} {
            lappend crossing $net
        }
    }
    set nets [llength [lsort -unique $crossing]]
    puts $report [format "%-8s %-3s %7d %11d %12d %5.0f%%" $name $position $tracks $free $nets [expr {100.0 * $nets / $free}]]
}
close $report

# Heat map of TopMetal2 use in bins of the global-route grid's size: nets
# a bin carries on TopMetal2 over the tracks that it has
set bin $heat_bin
set columns [expr {int(ceil([microns [[$block getDieArea] xMax]] / $bin))}]
set rows [expr {int(ceil([microns [[$block getDieArea] yMax]] / $bin))}]
array set use {}
foreach {net guide} $guides {
    lassign $guide gx0 gy0 gx1 gy1
    set row [expr {int((($gy0 + $gy1) / 2) / $bin)}]
    for {set column [expr {int($gx0 / $bin)}]} {$column < $columns && $column * $bin < $gx1} {incr column} {
        incr use($column,$row)
    }
}
set heat [open $report_dir/groute_heat.txt w]
foreach key [array names use] {
    lassign [split $key ,] column row
    set load [expr {min(1.0, $use($key) / ($bin / $track_pitch))}]
    puts $heat [format "%.2f %.2f %.2f %.2f %.3f" [expr {$column * $bin}] [expr {$row * $bin}] \
        [expr {($column + 1) * $bin}] [expr {($row + 1) * $bin}] $load]
}
close $heat

write_def $build_dir/7_1_groute.def
if {[catch {exec $::env(PYTHON_EXE) flow/scripts/top_picture.py $build_dir/7_1_groute.def $report_dir/groute_topmetal2.png \
        $tech_lef $cell_lef $::env(VIEWS_DIR)/$partition.lef --heat $report_dir/groute_heat.txt} message]} {
    puts "groute: FAIL, no congestion picture: $message"
    exit 1
}
if {$overflow_cells > $top_max_overflow} {
    write_db $build_dir/7_1_groute_overflow.odb
    puts "groute: FAIL, $overflow_cells global-route cells overflow"
    exit 1
}

# The legalizer moves nearly every cell by a site or so, which leaves every
# net dirty, and an incremental route of all of them ran for over 20
# minutes in the maze router. A new route takes about three minutes,
# and it is held to the same overflow limit.
proc route_again {name} {
    global report_dir top_repair_congestion_iterations top_max_overflow build_dir
    set congestion $report_dir/groute_${name}_congestion.rpt
    file delete $congestion
    global_route -congestion_report_file $congestion -congestion_iterations $top_repair_congestion_iterations \
        -allow_congestion -resistance_aware
    set overflow_cells 0
    if {[file exists $congestion]} {
        set file [open $congestion]
        set overflow_cells [regexp -all {violation type} [read $file]]
        close $file
    }
    if {$overflow_cells > $top_max_overflow} {
        write_db $build_dir/7_1_groute_overflow.odb
        puts "groute: FAIL, $overflow_cells global-route cells overflow after $name"
        exit 1
    }
}
# Timing with global-route parasitics, then electrical, setup and hold repair
estimate_parasitics -global_routing
report_stage_timing $report_dir/groute_timing.txt "global-route parasitics, before repair" w
repair_design -slew_margin $top_groute_slew_margin -cap_margin $top_groute_cap_margin \
    -max_utilization $top_repair_max_utilization
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $top_groute_setup_margin -repair_tns 100 -max_utilization $top_repair_max_utilization
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $top_groute_hold_margin -max_utilization $top_repair_max_utilization
detailed_placement

route_again repair

# Antennas of the top's own nets, before detailed routing, by jumpers only.
# The repair's legalization also moves cells off their routes, and an
# estimate on those routes put det_clk at u_part2 at 3.6 ns (1.2 ns as
# built) with a hold slack of -2.2 ns, so the design is routed once more.
#
# Diodes are left to the route stage, where the check reads the routed
# wires. Here, on the global routes of top-route-13's placement, the
# repair's first 476 diodes mended 3 of 168 violations, and five
# iterations placed 1,828 diodes on 410 nets (49 on one net) with 53
# violations left and setup at -1.2 ns. Its jumpers mended 231 of 398.
# The route it starts from may hold a few overflowing cells at the die's
# edge (route_again allows up to top_max_overflow), and without
# -allow_congestion the repair's own reroute then stops the stage
# (GRT-0232, after 2 h 22 min in top-route-13).
repair_antennas $top_antenna_cell -iterations $top_antenna_iterations -ratio_margin $top_antenna_ratio_margin \
    -jumper_only -allow_congestion
check_placement -verbose -report_file_name $report_dir/groute_check_placement.rpt
global_connect
route_again antennas
estimate_parasitics -global_routing
report_stage_timing $report_dir/groute_timing.txt "global-route parasitics, after repair and antenna cells" a
report_top_clocks $report_dir/groute_clocks.txt "global-route parasitics, after repair"
write_guides $build_dir/7_1_groute.guide
write_db $build_dir/7_1_groute.odb
puts "groute: done, [file tail $report_dir/groute.txt] written"
