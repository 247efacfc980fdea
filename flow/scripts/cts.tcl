# Clock tree, repair after the tree and legalization of the partition
source flow/config/common.tcl
source flow/config/cts.tcl
source flow/scripts/corners.tcl

read_corner_views $build_dir/5_place.odb {slow fast}
source $platform_dir/setRC.tcl
corner_rc {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc $sdc_file

# Census of added cells
#
# Every step below is compared with the cells before it, so that
# cts_added.txt can give the new, resized and removed cells of each step.
proc instance_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc master_area {name} {
    global dbu master_areas
    if {![info exists master_areas($name)]} {
        set master_areas($name) [expr {[[[ord::get_db] findMaster $name] getArea] / double($dbu * $dbu)}]
    }
    return $master_areas($name)
}

proc record_step {step} {
    global step_names step_added step_resized step_removed step_utilization last_masters
    set masters [instance_masters]
    set added {}
    set resized {}
    set removed {}
    dict for {name master} $masters {
        if {![dict exists $last_masters $name]} {
            dict set added $name $master
        } elseif {[dict get $last_masters $name] ne $master} {
            dict set resized $name [list [dict get $last_masters $name] $master]
        }
    }
    dict for {name master} $last_masters {
        if {![dict exists $masters $name]} {
            dict set removed $name $master
        }
    }
    lappend step_names $step
    set step_added($step) $added
    set step_resized($step) $resized
    set step_removed($step) $removed
    set step_utilization($step) [lindex [cell_area] 1]
    set last_masters $masters
    return $added
}

set step_names {}
set first_masters [instance_masters]
set last_masters $first_masters
set placed_utilization [lindex [cell_area] 1]

# Clock tree on core_clk and det_clk. Dummy loads are left out, because
# with two corners loaded the tree builder finds no physical master for its
# dummy inverter and stops (CTS-0118).
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter -distance_between_buffers $buffer_distance \
    -buf_list $tree_buffers -root_buf $root_buffer -tree_buf $branch_buffer -sink_clustering_buffer $leaf_buffer \
    -repair_clock_nets -dont_use_dummy_load {*}$tree_options
set_propagated_clock [all_clocks]
record_step "clock tree"

# Timer pins of database pins. The timer's patterns take brackets as they
# are, without the database's escapes, and a name that matches nothing
# would leave insert_buffer with no load.
proc timer_pins {pins} {
    set names {}
    foreach pin $pins {
        lappend names "[string map {\\ {}} [[$pin getInst] getName]]/[[$pin getMTerm] getName]"
    }
    set found [get_pins $names]
    if {[llength $found] != [llength $names]} {
        error "cts: [llength $found] timer pins for [llength $names] names: [join $names {, }]"
    }
    return $found
}

# The tree builder leaves the first buffer of some gated branches with 16
# sinks. Each such net gets a buffer for every group of at most 8 sinks.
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
        set x 0
        set y 0
        foreach pin $group {
            lassign [[$pin getInst] getLocation] px py
            incr x $px
            incr y $py
        }
        set location [list [expr {$x / [llength $group] / double($dbu)}] [expr {$y / [llength $group] / double($dbu)}]]
        # Without names of our own, insert_buffer crashes here while naming
        # the buffer.
        incr split_buffers
        insert_buffer -buffer_cell $clock_split_buffer -load_pins [timer_pins $group] -location $location \
            -buffer_name clock_split_$split_buffers -net_name clock_split_net_$split_buffers
    }
    incr split_nets
}
puts "cts: $split_nets clock nets split to a fanout of $max_clock_fanout"
record_step "clock fanout split"

