# Scan chains and power grid of one level, as text for the hand-off
# usage: HANDOFF_OUT=DIR [BLOCK_CHAINS=FILE] openroad handoff_notes.tcl
source flow/config/common.tcl
source flow/config/scan.tcl

set out_dir $::env(HANDOFF_OUT)
file mkdir $out_dir
set database $build_dir/6_final.odb
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {units} {
    return [format %.2f [expr {$units / double($::dbu)}]]
}

# Scan chains
#
# The scan stage's report gives each chain's clock and members in name
# order, and the chains were stitched again by place after global
# placement. The order is therefore traced in the database, from each flop's
# scan input back through buffers to the flop, block pin or port that
# drives it.
proc source_of {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            error "handoff: no driver on [$net getName]"
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[[$inst getMaster] isBlock] || [llength $inputs] != 1} {
            return [list inst [$inst getName] [[$driver getMTerm] getName]]
        }
        set net [[lindex $inputs 0] getNet]
    }
}

# Chains of a report: {index {clock length flops}}
proc read_chains {path} {
    set chains {}
    set index ""
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^chain\s+([0-9]+)\s+(\S+)\s+([0-9]+) flops} $line -> index clock length]} {
            dict set chains $index [list $clock $length {}]
        } elseif {[regexp {^\s+(\S+)$} $line -> name] && [dict exists $chains $index]} {
            lassign [dict get $chains $index] clock length members
            dict set chains $index [list $clock $length [lappend members $name]]
        } elseif {[string trim $line] ne "" && ![string match "#*" $line]} {
            error "handoff: unread line in $path: $line"
        }
    }
    close $file
    if {![dict size $chains]} {
        error "handoff: no chain in $path"
    }
    return $chains
}
set chains [read_chains $report_dir/scan_chains.txt]

# Each flop's predecessor in its chain, and the port or flop at each end
set next {}
foreach inst [$block getInsts] {
    if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} {
        continue
    }
    set from [lrange [source_of [[$inst findITerm $scan_data_pin] getNet]] 0 1]
    if {[dict exists $next $from]} {
        error "handoff: $from drives the scan input of both [dict get $next $from] and [$inst getName]"
    }
    dict set next $from [$inst getName]
}

set chain_text {}
foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] clock length members
    set in_port "$scan_in_port\[$index\]"
    set out_port "$scan_out_port\[$index\]"
    set order {}
    set at [list port $in_port]
    while {[dict exists $next $at]} {
        set name [dict get $next $at]
        lappend order $name
        set at [list inst $name]
        if {[llength $order] > $length} {
            error "handoff: chain $index runs past its $length flops"
        }
    }
    set end [source_of [[$block findBTerm $out_port] getNet]]
    if {[lrange $end 0 1] ne [list inst [lindex $order end]]} {
        error "handoff: $out_port is driven by $end, not by the end of chain $index"
    }
    if {[llength $order] != $length || [lsort $order] ne [lsort $members]} {
        error "handoff: chain $index traces to [llength $order] flops that differ from the scan report's $length"
    }
    set text [format "chain %d  %-8s %5d flops  %s  %s\n" $index $clock $length $in_port $out_port]
    foreach name $order {
        append text "  $name\n"
    }
    dict set chain_text $index $text
}

# A block's chains come out on this level's scan ports, each joined to one
# of the block's own.
if {[info exists ::env(BLOCK_CHAINS)]} {
    set block_chains [read_chains $::env(BLOCK_CHAINS)]
    foreach port [$block getBTerms] {
        if {![regexp "^$scan_out_port\\\[(\[0-9\]+)\\\]\$" [$port getName] -> index] || [dict exists $chains $index]} {
            continue
        }
        lassign [source_of [$port getNet]] kind instance pin
        if {![regexp "^$scan_out_port\\\[(\[0-9\]+)\\\]\$" $pin -> inner] || ![dict exists $block_chains $inner]} {
            error "handoff: [$port getName] is driven by $instance $pin, not by a block's chain"
        }
        set in_pin [[$block findInst $instance] findITerm "$scan_in_port\[$inner\]"]
        if {[source_of [$in_pin getNet]] ne [list port "$scan_in_port\[$index\]"]} {
            error "handoff: $instance $scan_in_port\[$inner\] is not driven by $scan_in_port\[$index\]"
        }
        lassign [dict get $block_chains $inner] clock length members
        set text [format "chain %d  %-8s %5d flops  %s  %s  %s chain %d\n" $index $clock $length \
            "$scan_in_port\[$index\]" [$port getName] $instance $inner]
        foreach name $members {
            append text "  $instance/$name\n"
        }
        dict set chain_text $index $text
    }
}
foreach port [$block getBTerms] {
    if {[regexp "^$scan_out_port\\\[(\[0-9\]+)\\\]\$" [$port getName] -> index] && ![dict exists $chain_text $index]} {
        error "handoff: no chain ends at [$port getName]"
    }
}
set file [open $out_dir/scan_chains.txt w]
puts $file "# $design scan chains, traced in [file tail $database] from scan_in to scan_out"
foreach index [lsort -integer [dict keys $chain_text]] {
    puts -nonewline $file [dict get $chain_text $index]
}
close $file

