# Flat timing of sardine_bin with every partition instance in full, one mode and corner a session
# usage: sta scripts/flat_timing.tcl, with the FLAT_* variables that make flat-timing sets
source flow/config/common.tcl
source flow/config/sardine_bin.tcl
source flow/scripts/parasitics.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) eq "1"}]
set top_netlist $::env(FLAT_TOP_NETLIST)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set out_dir $::env(FLAT_OUT)
set name ${mode}_$corner
set summary $out_dir/$name.txt
file delete -force $summary

proc fail {message} {
    puts "flat_timing: FAIL $::name $message"
    exit 1
}

# Inputs
if {$mode ni {func shift}} {
    fail "unknown mode $mode"
}
if {$corner ni {slow fast}} {
    fail "unknown corner $corner"
}
set inputs [list $top_netlist $partition_netlist $cell_lib($corner) {*}$macro_lib($corner) flow/sdc/sardine_bin.sdc]
if {!$estimate} {
    set top_spef $::env(FLAT_TOP_SPEF)
    set partition_spef $::env(FLAT_PARTITION_SPEF)
    lappend inputs $top_spef $partition_spef
}
foreach file $inputs {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}

# Design, one corner
read_liberty $cell_lib($corner)
foreach lib $macro_lib($corner) {
    read_liberty $lib
}
read_verilog $partition_netlist
read_verilog $top_netlist
if {[catch {link_design sardine_bin} message]} {
    fail "link: $message"
}
foreach instance $partition_instances {
    if {[get_cells -quiet $instance] eq ""} {
        fail "no instance $instance"
    }
}

# Parasitics of each level, the partition's once for every instance
if {!$estimate} {
    # Each level's SPEF with the corner's capacitance, as sign-off reads it
    set scaled [corner_spef $top_spef $corner]
    read_spef $scaled
    file delete $scaled
    set scaled [corner_spef $partition_spef $corner]
    foreach instance $partition_instances {
        read_spef -path $instance $scaled
    }
    file delete $scaled
    set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
    set report [open $out_dir/${name}_annotation.rpt w]
    puts $report $annotation
    close $report
    if {![regexp {Found \d+ unannotated drivers} $annotation] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "cannot read the annotation report: $annotation"
    }

    # An output left open in the netlist (the 2P macros' port A data) is alone
    # on its net and has nothing to time.
    set section ""
    set unannotated 0
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
            continue
        }
        if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> pin_name]} {
            set net [get_nets -quiet -of_objects [get_pins $pin_name]]
            if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] > 1} {
                incr unannotated
            }
        }
    }
    # Missing parasitics fail the run, but the paths are still timed and
    # written, so that the figures show what the rest of the layout gives.
    if {$unannotated || $partial} {
        set annotation_failure "$unannotated unannotated and $partial partially annotated drivers (${name}_annotation.rpt)"
    }
    set ::clock_tree_built 1
}

# Constraints: the top's, and the partitions' own crossing bound. The top SDC
# leaves the crossings to the partition, whose SDC bounds every path between
# core_clk and det_clk to the shorter period without clock latency. The top
# has no det_clk register, so the same clock-wide bound holds flat.
#
# The port budgets count from the mean clock arrival at the top's own
# registers (at_mean_arrival in the SDC). Flat, the partitions' registers
# would join that mean and move every port budget by their tree's insertion
# delay (top-route-4: det_clk, which has no register at the top, 2.0 ns
# later than at sign-off). The SDC is read here with a reference that counts
# the top's registers only, as the hierarchical sign-off does.
proc flat_at_mean_arrival {clock} {
    global partition_instances
    # Before the mean, as the sign-off helper does: the clocks are
    # propagated once the tree is built (every database timed here)
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return [list -clock $clock]
    }
    set_propagated_clock [all_clocks]
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set name [get_full_name $pin]
        set inside 0
        foreach instance $partition_instances {
            if {[string match $instance/* $name]} {
                set inside 1
            }
        }
        if {!$inside} {
            lappend pins [list $name [get_property $pin arrival_max_rise]]
        }
    }
    if {![llength $pins]} {
        return [list -clock $clock]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
    set ranked [lsort -real -index 0 [lmap pin $pins {list [expr {abs([lindex $pin 1] - $mean)}] [lindex $pin 0]}]]
    set reference [lindex $ranked 0 1]
    puts "flat_timing: $clock port budgets from $reference, [llength $pins] top registers, mean arrival [format %.3f $mean] ns"
    return [list -clock $clock -reference_pin [get_pins $reference]]
}
set file [open flow/sdc/sardine_bin.sdc]
set sdc_text [read $file]
close $file
if {![regsub -all {\[at_mean_arrival } $sdc_text {[flat_at_mean_arrival } sdc_text]} {
    fail "no at_mean_arrival found in flow/sdc/sardine_bin.sdc"
}
set flat_sdc $out_dir/${name}.sdc
set file [open $flat_sdc w]
puts $file "# flow/sdc/sardine_bin.sdc with the port budgets counted from the top's registers (scripts/flat_timing.tcl)"
puts -nonewline $file $sdc_text
close $file
set ::env(SIGNOFF_MODE) $mode
source $flat_sdc
set crossing_bound [expr {min($core_period, $det_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks det_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks det_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks det_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks det_clk]

# Setup at the slow corner only, hold at both
set checks {max min}
if {$corner eq "fast"} {
    set checks {min}
}
set lines {}
set violated 0
foreach check $checks {
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    foreach group [lsort [sta::path_group_names]] {
        set worst [find_timing_paths -path_delay $check -path_group [list $group] -group_path_count 1]
        if {![llength $worst]} {
            continue
        }
        set wns [[lindex $worst 0] slack]
        set tns 0.0
        set count 0
        if {$wns < 0} {
            foreach end [find_timing_paths -path_delay $check -path_group [list $group] -group_path_count 1000000 \
                             -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
                set tns [expr {$tns + [$end slack]}]
                incr count
            }
            set violated 1
        }
        lappend lines [format "%-6s %-5s %-5s %-16s %9.3f %10.3f %7d" $mode $corner $kind [string map {" " _} $group] \
                           [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] $count]
    }
}
if {![llength $lines]} {
    fail "no timed path"
}

# Worst paths and the constraints as read
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $out_dir/${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $out_dir/${name}_hold.rpt
check_setup -verbose > $out_dir/${name}_check_setup.rpt

set status [expr {$estimate ? "ESTIMATE" : ($violated || [info exists annotation_failure] ? "FAIL" : "PASS")}]
set file [open $summary w]
puts $file "# mode corner check group wns_ns tns_ns violating_endpoints"
foreach line $lines {
    puts $file $line
}
if {[info exists annotation_failure]} {
    puts $file "parasitics $annotation_failure"
}
puts $file "status $status"
close $file
foreach line $lines {
    puts "flat_timing: $line"
}
if {[info exists annotation_failure]} {
    puts "flat_timing: FAIL $name $annotation_failure"
}
puts "flat_timing: $status $name"
if {$status eq "FAIL"} {
    exit 1
}
exit 0
