# Timing and clock reports of the top, after the tree

# Insertion delay and skew of each clock at every corner. The mean is taken
# over the top's own registers, as the port budgets count it, and the
# latency and skew reports add the latency inside the partitions that their
# models give.
proc report_top_clocks {file title} {
    set report [open $file w]
    puts $report $title
    foreach clock {core_clk det_clk} {
        foreach corner {slow fast} {
            puts $report [format "%-8s %-4s mean insertion delay at the top's registers %6.3f ns" $clock $corner \
                [mean_clock_arrival $clock $corner]]
        }
    }
    close $report
    foreach corner {slow fast} {
        report_clock_latency -scenes $corner -include_internal_latency -digits 3 >> $file
        report_clock_skew -setup -scenes $corner -include_internal_latency -digits 3 >> $file
        report_clock_skew -hold -scenes $corner -include_internal_latency -digits 3 >> $file
    }
}

# Setup at slow and hold at both corners, partitions by their timing models
proc report_stage_timing {file title access} {
    set report [open $file $access]
    puts $report "$title; partitions by their timing models"
    foreach {corner side label} {slow max "setup at slow" fast min "hold at fast " slow min "hold at slow "} {
        lassign [corner_slack $corner $side] worst total
        puts $report [format "  %s  WNS %8.3f ns  TNS %10.3f ns" $label $worst $total]
    }
    close $report
}

# core_clk delay line
#
# The top's own tree hangs behind a line of buffers (core_clk_delay_1 to
# _N) so that its registers meet the partitions' port registers, which sit
# the partition's own latency (the views' clock report) behind its pin.

# Mean latency of the top's registers, and of the partitions' port
# registers as their pins' latency plus the views' figure, at each corner
proc core_clk_offsets {} {
    global partition partition_instances
    set result {}
    foreach corner {slow fast} {
        set file [open $::env(VIEWS_DIR)/${partition}_$corner.clock.txt]
        if {![regexp -line {^core_clk\s+port\s+\d+ registers\s+\S+ to\s+\S+\s+mean\s+(\S+)} [read $file] -> internal]} {
            error "no core_clk port-register latency in ${partition}_$corner.clock.txt"
        }
        close $file
        set top [mean_clock_arrival core_clk $corner]
        set pins 0.0
        foreach name $partition_instances {
            set pins [expr {$pins + [pin_latency $name/core_clk $corner] / [llength $partition_instances]}]
        }
        lappend result $corner [list $top [expr {$pins + $internal}]]
    }
    return $result
}

# Latency of a rising clock at a pin, in ns, midway between early and late
proc pin_latency {name corner} {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
    if {![dict exists $arrival core_clk $corner]} {
        error "no core_clk arrival at $name at the $corner corner"
    }
    return [sta::time_sta_ui [dict get $arrival core_clk $corner]]
}

# A new line of a number of buffers between the line's input net and the
# top's tree, in place of the old one
proc build_core_clk_delay_line {stages input_net tree_inputs x y master} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match core_clk_delay_* [$inst getName]]} {
            set net [[$inst findITerm X] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    set loads $tree_inputs
    foreach pin $loads {
        $pin disconnect
        $pin connect $input_net
    }
    set dbu [$block getDbUnitsPerMicron]
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set name core_clk_delay_$stage
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set output_net [odb::dbNet_create $block ${name}_output]
        $output_net setSigType CLOCK
        foreach load $loads {
            $load disconnect
            $load connect $output_net
        }
        [$inst findITerm A] connect $input_net
        [$inst findITerm X] connect $output_net
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set loads [list [$inst findITerm A]]
    }
}