# Registers far from their leaf driver. Route-17's tree hung the cfg_req
# output registers (east, near their ports) on two leaves of a gated branch
# whose buffers stood 600 to 1,050 um to the west; extracted, their clock
# pins read 0.30 to 0.44 ns of slew at slow, over sign-off's 150 ps at
# typical, and the ECO's leaf buffers could not mend it. Each register whose
# clock pin lies more than leaf_reach um (Manhattan) from the cell that
# drives it is grouped with its neighbours (leaf_group_diameter um across,
# at most max_clock_fanout), and each group gets a leaf buffer of its own at
# its centre. That buffer takes the place of the leaf, so its input joins a
# net at the depth of the leaf buffer's input, below the same root, and the
# group keeps the tree's number of stages: the one whose driver is nearest
# to the group (nearest_feed). Clock gates and macros keep their clock pins where the tree put
# them: a buffer ahead of a gate delays its whole branch.
proc far_leaf_groups {net} {
    global leaf_reach leaf_group_diameter max_clock_fanout clock_gate_masters dbu
    set driver ""
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        }
    }
    if {$driver eq ""} {
        return {}
    }
    lassign [$driver getLocation] dx dy
    set far {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set master [[$pin getInst] getMaster]
        if {[$master isBlock] || ![$master isSequential] || [$master getName] in $clock_gate_masters} {
            continue
        }
        lassign [[$pin getInst] getLocation] x y
        if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > $leaf_reach} {
            lappend far [list $pin $x $y]
        }
    }
    return [list $driver [location_groups $far [expr {$leaf_group_diameter * $dbu}] $max_clock_fanout]]
}

# Depth of each clock net below its branch's root (the clock port's net or
# a clock gate's output), as {root depth}, counting the buffers between
proc clock_net_depth {net} {
    global clock_depth
    set name [$net getName]
    if {[info exists clock_depth($name)]} {
        return $clock_depth($name)
    }
    set result [list $name 0]
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
            set input [[$pin getInst] findITerm A]
            if {[$input getNet] ne "NULL"} {
                lassign [clock_net_depth [$input getNet]] root depth
                set result [list $root [expr {$depth + 1}]]
            }
        }
    }
    set clock_depth($name) $result
    return $result
}

# Nets of the tree that a far group's buffer may join, as {net x y} by root
# and depth: each is driven by a tree buffer at (x, y)
array unset clock_depth
array unset feed_nets
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
            lassign [[$pin getInst] getLocation] x y
            lappend feed_nets([join [clock_net_depth $net] ,]) [list $net $x $y]
        }
    }
}

# Of the nets at the source net's depth below the same root, the one whose
# driver is nearest to (x, y) and that has room for one more load. The
# leaf's own source net is the choice when none is nearer. Route-24's
# tree hung six mo_data registers at x 700 um on leaves of the east half of
# their gate's branch, and their far-leaf buffers were fed from that half's
# buffer at x 1,118 um, so they read 0.54 to 0.58 ns after core_clk's mean
# once routed, against 0.5 ns allowed at a port; the west half's buffer at
# the same depth stood at x 772 um.
proc nearest_feed {source_net x y} {
    global feed_nets max_clock_fanout
    set best $source_net
    set best_distance ""
    set key [join [clock_net_depth $source_net] ,]
    if {![info exists feed_nets($key)]} {
        return $best
    }
    foreach entry $feed_nets($key) {
        lassign $entry net dx dy
        set loads 0
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                incr loads
            }
        }
        if {$net ne $source_net && $loads >= $max_clock_fanout} {
            continue
        }
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance ||
            ($distance == $best_distance && [$net getName] eq [$source_net getName])} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

