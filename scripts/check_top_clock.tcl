# Clock latency and skew of the top level after the tree, partitions included
# usage: openroad scripts/check_top_clock.tcl, with DESIGN, BUILD_DIR, MEM_DIR,
# VIEWS_DIR, CHECK_DB and CLOCK_CORNER (fast or slow)
source flow/config/common.tcl
source flow/config/sardine_bin.tcl
source flow/scripts/parasitics.tcl

set corner $::env(CLOCK_CORNER)
set database $::env(CHECK_DB)
set view_lib $::env(VIEWS_DIR)/${partition}_$corner.lib
set view_clocks $::env(VIEWS_DIR)/${partition}_$corner.clock.txt
set report_file $report_dir/check_top_clock_$corner.txt
file delete -force $report_file

proc fail {message} {
    puts "check_top_clock: FAIL $message"
    exit 1
}

foreach file [list $database $view_lib $view_clocks $cell_lib($corner) {*}$macro_lib($corner)] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}

# Bounds, in ns at the fast corner
#
# A partition's registers are taken at its clock pin plus the mean internal
# latency of its port registers, which the views write beside the timing
# model. The model's own clock tree path spans every register of the
# partition (1.0 to 4.4 ns at slow on the first routed pass), and only the
# port registers meet the top's paths. Between such a register
# and a top register on one of the partition's buses, a difference in
# latency is skew on a path with a 0 ns minimum budget at the partition pin.
# Each side of a bus gets 4.35 ns and the top's side needs under 2 ns, so
# setup has room and hold sets the bound. At the fast corner the registers
# alone leave such a path 0.18 ns of hold margin (clock to output 0.13 ns,
# hold time -0.10 ns, less the 0.05 ns of uncertainty). We let the skew
# exceed that by at most 0.12 ns, to 0.30 ns, so that hold repair adds
# little delay on the 170-bit buses in the channels. On det_clk a partition
# has no bus to the top, but its offset from the four partitions' mean
# moves its link budget, and we hold that to the same 0.30 ns.
#
# The 5% derates spread the early and late arrival of a clock path by a
# tenth of its latency, and the two levels' paths part near the clock pin,
# so every ns of insertion delay also costs a cross-level path 0.1 ns of
# hold margin. At 1.8 ns that is 0.18 ns, all that the registers leave.
set skew_bound 0.30
set insertion_bound 1.8
set judged [expr {$corner eq "fast"}]

# Design and parasitics
read_db $database
read_liberty $cell_lib($corner)
foreach lib $macro_lib($corner) {
    read_liberty $lib
}
read_liberty $view_lib
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
set ::sdc_mode func
read_sdc flow/sdc/$design.sdc
set_propagated_clock [all_clocks]
# A routed database is judged on its extracted parasitics, which are
# written beside it, and any other on a global route made here as the line
# stage makes it. The placement estimate takes every clock wire at the
# platform's average resistance, and put the west partitions' pins 0.41 ns
# behind the east ones at fast, where the global route has all four within
# 6 ps.
set block [ord::get_db_block]
set spef_file [file rootname $database].spef
if {[file readable $spef_file]} {
    read_corner_spef $spef_file [list $corner] 1
    set parasitics "extracted, [file tail $spef_file] at the $corner corner's capacitance"
} else {
    source flow/config/top_route.tcl
    set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
    foreach {layer adjustment} $groute_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set dbu [$block getDbUnitsPerMicron]
    foreach name $partition_instances {
        set box [[$block findInst $name] getBBox]
        set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
            {expr {$value / double($dbu)}}] -layer TopMetal1 -adjustment $partition_top_metal1_adjustment
    }
    global_route -congestion_iterations $top_congestion_iterations -allow_congestion -resistance_aware
    estimate_parasitics -global_routing
    set parasitics "global route"
}

# A clock port that still drives its sinks directly has no tree.
foreach clock {core_clk det_clk} {
    set loads [llength [[$block findNet $clock] getITerms]]
    if {$loads > 8} {
        fail "$clock drives $loads pins directly, so $database holds no clock tree"
    }
}

# Internal latency of each clock pin in the partition's view, rise, and the
# port registers' mean
set file [open $view_lib]
set liberty [read $file]
close $file
foreach clock {core_clk det_clk} {
    set start [string first "pin(\"$clock\")" $liberty]
    set next [string first "pin(" $liberty [expr {$start + 4}]]
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)}]
        if {$start < 0 || ![regexp -start $start -indices $pattern $liberty -> found] ||
            ($next >= 0 && [lindex $found 0] > $next)} {
            fail "no ${side}_clock_tree_path for $clock in $view_lib"
        }
        set tree($clock,$side) [string range $liberty {*}$found]
    }
}
set file [open $view_clocks]
set clock_text [read $file]
close $file
foreach clock {core_clk det_clk} {
    if {![regexp -line "^$clock\\s+port\\s+\\d+ registers\\s+\\S+ to\\s+\\S+\\s+mean\\s+(\\S+)\$" $clock_text -> internal($clock)]} {
        fail "no port-register latency for $clock in $view_clocks"
    }
}

