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
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
set block [ord::get_db_block]
set ::sdc_mode flow
read_sdc flow/sdc/$design.sdc

# Clock tree on core_clk and det_clk. The builder takes each partition's
# clock pin with the internal latency that its timing model gives (the
# model's clock tree path), so that the top's registers meet the
# partitions' registers rather than their pins. Dummy loads are left out,
# because with two corners loaded the builder finds no master for them
# (CTS-0118). The builder is run on every clock, since with -clk_nets it
# leaves the clock gates' outputs without a tree.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $top_cluster_size \
    -sink_clustering_max_diameter $top_cluster_diameter -macro_clustering_size $top_macro_cluster_size \
    -macro_clustering_max_diameter $top_macro_cluster_diameter -distance_between_buffers $top_buffer_distance \
    -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# det_clk has no register at the top, so the link budgets count from the
# port and every picosecond of top tree up to a partition's det_clk pin
# needs as much hold delay on that link. The four pins get the shortest
# path that we can build by hand: a strong buffer at the port, one at each
# pin and two repeaters on the way to the east pair. The tree builder
# balances all four through the middle of the die, so its det_clk tree is
# taken out again.
proc microns {units} {
    return [expr {$units / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc insert_clock_buffer {name input_net loads x y} {
    global block det_clk_buffer
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $det_clk_buffer] $name]
    set output_net [odb::dbNet_create $block $name]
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
proc pin_centre {pin} {
    set box [$pin getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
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

lassign [pin_centre [lindex [[$block findBTerm det_clk] getBPins] 0]] port_x port_y
set west_loads {}
set east_loads {}
foreach name $partition_instances {
    set pin [[$block findInst $name] findITerm det_clk]
    lassign [pin_centre $pin] x y
    set leaf [insert_clock_buffer det_clk_leaf_$name $det_clk_net [list $pin] [expr {$x - $det_clk_pin_offset}] $y]
    if {$x - $port_x < $det_clk_east_distance} {
        lappend west_loads $leaf
    } else {
        lappend east_loads $leaf
        set branch_x [expr {$x - $det_clk_pin_offset}]
    }
}
set branch [insert_clock_buffer det_clk_branch $det_clk_net $east_loads $branch_x $port_y]
set repeater [insert_clock_buffer det_clk_repeater $det_clk_net [list $branch] [expr {($port_x + $branch_x) / 2}] $port_y]
insert_clock_buffer det_clk_root $det_clk_net [concat $west_loads [list $repeater]] [expr {$port_x + $det_clk_pin_offset}] $port_y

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
