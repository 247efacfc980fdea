# Clock tree, repair after the tree and legalization of the partition
source flow/config/common.tcl
source flow/config/cts.tcl
source flow/scripts/corners.tcl

read_corner_views $build_dir/5_place.odb {slow fast}
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
read_sdc $sdc_file

# Clock tree on core_clk and det_clk. Dummy loads are left out, because
# with two corners loaded the tree builder finds no physical master for its
# dummy inverter and stops (CTS-0118).
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter -distance_between_buffers $buffer_distance \
    -repair_clock_nets -dont_use_dummy_load {*}$cts_macro_options
set_propagated_clock [all_clocks]

# The tree builder leaves the first buffer of some gated branches with 16
# sinks. Each such net gets a buffer for every group of at most 8 sinks.
set dbu [$block getDbUnitsPerMicron]
set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend loads $pin
        }
    }
    if {[llength $loads] <= $max_clock_fanout} {
        continue
    }
    for {set first 0} {$first < [llength $loads]} {incr first $max_clock_fanout} {
        set group [lrange $loads $first [expr {$first + $max_clock_fanout - 1}]]
        set names {}
        set x 0
        set y 0
        foreach pin $group {
            lappend names "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
            lassign [[$pin getInst] getLocation] px py
            incr x $px
            incr y $py
        }
        set location [list [expr {$x / [llength $group] / double($dbu)}] [expr {$y / [llength $group] / double($dbu)}]]
        # Without names of our own, insert_buffer crashes here while naming
        # the buffer.
        incr split_buffers
        insert_buffer -buffer_cell $clock_split_buffer -load_pins [get_pins $names] -location $location \
            -buffer_name clock_split_$split_buffers -net_name clock_split_net_$split_buffers
    }
    incr split_nets
}
puts "cts: $split_nets clock nets split to a fanout of $max_clock_fanout"

# Port registers near the mean arrival. Sign-off holds each register at a
# port within 0.5 ns of its clock's mean arrival, and the tree reaches the
# registers close to its root (the accumulator's result register at the
# channels' mouths, the link registers at det_clk's pin) up to 0.9 ns early.
# Each round puts a buffer ahead of the early port registers of a leaf net.
set port_registers {}
array unset port_seen
set port_queue {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [lsearch -glob -nocase $skew_skip_ports [$port getName]] >= 0} {
        continue
    }
    foreach pin [$net getITerms] {
        if {[$port getIoType] eq "INPUT" && [$pin isInputSignal] && [[$pin getMTerm] getName] ni $skew_skip_pins} {
            lappend port_queue [list forward [$pin getInst]]
        } elseif {[$port getIoType] eq "OUTPUT" && [$pin isOutputSignal]} {
            lappend port_queue [list backward [$pin getInst]]
        }
    }
}
while {[llength $port_queue]} {
    lassign [lindex $port_queue 0] direction inst
    set port_queue [lrange $port_queue 1 end]
    if {[info exists port_seen($direction,[$inst getName])] || [[$inst getMaster] isBlock]} {
        continue
    }
    set port_seen($direction,[$inst getName]) 1
    if {[[$inst getMaster] isSequential]} {
        lappend port_registers $inst
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {$direction eq "forward" && [$pin isOutputSignal] && [$other isInputSignal] && [[$other getMTerm] getName] ni $skew_skip_pins} {
                lappend port_queue [list forward [$other getInst]]
            } elseif {$direction eq "backward" && [$pin isInputSignal] && [$other isOutputSignal]} {
                lappend port_queue [list backward [$other getInst]]
            }
        }
    }
}
set port_registers [lsort -unique $port_registers]

set skew_buffers 0
for {set round 1} {$round <= $skew_rounds} {incr round} {
    estimate_parasitics -placement
    set early {}
    foreach clock {core_clk det_clk} {
        lassign [::clock_arrival::measure $clock] name latencies means
        set mean [dict get $means slow]
        foreach inst $port_registers {
            set pin [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "is_clock==1"]
            if {[llength $pin] != 1 || ![dict exists $latencies $pin slow]} {
                continue
            }
            if {[dict get $latencies $pin slow] < $mean - $skew_target * 1e-9} {
                dict lappend early [[[$inst findITerm CLK] getNet] getName] $inst
            }
        }
    }
    if {![dict size $early]} {
        break
    }
    dict for {net insts} $early {
        set x 0
        set y 0
        set names {}
        foreach inst $insts {
            lassign [$inst getLocation] px py
            incr x $px
            incr y $py
            lappend names "[string map {\\ {}} [$inst getName]]/CLK"
        }
        set location [list [expr {$x / [llength $insts] / double($dbu)}] [expr {$y / [llength $insts] / double($dbu)}]]
        incr skew_buffers
        insert_buffer -buffer_cell $skew_buffer -load_pins [get_pins $names] -location $location \
            -buffer_name port_skew_$skew_buffers -net_name port_skew_net_$skew_buffers
    }
}
puts "cts: $skew_buffers buffers ahead of early port registers in [expr {$round - 1}] rounds"
detailed_placement

# Repair mode by mode, each with its own hold. In the flow's mode scan_en
# is also timed from det_clk into core_clk registers under the crossing
# bound, and with the tree's latency on its reference pin those 6,000 scan
# enable paths fail by 0.5 ns in a check that no sign-off mode makes. Hold
# repair there then spends the functional paths' setup slack.
set ::clock_tree_built 1
set ::sdc_mode func
read_sdc $sdc_file
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization

# Shift paths
set ::sdc_mode shift
read_sdc $sdc_file
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
detailed_placement
global_connect
check_placement -verbose -report_file_name $report_dir/cts_check_placement.rpt
write_db $build_dir/6_cts.odb

# Reports
estimate_parasitics -placement
set report [open $report_dir/cts.txt w]
lassign [cell_area] area utilization
puts $report [format "cell area %.0f um2, utilization %.1f %%" $area $utilization]
foreach clock {core_clk det_clk} {
    foreach corner {slow fast} {
        puts $report [format "%-8s %-4s mean insertion delay %6.3f ns" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
close $report
report_clock_skew -setup > $report_dir/cts_skew.txt
report_clock_latency > $report_dir/cts_latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/cts_worst_setup.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/cts_worst_hold.txt

report_mode_timing $report_dir/cts.txt $sdc_file shift "placement parasitics"
report_mode_timing $report_dir/cts.txt $sdc_file func "placement parasitics"
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/cts_worst_setup_func.txt
