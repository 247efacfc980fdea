# Multi-corner views for the stages after placement

# Reads a database with the slow and fast views (or those named), each
# corner with its standard cells and its SRAMs
proc read_corner_views {database {corners {slow fast}}} {
    global cell_lib macro_lib
    read_db $database
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $cell_lib($corner)
        foreach lib $macro_lib($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

# Estimated wires at each loaded corner: the platform's layer and wire
# values, with capacitance scaled by corner (estimate_cap_scale in
# flow/config/common.tcl). The clean build of commit ae87003 read -0.751 ns
# at global route with the values unscaled and -2.164 ns once extracted
# and scaled for sign-off.
proc corner_rc {corners} {
    global platform_dir estimate_cap_scale
    set file [open $platform_dir/setRC.tcl]
    set lines [split [read $file] \n]
    close $file
    set values 0
    foreach corner $corners {
        set scale [dict get $estimate_cap_scale $corner]
        foreach line $lines {
            if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(-layer \S+|-signal|-clock)\s+-resistance (\S+)\s+-capacitance (\S+)\s*$} $line -> command target resistance capacitance]} {
                $command {*}$target -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
                incr values
            }
        }
    }
    if {$values < 7 * [llength $corners]} {
        error "corner_rc: read $values layer and wire values from $platform_dir/setRC.tcl"
    }
}

# Worst and total negative slack of one corner, setup (max) or hold (min)
proc corner_slack {corner side} {
    set worst 1e30
    set total 0.0
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    return [list $worst $total]
}

# Standard-cell area without fill and macros, and its share of the core
# less the macros, as the placement report counts them
proc cell_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getArea] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![$master isFiller]} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    return [list $cells [expr {100.0 * $cells / ($core_area - $macros)}]]
}

# Setup at slow and hold at fast in one mode of the SDC, appended to a
# report. The SDC is read again, so this comes after the stage's repairs.
proc report_mode_timing {report_file sdc_file mode title} {
    set ::sdc_mode $mode
    read_sdc $sdc_file
    set report [open $report_file a]
    puts $report "$title, mode $mode"
    lassign [corner_slack slow max] worst total
    puts $report [format "  setup at slow  WNS %8.3f ns  TNS %10.3f ns" $worst $total]
    lassign [corner_slack fast min] worst total
    puts $report [format "  hold at fast   WNS %8.3f ns  TNS %10.3f ns" $worst $total]
    lassign [corner_slack slow min] worst total
    puts $report [format "  hold at slow   WNS %8.3f ns  TNS %10.3f ns" $worst $total]
    close $report
}

# Groups of neighbours: items are {payload x y}, in database units. Along x,
# an item joins the first group whose bounding box stays within diameter
# with it and that holds fewer than max_size items. Returns
# {payloads xmin ymin xmax ymax} for each group. Used for the tree stage's
# far-register leaf buffers and the ECO's clock-leaf buffers.
proc location_groups {items diameter max_size} {
    set groups {}
    foreach item [lsort -real -index 1 $items] {
        lassign $item payload x y
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] payloads x0 y0 x1 y1
            if {[llength $payloads] < $max_size &&
                max($x1, $x) - min($x0, $x) <= $diameter && max($y1, $y) - min($y0, $y) <= $diameter} {
                lset groups $index [list [concat $payloads [list $payload]] [expr {min($x0, $x)}] \
                                        [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list [list $payload] $x $y $x $y]
        }
    }
    return $groups
}