# Latency at a clock pin, midway between its early and late arrival
proc latency {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# Top registers, by clock
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
foreach clock {core_clk det_clk} {
    set top_latency($clock) {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set inst [get_full_name [$pin instance]]
        if {$inst ni $macros} {
            dict set top_latency($clock) $inst [latency $pin]
        }
    }
}

# Partition clock pins, and the top registers on each partition's buses
set lines {}
set failures {}
set bus_inputs {xo_ready xi_valid xi_data[*] mo_ready mi_valid mi_data[*] cfg_req_ready cfg_wr_valid cfg_wr_data[*]}
set bus_outputs {xo_valid xo_data[*] xo_dest[*] xi_ready mo_valid mo_data[*] mo_header mi_ready cfg_req_valid cfg_req_data[*] st_idle st_done}
foreach instance $partition_instances {
    if {[$block findInst $instance] eq "NULL"} {
        fail "no partition $instance"
    }
    foreach clock {core_clk det_clk} {
        set pin [get_pins $instance/$clock]
        set pin_latency [latency $pin]
        set effective($instance,$clock) [expr {$pin_latency + $internal($clock)}]
        lappend lines [format "%-8s %-8s pin %6.3f  view %6.3f to %6.3f  port registers %6.3f" $clock $instance \
                           $pin_latency $tree($clock,min) $tree($clock,max) $effective($instance,$clock)]
    }

    set inputs {}
    foreach name $bus_inputs {
        lappend inputs {*}[get_pins -quiet $instance/$name]
    }
    set outputs {}
    foreach name $bus_outputs {
        lappend outputs {*}[get_pins -quiet $instance/$name]
    }
    set bus_registers {}
    foreach inst [concat [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
                      [get_fanout -from $outputs -endpoints_only -only_cells -flat]] {
        lappend bus_registers [get_full_name $inst]
    }
    set worst 0.0
    set count 0
    foreach inst [lsort -unique $bus_registers] {
        if {[dict exists $top_latency(core_clk) $inst]} {
            set skew [expr {$effective($instance,core_clk) - [dict get $top_latency(core_clk) $inst]}]
            if {abs($skew) > abs($worst)} {
                set worst $skew
            }
            incr count
        }
    }
    if {$count == 0} {
        fail "no top register found on the buses of $instance"
    }
    lappend lines [format "core_clk %-8s skew to %d bus registers, worst %6.3f" $instance $count $worst]
    if {abs($worst) > $skew_bound} {
        lappend failures [format "core_clk skew of %.3f ns between %s and its bus registers, over %.2f ns" \
                              $worst $instance $skew_bound]
    }
}

# Top registers' range, and the insertion delay at every sink
foreach clock {core_clk det_clk} {
    set values [dict values $top_latency($clock)]
    set sinks $values
    foreach instance $partition_instances {
        lappend sinks $effective($instance,$clock)
    }
    if {[llength $values]} {
        lappend lines [format "%-8s top      %d registers, latency %6.3f to %6.3f" $clock [llength $values] \
                           [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    } else {
        lappend lines [format "%-8s top      no registers" $clock]
    }
    set insertion [tcl::mathfunc::max {*}$sinks]
    lappend lines [format "%-8s insertion delay %6.3f (bound %.2f)" $clock $insertion $insertion_bound]
    if {$insertion > $insertion_bound} {
        lappend failures [format "%s insertion delay of %.3f ns, over %.2f ns" $clock $insertion $insertion_bound]
    }
}

# det_clk: each partition against the four partitions' mean
set mean 0.0
foreach instance $partition_instances {
    set mean [expr {$mean + $effective($instance,det_clk) / [llength $partition_instances]}]
}
foreach instance $partition_instances {
    set offset [expr {$effective($instance,det_clk) - $mean}]
    lappend lines [format "det_clk  %-8s offset from the partitions' mean %6.3f" $instance $offset]
    if {abs($offset) > $skew_bound} {
        lappend failures [format "det_clk offset of %.3f ns at %s, over %.2f ns" $offset $instance $skew_bound]
    }
}

set file [open $report_file w]
puts $file "# $database, $corner corner, latencies in ns, parasitics: $parasitics"
foreach line $lines {
    puts $file $line
    puts "check_top_clock: $line"
}
if {!$judged} {
    puts $file "not judged: the bounds hold at the fast corner"
    close $file
    puts "check_top_clock: figures only at the $corner corner"
    exit 0
}
foreach failure $failures {
    puts $file "FAIL $failure"
    puts "check_top_clock: FAIL $failure"
}
close $file
if {[llength $failures]} {
    exit 1
}
puts "check_top_clock: PASS"
exit 0