set far_leaf_buffers 0
set far_leaf_nets 0
set far_leaf_report [open $report_dir/cts_far_leaves.txt w]
puts $far_leaf_report "Registers more than $leaf_reach um from their clock driver, grouped, each group behind a $leaf_buffer"
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lassign [far_leaf_groups $net] driver groups
    if {![llength $groups]} {
        continue
    }
    incr far_leaf_nets
    set source_net $net
    if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        set source_net [[$driver findITerm A] getNet]
    }
    foreach group $groups {
        set pins [lindex $group 0]
        set names {}
        set x 0
        set y 0
        foreach pin $pins {
            lappend names [string map {\\ {}} [[$pin getInst] getName]]
            lassign [[$pin getInst] getLocation] px py
            incr x $px
            incr y $py
        }
        set location [list [expr {$x / [llength $pins] / double($dbu)}] [expr {$y / [llength $pins] / double($dbu)}]]
        incr far_leaf_buffers
        set buffer_name far_leaf_$far_leaf_buffers
        insert_buffer -buffer_cell $leaf_buffer -load_pins [timer_pins $pins] -location $location \
            -buffer_name $buffer_name -net_name far_leaf_net_$far_leaf_buffers
        # insert_buffer appends a number to the name, so the buffer is
        # found as the new driver of the group's first pin
        set buffer ""
        foreach pin [[[lindex $pins 0] getNet] getITerms] {
            if {[$pin isOutputSignal]} {
                set buffer [$pin getInst]
            }
        }
        if {$buffer eq "" || ![string match ${buffer_name}* [$buffer getName]]} {
            error "cts: no $buffer_name ahead of [[[lindex $pins 0] getInst] getName] after insert_buffer"
        }
        set feed $source_net
        if {$source_net ne $net} {
            set feed [nearest_feed $source_net [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
            set input [$buffer findITerm A]
            $input disconnect
            $input connect $feed
        }
        puts $far_leaf_report [format "%s: %s at (%.1f %.1f), fed from %s (leaf's own source %s), for %s" \
                                   [$net getName] [$buffer getName] {*}$location [$feed getName] [$source_net getName] \
                                   [join $names {, }]]
    }
}
puts $far_leaf_report "$far_leaf_buffers buffers on $far_leaf_nets clock nets"
close $far_leaf_report
puts "cts: $far_leaf_buffers leaf buffers for far registers on $far_leaf_nets clock nets"
record_step "far-register leaf buffers"

# Port registers near the mean arrival. Sign-off holds each register at a
# port within 0.5 ns of its clock's mean arrival, and the tree reaches the
# registers close to its root (the accumulator's result register at the
# channels' mouths, the link registers at det_clk's pin) up to 0.9 ns early.
# Each round puts a buffer ahead of the early port registers of a leaf net.
#
# Sign-off also times scan_in to the first register of each chain and the
# last register to scan_out, so the scan data pin is followed from scan_in.
proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set port_registers {}
array unset port_seen
set port_queue {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    set port_name [$port getName]
    if {$net eq "NULL" || [matches_any $skew_skip_ports $port_name]} {
        continue
    }
    set skip_pins $skew_skip_pins
    if {[matches_any $skew_scan_in_ports $port_name]} {
        set skip_pins $skew_scan_skip_pins
    }
    foreach pin [$net getITerms] {
        if {[$port getIoType] eq "INPUT" && [$pin isInputSignal] && [[$pin getMTerm] getName] ni $skip_pins} {
            lappend port_queue [list forward [$pin getInst] $skip_pins]
        } elseif {[$port getIoType] eq "OUTPUT" && [$pin isOutputSignal]} {
            lappend port_queue [list backward [$pin getInst] $skip_pins]
        }
    }
}
while {[llength $port_queue]} {
    lassign [lindex $port_queue 0] direction inst skip_pins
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
            if {$direction eq "forward" && [$pin isOutputSignal] && [$other isInputSignal] && [[$other getMTerm] getName] ni $skip_pins} {
                lappend port_queue [list forward [$other getInst] $skip_pins]
            } elseif {$direction eq "backward" && [$pin isInputSignal] && [$other isOutputSignal]} {
                lappend port_queue [list backward [$other getInst] $skip_pins]
            }
        }
    }
}
# By name: the handles' own strings are addresses, and their order would
# number the port-skew buffers differently in every run.
set port_registers [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $port_registers]
puts "cts: [llength $port_registers] port registers"

# Offsets of the port registers from their clock's mean arrival, in ns, as
# {register clock corner offset}
proc port_offsets {} {
    global port_registers
    set offsets {}
    foreach clock {core_clk det_clk} {
        lassign [::clock_arrival::measure $clock] name latencies means
        foreach inst $port_registers {
            set pin [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "is_clock==1"]
            if {[llength $pin] != 1 || ![dict exists $latencies $pin slow]} {
                continue
            }
            foreach corner {slow fast} {
                set offset [expr {([dict get $latencies $pin $corner] - [dict get $means $corner]) * 1e9}]
                lappend offsets [list $inst $clock $corner $offset]
            }
        }
    }
    return $offsets
}

estimate_parasitics -placement
set offsets_before_skew [port_offsets]

