# Constraint reading and placed-timing reports, shared by both levels

# Reads an SDC, writing every object query that matches nothing to a report,
# and returns how many there were
proc read_checked_sdc {sdc_file report_file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    set ::unmatched {}
    foreach query $queries {
        rename $query sdc_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [sdc_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                lappend ::unmatched "QUERY $args"
            }
            return $found
        }]
    }
    set status [catch {read_sdc $sdc_file} message]
    foreach query $queries {
        rename ::$query ""
        rename sdc_$query ::$query
    }
    if {$status} {
        error $message
    }
    set report [open $report_file w]
    puts $report [join $::unmatched \n]
    close $report
    return [llength $::unmatched]
}

# Worst and total negative setup slack by capture clock, recovery and
# bounded paths included, and the 20 worst endpoints
proc report_placed_timing {report_dir title} {
    set rows {}
    foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[catch {get_full_name [get_property $end endpoint_clock]} clock] || $clock eq ""} {
            set clock unclocked
        }
        lappend rows [list [get_property $end slack] $clock [get_full_name [get_property $end endpoint]] \
            [get_full_name [get_property $end startpoint]]]
    }

    array set worst {}
    array set total {}
    array set failing {}
    array set endpoints {}
    foreach row $rows {
        lassign $row slack clock
        if {![info exists worst($clock)]} {
            set worst($clock) $slack
            set total($clock) 0.0
            set failing($clock) 0
            set endpoints($clock) 0
        }
        incr endpoints($clock)
        set worst($clock) [expr {min($worst($clock), $slack)}]
        if {$slack < 0} {
            set total($clock) [expr {$total($clock) + $slack}]
            incr failing($clock)
        }
    }
    set report [open $report_dir/place_timing.txt w]
    puts $report $title
    foreach clock [lsort [array names worst]] {
        puts $report [format "%-10s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d of %d" $clock $worst($clock) \
            $total($clock) $failing($clock) $endpoints($clock)]
    }
    puts $report [format "%-10s WNS %8.3f ns  TNS %10.3f ns" design [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    close $report

    set report [open $report_dir/place_endpoints.txt w]
    puts $report $title
    puts $report [format "%9s  %-10s  %-60s  %s" slack clock endpoint startpoint]
    foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
        lassign $row slack clock endpoint startpoint
        puts $report [format "%9.3f  %-10s  %-60s  %s" $slack $clock $endpoint $startpoint]
    }
    close $report

    set fields {slew cap input_pins fanout}
    report_checks -path_delay max -format full_clock_expanded -fields $fields -digits 3 > $report_dir/place_worst_path.txt
    report_checks -path_delay min -format full_clock_expanded -fields $fields -digits 3 > $report_dir/place_worst_hold.txt
    return [array get worst]
}

# repair_timing can string dozens of one-input rebuffer cells in series on
# a side branch and then fail on the path through them. Finds every rebuffer
# cell that drives or is driven by another one, removes those chains and
# returns how many cells went. remove_buffers with no names strips every
# buffer of the design, the clock tree too, so it only runs on a list.
proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set chained {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
                continue
            }
            foreach other [[$pin getNet] getITerms] {
                if {[$other isOutputSignal] && [string match rebuffer* [[$other getInst] getName]]} {
                    lappend chained [$inst getName] [[$other getInst] getName]
                }
            }
        }
    }
    set chained [lsort -unique $chained]
    if {[llength $chained]} {
        remove_buffers {*}$chained
    }
    return [llength $chained]
}
