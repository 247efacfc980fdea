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