set skew_buffers 0
for {set round 1} {$round <= $skew_rounds} {incr round} {
    estimate_parasitics -placement
    set early {}
    foreach entry [port_offsets] {
        lassign $entry inst clock corner offset
        if {$corner eq "slow" && $offset < -$skew_target} {
            dict lappend early [[[$inst findITerm CLK] getNet] getName] $inst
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
record_step "port-skew buffers"
detailed_placement

# Clock pins reached through a clock gate, for the hold report
proc behind_gate {net} {
    global gate_of_net clock_gate_masters
    set name [$net getName]
    if {[info exists gate_of_net($name)]} {
        return $gate_of_net($name)
    }
    set gate 0
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} {
            continue
        }
        set driver [$pin getInst]
        if {[[$driver getMaster] getName] in $clock_gate_masters} {
            set gate 1
        } else {
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
                    set gate [behind_gate [$input getNet]]
                }
            }
        }
    }
    set gate_of_net($name) $gate
    return $gate
}

# Names for a timing path's start and end, by module and pin kind
proc pin_group {pin} {
    if {[$pin is_top_level_port]} {
        regsub {\[[0-9]+\]$} [get_full_name $pin] {} base
        return [list "port $base" ""]
    }
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set module [lindex [split [get_full_name $cell] .] 0]
    if {![string match u_* $module]} {
        set module top
    }
    set pin_name [$pin port_name]
    regsub {\[[0-9]+\]$} $pin_name {} pin_name
    set clock_pin [$inst findITerm CLK]
    if {[[$inst getMaster] isBlock]} {
        set kind "SRAM"
        set clock_pin [$inst findITerm [expr {[string match B_* $pin_name] ? "B_CLK" : "A_CLK"}]]
    } else {
        set kind "flops"
    }
    set gating ""
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        set gating [expr {[behind_gate [$clock_pin getNet]] ? "gated" : "free"}]
    }
    return [list "$module $kind $pin_name" $gating]
}

# Clock arrival at a register or macro clock pin, midway between early and
# late, in ns
proc pin_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
        if {[dict exists $corners $corner]} {
            return [expr {[dict get $corners $corner] * 1e9}]
        }
    }
    return ""
}

# Hold endpoints below hold_report_slack in this mode, at each corner,
# before repair: {endpoint {corner {slack group skew distance}}}
proc hold_survey {mode} {
    global hold_margin hold_report_slack dbu
    set found {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max [expr {max($hold_margin, $hold_report_slack)}] \
                -group_path_count 1000000 -endpoint_path_count 1] {
            set end [get_property $path endpoint]
            set start [get_property $path startpoint]
            lassign [pin_group $end] end_group end_gating
            lassign [pin_group $start] start_group start_gating
            set gating ""
            if {$start_gating ne "" && $end_gating ne ""} {
                set gating "$start_gating to $end_gating"
            }
            set group [list $mode $end_group $start_group $gating]
            set skew ""
            set distance ""
            if {![$start is_top_level_port] && ![$end is_top_level_port]} {
                set capture [get_property $path endpoint_clock_pin]
                set launch [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock==1"]
                if {[llength $launch] == 1} {
                    set late [pin_arrival $capture $corner]
                    set early [pin_arrival $launch $corner]
                    if {$late ne "" && $early ne ""} {
                        set skew [expr {$late - $early}]
                    }
                    lassign [[sta::sta_to_db_inst [get_cells -of_objects $start]] getLocation] x0 y0
                    lassign [[sta::sta_to_db_inst [get_cells -of_objects $end]] getLocation] x1 y1
                    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
                }
            }
            dict set found [get_full_name $end] $corner [list [get_property $path slack] $group $skew $distance]
        }
    }
    return $found
}

# Endpoints that a hold cell serves: its loads through the other new hold
# cells, then forward through logic to the first registers, macros or ports
proc served_endpoints {inst} {
    set found {}
    set queue [list $inst]
    set seen {}
    while {[llength $queue] && [llength $seen] < 200} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach pin [$current getITerms] {
            if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
                continue
            }
            foreach port [[$pin getNet] getBTerms] {
                lappend found [$port getName]
            }
            foreach load [[$pin getNet] getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set next [$load getInst]
                set master [$next getMaster]
                if {[$master isSequential] || [$master isBlock]} {
                    lappend found "[string map {\\ {}} [$next getName]]/[[$load getMTerm] getName]"
                } else {
                    lappend queue $next
                }
            }
        }
    }
    return $found
}

