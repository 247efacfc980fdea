# Clock tree of the top, repair after the tree and legalization
source flow/config/common.tcl
source flow/config/sardine_bin.tcl
source flow/config/top_cts.tcl
source flow/scripts/corners.tcl
source flow/scripts/top_reports.tcl

read_corner_views $build_dir/5_place.odb {slow fast}
foreach corner {slow fast} {
    read_liberty -corner $corner $::env(VIEWS_DIR)/${partition}_$corner.lib
}
source $platform_dir/setRC.tcl
corner_rc {slow fast}
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
set block [ord::get_db_block]
set ::sdc_mode flow
read_sdc flow/sdc/$design.sdc

proc microns {units} {
    return [expr {$units / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc pin_centre {pin} {
    set box [$pin getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The partitions' core_clk pins leave the builder's tree
#
# Given the partitions as macro sinks, the builder balanced the top's
# registers against the latest register inside a partition (the view's
# max_clock_tree_path, 4.4 ns at slow) and reached the partitions' pins
# through 2.8 ns of its macro tree, which put the top's registers at
# 5.5 ns. The partitions' pins are taken off core_clk here and get a trunk
# of their own after the tree, and the builder clocks only the top's sinks.
set core_clk_partition_pins {}
foreach name $partition_instances {
    set pin [[$block findInst $name] findITerm core_clk]
    $pin disconnect
    lappend core_clk_partition_pins $pin
}

# Clock tree on core_clk and det_clk. Dummy loads are left out, because
# with two corners loaded the builder finds no master for them (CTS-0118).
# The builder is run on every clock, since with -clk_nets it leaves the
# clock gates' outputs without a tree.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $top_cluster_size \
    -sink_clustering_max_diameter $top_cluster_diameter -macro_clustering_size $top_macro_cluster_size \
    -macro_clustering_max_diameter $top_macro_cluster_diameter -distance_between_buffers $top_buffer_distance \
    -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# det_clk has no register at the top, so the link budgets count from the
# port and every picosecond of top tree up to a partition's det_clk pin
# needs as much hold delay on that link. The four pins get the shortest
# path that we can build by hand: a strong buffer at the port, one for each
# pair of partitions and one at each pin (below). The tree builder
# balances all four through the middle of the die, so its det_clk tree is
# taken out again.
proc insert_clock_buffer {name input_net loads x y {master ""}} {
    global block det_clk_buffer
    if {$master eq ""} {
        set master $det_clk_buffer
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output_net [odb::dbNet_create $block ${name}_output]
    $output_net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $output_net
    }
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return [$inst findITerm A]
}
set det_clk_net [$block findNet det_clk]
set built_nets [list $det_clk_net]
set built_insts {}
for {set index 0} {$index < [llength $built_nets]} {incr index} {
    foreach pin [[lindex $built_nets $index] getITerms] {
        set inst [$pin getInst]
        if {[$pin isInputSignal] && ![[$inst getMaster] isBlock]} {
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                error "cts: det_clk reaches [$inst getName], which is not a buffer"
            }
            lappend built_insts $inst
            lappend built_nets [[$inst findITerm X] getNet]
        }
    }
}
foreach name $partition_instances {
    set pin [[$block findInst $name] findITerm det_clk]
    $pin disconnect
    $pin connect $det_clk_net
}
foreach inst $built_insts {
    odb::dbInst_destroy $inst
}
foreach net [lrange $built_nets 1 end] {
    odb::dbNet_destroy $net
}
puts "cts: det_clk rebuilt, [llength $built_insts] buffers of the tree builder removed"

# Each pair of partitions in a row, west and east, has its clock pins at
# the same height: core_clk on their east edges, det_clk on their west
# edges. A pair gets one buffer in the margin beside the nearer partition,
# and that buffer drives one leaf buffer at each pin: the near one a few
# microns away, the far one across the near partition on TopMetal2, the
# only layer that the partition's abstract leaves to the top. In
# top-route-2 the far pins were reached through the 40 um vertical channel,
# where the router sent the clock nets round detours of up to 4 mm among
# the link wires, and the far partitions' clocks arrived 1.2 to 1.6 ns late
# at fast.
proc pin_pairs {clock} {
    global block partition_instances
    set pins {}
    foreach name $partition_instances {
        set pin [[$block findInst $name] findITerm $clock]
        lassign [pin_centre $pin] x y
        lappend pins [list $name $pin $x $y]
    }
    set pairs {}
    foreach entry [lsort -real -index 3 $pins] {
        lassign $entry name pin x y
        set row [expr {[llength $pairs] ? [lindex $pairs end 0] : ""}]
        if {$row ne "" && abs($row - $y) < 1.0} {
            lset pairs end 1 [lsort -real -index 2 [concat [lindex $pairs end 1] [list $entry]]]
        } else {
            lappend pairs [list $y [list $entry]]
        }
    }
    foreach pair $pairs {
        if {[llength [lindex $pair 1]] != 2} {
            error "cts: $clock pins of the partitions are not in pairs at one height"
        }
    }
    return $pairs
}

# det_clk: the port buffer drives one buffer a pair in the west margin
lassign [pin_centre [lindex [[$block findBTerm det_clk] getBPins] 0]] port_x port_y
set pair_inputs {}
foreach pair [pin_pairs det_clk] {
    lassign $pair y entries
    set leaves {}
    foreach entry $entries {
        lassign $entry name pin x
        lappend leaves [insert_clock_buffer det_clk_leaf_$name $det_clk_net [list $pin] [expr {$x - $det_clk_pin_offset}] $y]
    }
    set west_x [lindex $entries 0 2]
    lappend pair_inputs [insert_clock_buffer det_clk_pair_[lindex $entries 0 0] $det_clk_net $leaves \
        [expr {$west_x - $det_clk_pin_offset}] [expr {$y + $det_clk_pair_rise}]]
}
insert_clock_buffer det_clk_root $det_clk_net $pair_inputs [expr {$port_x + $det_clk_pin_offset}] $port_y

# core_clk trunk to the partitions
#
# From the port buffer the trunk runs down the gap between the east
# partitions and the column to the middle of the horizontal channel, and
# branches there north and south along the gap to each pair's height, where
# the pair's buffer drives the two leaf buffers. Both branches have the
# same length and the same number of buffers.
set core_clk_net [$block findNet core_clk]
set port_buffer ""
if {[llength [$core_clk_net getITerms]] == 1} {
    set port_buffer [[lindex [$core_clk_net getITerms] 0] getInst]
    set core_clk_net [[$port_buffer findITerm X] getNet]
}
set north_east [[$block findInst u_part1] getBBox]
set south_east [[$block findInst u_part2] getBBox]
set column_gap_x [expr {[microns [$north_east xMax]] + $column_gap / 2}]
set channel_y [expr {([microns [$south_east yMax]] + [microns [$north_east yMin]]) / 2}]
lassign [pin_centre [lindex [[$block findBTerm core_clk] getBPins] 0]] port_x port_y

# Buffers spaced evenly along a path of corner points, the last one at the
# end of the path, driving the loads. Returns the first buffer's input.
proc clock_path {prefix input_net loads points stages} {
    set length 0.0
    set segments {}
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        if {$x1 eq ""} {
            break
        }
        set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend segments [list $x0 $y0 $x1 $y1 $length $step]
        set length [expr {$length + $step}]
    }
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set distance [expr {$length * $stage / double($stages)}]
        foreach segment $segments {
            lassign $segment x0 y0 x1 y1 start step
            if {$distance <= $start + $step} {
                set fraction [expr {$step > 0 ? ($distance - $start) / $step : 0.0}]
                set x [expr {$x0 + ($x1 - $x0) * $fraction}]
                set y [expr {$y0 + ($y1 - $y0) * $fraction}]
                break
            }
        }
        set input [insert_clock_buffer ${prefix}_$stage $input_net $loads $x $y]
        set loads [list $input]
    }
    return [lindex $loads 0]
}

set branch_inputs {}
foreach pin $core_clk_partition_pins {
    $pin connect $core_clk_net
}
foreach pair [pin_pairs core_clk] {
    lassign $pair y entries
    set leaves {}
    foreach entry $entries {
        lassign $entry name pin x
        lappend leaves [insert_clock_buffer core_clk_leaf_$name $core_clk_net [list $pin] [expr {$x + $core_clk_pin_offset}] $y]
    }
    set east_name [lindex $entries 1 0]
    lappend branch_inputs [clock_path core_clk_pair_$east_name $core_clk_net $leaves \
        [list $column_gap_x $channel_y $column_gap_x $y] $core_clk_branch_stages]
}
clock_path core_clk_trunk $core_clk_net [list [lindex $branch_inputs 0]] \
    [list $port_x [expr {$port_y - $core_clk_pin_offset}] $column_gap_x [expr {$port_y - $core_clk_pin_offset}] \
         $column_gap_x $channel_y] $core_clk_trunk_stages
set trunk_output [[[$block findInst core_clk_trunk_$core_clk_trunk_stages] findITerm X] getNet]
foreach input [lrange $branch_inputs 1 end] {
    $input disconnect
    $input connect $trunk_output
}
puts "cts: core_clk trunk to the partitions, $core_clk_trunk_stages buffers, $core_clk_branch_stages on each branch and a leaf at each pin"

# Root buffer at the port, ahead of the trunk and the delay line.
# Placement repair leaves a buffer on the port's net where the wire suited
# it, up to 700 um down the column gap, and the net then ran back up to the
# line at the port (0.3 ns at fast ahead of the trunk). Such a buffer is
# moved to the port, and a port that drives the builder's roots directly
# gets a buffer of its own there.
if {$port_buffer ne "" && ![regexp {^(clkbuf|delaybuf)_} [$port_buffer getName]]} {
    $port_buffer setLocation [dbu $port_x] [dbu [expr {$port_y - $core_clk_pin_offset}]]
} elseif {$port_buffer eq ""} {
    set root_loads {}
    foreach pin [$core_clk_net getITerms] {
        if {[$pin isInputSignal]} {
            lappend root_loads $pin
        }
    }
    insert_clock_buffer core_clk_root $core_clk_net $root_loads $port_x [expr {$port_y - $core_clk_pin_offset}]
    set core_clk_net [$block findNet core_clk_root_output]
}

# Delay line ahead of the builder's tree
#
# The top's registers must meet the partitions' port registers, which sit
# the partition's own latency behind its pin (the views' clock report
# gives their mean at each corner). The builder's tree, fed straight from
# the port, is earlier than that, so a line of buffers goes between the
# root buffer and the builder's tree. Its length is set from the delay of
# a trial line at both corners, for the fast corner, where the skew to the
# partitions costs hold repair on the buses. The line stage sets its length
# again on global-route parasitics.
set ::clock_tree_built 1
read_sdc flow/sdc/$design.sdc
set_propagated_clock [all_clocks]
set tree_inputs {}
foreach pin [$core_clk_net getITerms] {
    if {[$pin isInputSignal] && ![string match core_clk_trunk_* [[$pin getInst] getName]]} {
        lappend tree_inputs $pin
    }
}
set line_x $port_x
set line_y [expr {$port_y - 2 * $core_clk_pin_offset}]
build_core_clk_delay_line $core_clk_trial_stages $core_clk_net $tree_inputs $line_x $line_y $core_clk_delay_buffer
estimate_parasitics -placement

# The partitions are read with the trial line in place. Without a line the
# root buffer drives the wire down to the builder's tree itself, and their
# port registers read 0.27 ns later at fast. Every buffer of the line but
# the last drives only the next one, so a stage more or less costs what a
# buffer ahead of the last one takes.
set trial [core_clk_offsets]
foreach corner {slow fast} {
    lassign [dict get $trial $corner] top target
    set stage_delay($corner) [expr {([pin_latency core_clk_delay_$core_clk_trial_stages/A $corner] - \
        [pin_latency core_clk_delay_1/A $corner]) / ($core_clk_trial_stages - 1)}]
    set missing($corner) [expr {$target - $top}]
    puts [format "cts: core_clk %s with %d trial buffers, top registers %.3f ns, partitions' port registers %.3f ns, %.3f ns a stage" \
              $corner $core_clk_trial_stages $top $target $stage_delay($corner)]
}
set stages [expr {max(1, $core_clk_trial_stages + round($missing(fast) / $stage_delay(fast)))}]
build_core_clk_delay_line $stages $core_clk_net $tree_inputs $line_x $line_y $core_clk_delay_buffer
estimate_parasitics -placement
foreach corner {slow fast} {
    lassign [dict get [core_clk_offsets] $corner] top target
    puts [format "cts: core_clk %s with %d delay buffers, top registers %.3f ns, partitions' port registers %.3f ns" \
              $corner $stages $top $target]
}

detailed_placement
global_connect

# The port budgets count from the registers' mean clock arrival, which the
# SDC measures only once the tree is built.
set ::clock_tree_built 1
read_sdc flow/sdc/$design.sdc
estimate_parasitics -placement
report_top_clocks $report_dir/cts_clocks_tree.txt "placement parasitics, as built, before repair"

# Electrical and setup repair, then hold at the fast corner
repair_design -slew_margin $top_cts_slew_margin -cap_margin $top_cts_cap_margin -max_utilization $top_repair_max_utilization
estimate_parasitics -placement
repair_timing -setup -setup_margin $top_cts_setup_margin -repair_tns $top_repair_tns_percent \
    -max_utilization $top_repair_max_utilization
estimate_parasitics -placement
repair_timing -hold -hold_margin $top_cts_hold_margin -max_utilization $top_repair_max_utilization

# Hold repair puts some delay cells of links 1 and 2 halfway along the wire,
# over a west partition, and the legalizer then drops them into the middle
# of the horizontal channel, which overflowed there. A delay cell that far
# from both its driver and its loads is moved next to its loads instead.
proc pin_point {pin} {
    if {[[[$pin getInst] getMaster] isBlock]} {
        set box [$pin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [[$pin getInst] getLocation]
}
set moved_hold_cells 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set near 0
    set load_x 0
    set load_y 0
    set loads 0
    foreach pin [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm X] getNet] getITerms]] {
        if {[$pin getInst] eq $inst} {
            continue
        }
        lassign [pin_point $pin] pin_x pin_y
        if {abs($pin_x - $x) + abs($pin_y - $y) < [dbu $hold_cell_reach]} {
            set near 1
        }
        if {[$pin getNet] eq [[$inst findITerm X] getNet]} {
            set load_x [expr {$load_x + $pin_x}]
            set load_y [expr {$load_y + $pin_y}]
            incr loads
        }
    }
    foreach port [concat [[[$inst findITerm A] getNet] getBTerms] [[[$inst findITerm X] getNet] getBTerms]] {
        set box [$port getBBox]
        if {abs([$box xMin] - $x) + abs([$box yMin] - $y) < [dbu $hold_cell_reach]} {
            set near 1
        }
    }
    if {!$near && $loads} {
        $inst setLocation [expr {round($load_x / $loads)}] [expr {round($load_y / $loads)}]
        incr moved_hold_cells
    }
}
puts "cts: $moved_hold_cells delay cells moved next to their loads"

# A link's delay cells are then put level with its port, so that each link
# wire drops to its partition's 83 um of pins only once, after its delay
# cells, instead of every cell crowding the pins.
set leveled_hold_cells 0
foreach port [$block getBTerms] {
    if {![regexp {^ev[0-3]_(data\[[0-9]+\]|valid)$} [$port getName]]} {
        continue
    }
    set port_y [[$port getBBox] yMin]
    set nets [list [$port getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[$pin isInputSignal] && [string match hold* [$inst getName]]} {
                $inst setLocation [lindex [$inst getLocation] 0] $port_y
                lappend nets [[$inst findITerm X] getNet]
                incr leveled_hold_cells
            }
        }
    }
}
puts "cts: $leveled_hold_cells link delay cells put level with their ports"
detailed_placement
global_connect
check_placement -verbose -report_file_name $report_dir/cts_check_placement.rpt
write_db $build_dir/6_cts.odb

# Reports
estimate_parasitics -placement
report_stage_timing $report_dir/cts.txt "placement parasitics, after the tree, repair and legalization" w
report_top_clocks $report_dir/cts_clocks.txt "placement parasitics, after repair and legalization"
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/cts_worst_setup.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/cts_worst_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt
report_design_area