# Power grid
#
# The settings come from the level's grid script; the straps, vias and pins
# are read from the supply nets. Straps are grouped by net, layer, direction
# and width, and a group's pitch is its most common distance between
# neighbouring centre lines.
if {$design eq "sardine_bin"} {
    source flow/config/sardine_bin.tcl
    set settings {rail_width die_strap_width die_strap_spacing die_strap_pitch die_strap_offset
        column_strap_width column_strap_pitch column_strap_offset channel_strap_width channel_strap_spacing}
} else {
    source flow/config/pdn.tcl
    set settings {rail_width top_strap_width top_strap_pitch top_strap_offset
        macro_strap_width macro_strap_pitch macro_strap_offset macro_halo}
}
set text "# $design power grid, straps and vias read from the supply nets of [file tail $database], in um\n\n"
append text "settings\n"
foreach name $settings {
    append text [format "  %-22s %s\n" $name [set $name]]
}

append text "\nstraps\n"
append text [format "  %-4s %-10s %-10s %7s %6s %8s %18s\n" net layer direction width count pitch "first to last"]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} {
        error "handoff: no special net $name"
    }
    set straps {}
    set vias {}
    set pads {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                dict incr vias "[[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set long [expr {max([$shape getDX], [$shape getDY])}]
            set short [expr {min([$shape getDX], [$shape getDY])}]
            if {$long < 10 * $short} {
                dict incr pads $layer
                continue
            }
            if {[$shape getDX] >= [$shape getDY]} {
                dict lappend straps [list $layer horizontal [$shape getDY]] [expr {([$shape yMin] + [$shape yMax]) / 2}]
            } else {
                dict lappend straps [list $layer vertical [$shape getDX]] [expr {([$shape xMin] + [$shape xMax]) / 2}]
            }
        }
    }
    foreach key [lsort [dict keys $straps]] {
        lassign $key layer direction width
        set centres [lsort -integer -unique [dict get $straps $key]]
        set steps {}
        for {set k 1} {$k < [llength $centres]} {incr k} {
            dict incr steps [expr {[lindex $centres $k] - [lindex $centres $k-1]}]
        }
        set pitch -
        if {[dict size $steps]} {
            set pitch [microns [lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]]
        }
        append text [format "  %-4s %-10s %-10s %7s %6d %8s %18s\n" $name $layer $direction [microns $width] \
            [llength $centres] $pitch "[microns [lindex $centres 0]] to [microns [lindex $centres end]]"]
    }
    lappend via_lines $name $vias $pads
}

append text "\nvias, and the short pads of via stacks\n"
foreach {name vias pads} $via_lines {
    foreach key [lsort [dict keys $vias]] {
        append text [format "  %-4s %-22s %7d\n" $name [join $key " to "] [dict get $vias $key]]
    }
    foreach layer [lsort [dict keys $pads]] {
        append text [format "  %-4s %-22s %7d\n" $name "$layer pads" [dict get $pads $layer]]
    }
}

append text "\npins\n"
append text [format "  %-4s %-10s %10s %10s %10s %10s\n" net layer x0 y0 x1 y1]
foreach name {VDD VSS} {
    foreach bterm [[$block findNet $name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                append text [format "  %-4s %-10s %10s %10s %10s %10s\n" $name [[$box getTechLayer] getName] \
                    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
            }
        }
    }
}
set file [open $out_dir/power_grid.txt w]
puts -nonewline $file $text
close $file
puts "handoff: $out_dir/scan_chains.txt and power_grid.txt"