# Hold cells of one mode by the group of the worst endpoint each serves
proc hold_groups {mode survey new_cells} {
    global hold_cells hold_area hold_endpoints hold_margin_cells
    foreach {name master} $new_cells {
        set inst [[ord::get_db_block] findInst $name]
        set worst ""
        foreach endpoint [served_endpoints $inst] {
            if {![dict exists $survey $endpoint]} {
                continue
            }
            dict for {corner entry} [dict get $survey $endpoint] {
                if {$worst eq "" || [lindex $entry 0] < [lindex $worst 0]} {
                    set worst $entry
                }
            }
        }
        set group [expr {$worst eq "" ? [list $mode "not traced" "" ""] : [lindex $worst 1]}]
        dict incr hold_cells $group
        if {$worst ne "" && [lindex $worst 0] >= 0} {
            dict incr hold_margin_cells $group
        }
        dict set hold_area $group [expr {([dict exists $hold_area $group] ? [dict get $hold_area $group] : 0.0) + [master_area $master]}]
    }
    dict for {endpoint corners} $survey {
        set group [lindex [dict values $corners] 0 1]
        dict lappend hold_endpoints $group [list $endpoint $corners]
    }
}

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
record_step "repair_design"
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_utilization $repair_max_utilization
record_step "repair_timing setup"

set hold_cells {}
set hold_area {}
set hold_margin_cells {}
set hold_endpoints {}
set survey [hold_survey func]
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
hold_groups func $survey [record_step "hold, func"]

# Shift paths
set ::sdc_mode shift
read_sdc $sdc_file
set survey [hold_survey shift]
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
hold_groups shift $survey [record_step "hold, shift"]

# Functional setup again. Shift hold repair times setup at 40 ns, so a
# delay cell that it puts on an input port's path can break that path's
# functional setup (mi_data[22] to wdata[22] by 0.58 ns). The hold cells are
# kept, and functional hold is repaired again afterwards.
set ::sdc_mode func
read_sdc $sdc_file
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_utilization $repair_max_utilization \
    -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
record_step "func setup after shift"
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

# Added cells by step and master, with the utilization after each step
set report [open $report_dir/cts_added.txt w]
puts $report [format "%-22s %6s %9s %7s %9s %7s %9s  %s" step added um2 resized "d um2" removed um2 utilization]
puts $report [format "%-22s %6s %9s %7s %9s %7s %9s  %.1f %%" placement "" "" "" "" "" "" $placed_utilization]
foreach step $step_names {
    set added_area 0.0
    foreach {name master} $step_added($step) {
        set added_area [expr {$added_area + [master_area $master]}]
    }
    set resized_area 0.0
    foreach {name masters} $step_resized($step) {
        lassign $masters old new
        set resized_area [expr {$resized_area + [master_area $new] - [master_area $old]}]
    }
    set removed_area 0.0
    foreach {name master} $step_removed($step) {
        set removed_area [expr {$removed_area + [master_area $master]}]
    }
    puts $report [format "%-22s %6d %9.0f %7d %9.0f %7d %9.0f  %.1f %%" $step [dict size $step_added($step)] $added_area \
        [dict size $step_resized($step)] $resized_area [dict size $step_removed($step)] $removed_area $step_utilization($step)]
}

set gates_before 0
set gates_after 0
foreach {masters count} [list $first_masters gates_before $last_masters gates_after] {
    dict for {name master} $masters {
        if {$master in $clock_gate_masters} {
            incr $count
        }
    }
}
puts $report "clock gates: $gates_before after placement, $gates_after at the end of the stage"

foreach step $step_names {
    puts $report "\n$step"
    array unset class_count
    array unset class_area
    foreach {name master} $step_added($step) {
        set class [expr {$master in $clock_gate_masters ? "clock-gate clone" : "added"}]
        incr class_count($class,$master)
        set class_area($class,$master) [expr {([info exists class_area($class,$master)] ? $class_area($class,$master) : 0.0) + [master_area $master]}]
    }
    foreach {name masters} $step_resized($step) {
        set key "resized,[join $masters { to }]"
        incr class_count($key)
        set class_area($key) [expr {([info exists class_area($key)] ? $class_area($key) : 0.0) + [master_area [lindex $masters 1]] - [master_area [lindex $masters 0]]}]
    }
    foreach {name master} $step_removed($step) {
        incr class_count(removed,$master)
        set class_area(removed,$master) [expr {([info exists class_area(removed,$master)] ? $class_area(removed,$master) : 0.0) - [master_area $master]}]
    }
    foreach key [lsort [array names class_count]] {
        lassign [split $key ,] class master
        puts $report [format "  %-18s %-44s %6d %9.0f" $class $master $class_count($key) $class_area($key)]
    }
}

# Hold cells by the paths they serve. A miss is an endpoint below zero at
# a corner, which sign-off would see. The other endpoints are only within
# hold_margin.
puts $report "\nhold cells by the endpoint group that they serve (the worst endpoint of each cell)"
puts $report "slack before repair in ns, skew is capture minus launch clock arrival at fast in ns, distance from start to end in um"
puts $report [format "%-5s %5s %6s %6s %9s %6s %9s %9s %7s %8s  %s" mode cells um2 margin endpoints misses "worst slow" "worst fast" skew distance "endpoint <- start, clocks"]
set rows {}
dict for {group endpoints} $hold_endpoints {
    set cells [expr {[dict exists $hold_cells $group] ? [dict get $hold_cells $group] : 0}]
    set area [expr {[dict exists $hold_area $group] ? [dict get $hold_area $group] : 0.0}]
    set margin_cells [expr {[dict exists $hold_margin_cells $group] ? [dict get $hold_margin_cells $group] : 0}]
    set misses 0
    set worst [dict create slow "" fast ""]
    set skews {}
    set distances {}
    foreach item $endpoints {
        lassign $item endpoint corners
        set missed 0
        dict for {corner entry} $corners {
            lassign $entry slack - skew distance
            if {[dict get $worst $corner] eq "" || $slack < [dict get $worst $corner]} {
                dict set worst $corner $slack
            }
            if {$slack < 0} {
                set missed 1
            }
            if {$corner eq "fast" && $skew ne ""} {
                lappend skews $skew
                lappend distances $distance
            }
        }
        incr misses $missed
    }
    set mean_skew [expr {[llength $skews] ? [format %+.3f [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]] : ""}]
    set mean_distance [expr {[llength $distances] ? [format %.0f [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]] : ""}]
    set worst_slow [expr {[dict get $worst slow] eq "" ? "" : [format %.3f [dict get $worst slow]]}]
    set worst_fast [expr {[dict get $worst fast] eq "" ? "" : [format %.3f [dict get $worst fast]]}]
    lassign $group mode end start gating
    lappend rows [list $mode $cells $area $margin_cells [llength $endpoints] $misses $worst_slow $worst_fast $mean_skew $mean_distance "$end <- $start, $gating"]
}
dict for {group cells} $hold_cells {
    if {![dict exists $hold_endpoints $group]} {
        lassign $group mode end start gating
        lappend rows [list $mode $cells [dict get $hold_area $group] 0 0 0 "" "" "" "" "$end $start $gating"]
    }
}
foreach row [lsort -index 1 -integer -decreasing $rows] {
    puts $report [format "%-5s %5d %6.0f %6d %9d %6d %9s %9s %7s %8s  %s" {*}$row]
}
foreach mode {func shift} {
    set cells 0
    set area 0.0
    set margin_cells 0
    foreach row $rows {
        if {[lindex $row 0] eq $mode} {
            incr cells [lindex $row 1]
            set area [expr {$area + [lindex $row 2]}]
            incr margin_cells [lindex $row 3]
        }
    }
    puts $report [format "%-5s %5d %6.0f %6d  in all" $mode $cells $area $margin_cells]
}

# Port registers against their clock's mean arrival, before the port-skew
# buffers and at the end of the stage
puts $report "\nport registers, offset from the clock's mean arrival in ns"
set offsets_after [port_offsets]
foreach {title offsets} [list "before port-skew buffers" $offsets_before_skew "end of stage" $offsets_after] {
    foreach clock {core_clk det_clk} {
        foreach corner {slow fast} {
            set values {}
            foreach entry $offsets {
                lassign $entry inst entry_clock entry_corner offset
                if {$entry_clock eq $clock && $entry_corner eq $corner} {
                    lappend values [list $offset [string map {\\ {}} [$inst getName]]]
                }
            }
            set values [lsort -real -index 0 $values]
            set over_target 0
            set over_limit 0
            foreach value $values {
                if {abs([lindex $value 0]) > $skew_target} {
                    incr over_target
                }
                if {abs([lindex $value 0]) > $port_skew_limit} {
                    incr over_limit
                }
            }
            puts $report [format "  %-25s %-8s %-4s %4d registers, %3d beyond %.2f, %3d beyond %.2f, earliest %+.3f %s, latest %+.3f %s" \
                $title $clock $corner [llength $values] $over_target $skew_target $over_limit $port_skew_limit \
                {*}[lindex $values 0] {*}[lindex $values end]]
        }
    }
}
puts $report "  registers behind a clock gate and free ones at the end of the stage, mean arrival in ns"
foreach clock {core_clk det_clk} {
    lassign [::clock_arrival::measure $clock] name latencies means
    foreach corner {slow fast} {
        array set branch_count {0 0 1 0}
        array set branch_total {0 0.0 1 0.0}
        dict for {pin corners} $latencies {
            set inst [sta::sta_to_db_inst [$pin instance]]
            set gated [behind_gate [[$inst findITerm CLK] getNet]]
            incr branch_count($gated)
            set branch_total($gated) [expr {$branch_total($gated) + [dict get $corners $corner] * 1e9}]
        }
        puts $report [format "    %-8s %-4s %5d free %.3f, %5d gated %.3f" $clock $corner \
            $branch_count(0) [expr {$branch_total(0) / max(1, $branch_count(0))}] \
            $branch_count(1) [expr {$branch_total(1) / max(1, $branch_count(1))}]]
    }
}
puts $report "  SRAM clock pins at the end of the stage"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set sta_pin [get_pins "[string map {\\ {}} [$inst getName]]/[[$pin getMTerm] getName]"]
        foreach corner {slow fast} {
            puts $report [format "    %-55s core_clk %-4s %+.3f" [get_full_name $sta_pin] $corner \
                [expr {[pin_arrival $sta_pin $corner] - [mean_clock_arrival core_clk $corner]}]]
        }
    }
}
# The chains' first and last registers are found here through buffers
# alone, apart from the search, so that a register that the search misses
# still shows.
puts $report "  first and last scan registers at the end of the stage"
foreach port [$block getBTerms] {
    if {![matches_any $scan_ports [$port getName]] || [$port getNet] eq "NULL"} {
        continue
    }
    set net [$port getNet]
    set register ""
    for {set depth 0} {$depth < 6 && $register eq "" && $net ne ""} {incr depth} {
        set next ""
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            set forward [expr {[$port getIoType] eq "INPUT"}]
            if {($forward && ![$pin isInputSignal]) || (!$forward && ![$pin isOutputSignal])} {
                continue
            }
            if {[[$inst getMaster] isSequential]} {
                set register $inst
            } else {
                foreach other [$inst getITerms] {
                    if {$other ne $pin && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL" &&
                            (($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal]))} {
                        set next [$other getNet]
                    }
                }
            }
        }
        set net $next
    }
    if {$register eq ""} {
        puts $report "    [$port getName]: no register found"
        continue
    }
    set name [string map {\\ {}} [$register getName]]
    set searched [expr {[lsearch -exact $port_registers $register] >= 0 ? "searched" : "not searched"}]
    set clock_pin [get_pins $name/CLK]
    foreach corner {slow fast} {
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise] {
            puts $report [format "    %-12s %-50s %-8s %-4s %+.3f  (%s)" [$port getName] $name $clock $corner \
                [expr {[dict get $corners $corner] * 1e9 - [mean_clock_arrival $clock $corner]}] $searched]
        }
    }
}
close $report

report_mode_timing $report_dir/cts.txt $sdc_file shift "placement parasitics"
report_mode_timing $report_dir/cts.txt $sdc_file func "placement parasitics"
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/cts_worst_setup_func.txt
