# Holds the placed top level to its floorplan and scan targets
# usage: sourced by check_floorplan.tcl when DESIGN is sardine_bin
source flow/config/sardine_bin.tcl

set database $build_dir/5_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}
set results {}

proc fail {message} {
    lappend ::failures $message
}
proc microns {units} {
    return [expr {$units / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Partitions: the 2x2 array, R0 or MX, on the site and row grid
set site_width 480
set row_height 3780
foreach {name quadrant} {u_part0 NW u_part1 NE u_part3 SW u_part2 SE} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition} {
        fail "no partition $name"
        continue
    }
    set box [$inst getBBox]
    set boxes($quadrant) $box
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fail "$name is in [$inst getOrient]"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        fail "$name is off the site and row grid"
    }
}
if {[array size boxes] == 4} {
    set checks [list \
        "west margin" [expr {[$boxes(NW) xMin] - [$die xMin]}] \
        "west margin" [expr {[$boxes(SW) xMin] - [$die xMin]}] \
        "north margin" [expr {[$die yMax] - [$boxes(NW) yMax]}] \
        "south margin" [expr {[$boxes(SW) yMin] - [$die yMin]}] \
        "vertical channel" [expr {[$boxes(NE) xMin] - [$boxes(NW) xMax]}] \
        "vertical channel" [expr {[$boxes(SE) xMin] - [$boxes(SW) xMax]}] \
        "horizontal channel" [expr {[$boxes(NW) yMin] - [$boxes(SW) yMax]}] \
        "horizontal channel" [expr {[$boxes(NE) yMin] - [$boxes(SE) yMax]}]]
    foreach {name space} $checks {
        if {$space <= 0 || $space > 40 * $dbu} {
            fail [format "%s of %.2f um, not within 0 to 40 um" $name [microns $space]]
        }
    }
    if {[$boxes(NW) xMin] != [$boxes(SW) xMin] || [$boxes(NE) xMin] != [$boxes(SE) xMin] || \
        [$boxes(NW) yMin] != [$boxes(NE) yMin] || [$boxes(SW) yMin] != [$boxes(SE) yMin]} {
        fail "partitions are not aligned in a 2x2 array"
    }
    set column_x [expr {max([$boxes(NE) xMax], [$boxes(SE) xMax]) + round($column_gap * $dbu)}]
    lappend results [format "channels: vertical %.2f, horizontal %.2f um" \
        [microns [expr {[$boxes(NE) xMin] - [$boxes(NW) xMax]}]] [microns [expr {[$boxes(NW) yMin] - [$boxes(SW) yMax]}]]]
} else {
    set column_x [$core xMax]
}

# Column, at least as wide as the keep-out, and its utilization over the
# column less the keep-out
set keepout [list [expr {[$die xMax] - round($keepout_size * $dbu)}] [$die yMin] [$die xMax] [expr {[$die yMin] + round($keepout_size * $dbu)}]]
set column_width [microns [expr {[$die xMax] - $column_x}]]
if {$column_width < $column_min_width} {
    fail [format "column of %.2f um, narrower than %.0f um" $column_width $column_min_width]
}
set column_area [expr {[microns [expr {[$core xMax] - $column_x}]] * [microns [$core dy]] - $keepout_size * $keepout_size}]
set column_cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
        fail "[$inst getName] is not placed"
    }
    if {[overlaps [$inst getBBox] {*}$keepout]} {
        fail "[$inst getName] lies in the keep-out"
    }
    if {[[$inst getBBox] xMin] >= $column_x && ![$master isFiller]} {
        set column_cell_area [expr {$column_cell_area + [microns [microns [$master getArea]]]}]
    }
}
set column_utilization_placed [expr {$column_cell_area / $column_area}]
lappend results [format "column %.2f um wide, utilization %.1f%% (target %.0f%%)" $column_width \
    [expr {100 * $column_utilization_placed}] [expr {100 * $column_utilization}]]
if {100 * abs($column_utilization_placed - $column_utilization) > $utilization_points} {
    fail [format "column utilization %.1f%% is more than %.0f point from %.0f%%" [expr {100 * $column_utilization_placed}] \
        $utilization_points [expr {100 * $column_utilization}]]
}

# Keep-out: a placement blockage, an obstruction on every layer below
# TopMetal1, and no supply wire under TopMetal1
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] && \
        [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3] && [$blockage getMaxDensity] == 0} {
        set blocked 1
    }
}
if {!$blocked} {
    fail "no placement blockage over the keep-out"
}
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] && \
        [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
foreach layer $keepout_layers {
    if {$layer ni $obstructed} {
        fail "no $layer obstruction over the keep-out"
    }
}
set top_level [[[ord::get_db_tech] findLayer TopMetal1] getRoutingLevel]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                set level [[$via getBottomLayer] getRoutingLevel]
            } else {
                set level [[$shape getTechLayer] getRoutingLevel]
            }
            if {$level < $top_level && [overlaps $shape {*}$keepout]} {
                fail "$net has wiring below TopMetal1 in the keep-out"
                break
            }
        }
    }
}

# Pins: links on the west edge in segment order, the memory port on the
# east edge above the keep-out, nothing in the keep-out
proc pin_box {bterm} {
    return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}
proc side {bterm} {
    global die
    set box [pin_box $bterm]
    if {[$box xMin] <= [$die xMin]} {return west}
    if {[$box xMax] >= [$die xMax]} {return east}
    if {[$box yMax] >= [$die yMax]} {return north}
    if {[$box yMin] <= [$die yMin]} {return south}
    return inside
}
foreach link {0 1 2 3} {
    set low($link) [$die yMax]
    set high($link) [$die yMin]
}
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
        fail "port $name has no pin"
        continue
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        fail "port $name is on $layer"
    }
    set box [pin_box $bterm]
    if {[overlaps $box {*}$keepout]} {
        fail "port $name lies in the keep-out"
    }
    if {[regexp {^ev([0-3])_} $name -> link]} {
        set wanted west
        set low($link) [expr {min($low($link), [$box yMin])}]
        set high($link) [expr {max($high($link), [$box yMax])}]
    } elseif {[string match mc_* $name] || [string match frame_state* $name]} {
        set wanted east
    } elseif {[regexp {^scan_(in|out)\[([0-9])\]$} $name -> direction chain]} {
        set wanted [expr {$chain < 4 || $chain == $top_chain ? "north" : "south"}]
    } elseif {$name in $west_middle_pins} {
        set wanted west
    } else {
        set wanted north
    }
    if {[side $bterm] ne $wanted} {
        incr misplaced
        puts "check_floorplan: $name on the [side $bterm] side, wanted $wanted"
    }
}
if {$misplaced} {
    fail "$misplaced ports off their side"
}
foreach {upper lower} {0 1 1 2 2 3} {
    if {$low($upper) <= $high($lower)} {
        fail "link $upper is not wholly north of link $lower"
    }
}

# Routing layers: Metal1 to TopMetal2, supply pins on TopMetal2 only
if {$top_signal_layers ne "Metal2-TopMetal2"} {
    fail "top signal layers are $top_signal_layers, not Metal2-TopMetal2"
}
foreach net {VDD VSS} {
    set layers {}
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    if {[lsort -unique $layers] ne "TopMetal2"} {
        fail "$net pins are on [lsort -unique $layers], not TopMetal2"
    }
}

# Scan: the top's chain through every one of its scan flops, and each
# partition's chains between their ports
proc port_net {name} {
    return [[[ord::get_db_block] findBTerm $name] getNet]
}

# Placement buffers long and wide nets and hold repair after the tree puts
# delay cells on them, so nets are traced through both.
proc is_buffer {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}]
}
proc root_net {net} {
    while {1} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] && [is_buffer [$pin getInst]]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}
proc loads {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [is_buffer [$pin getInst]]} {
            set output [[$pin getInst] findITerm X]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[loads [$output getNet]]
            }
        } else {
            lappend found $pin
        }
    }
    return $found
}
proc reaches_port {net name} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
            return 1
        }
    }
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [is_buffer [$pin getInst]]} {
            if {[reaches_port [[[$pin getInst] findITerm X] getNet] $name]} {
                return 1
            }
        }
    }
    return 0
}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match $scan_flop_pattern [$master getName]]} {
        incr scan_flops
    } elseif {[$master isSequential] && ![$master isBlock] && [$master getName] ne $clock_gate_master} {
        fail "[$inst getName] is not a scan flop"
    }
}
set net [port_net "$scan_in_port\[$top_chain\]"]
set length 0
set last ""
while {1} {
    set next ""
    foreach pin [loads $net] {
        if {[[$pin getMTerm] getName] eq $scan_data_pin && [string match $scan_flop_pattern [[[$pin getInst] getMaster] getName]]} {
            if {$next ne ""} {
                fail "chain $top_chain forks at net [$net getName]"
            }
            set next [$pin getInst]
        }
    }
    if {$next eq ""} {
        break
    }
    if {[root_net [[$next findITerm $scan_enable_pin] getNet]] ne [port_net $scan_enable_port]} {
        fail "[$next getName] has no scan enable"
    }
    set last $next
    incr length
    if {$length > $scan_flops} {
        fail "chain $top_chain loops"
        break
    }
    set net [[$next findITerm Q] getNet]
}
if {$last eq "" || ![reaches_port [[$last findITerm Q] getNet] "$scan_out_port\[$top_chain\]"]} {
    fail "chain $top_chain does not end on $scan_out_port\[$top_chain\]"
}
if {$length != $scan_flops} {
    fail "chain $top_chain holds $length of the top's $scan_flops scan flops"
}
lappend results "chain $top_chain on core_clk: $length flops"
foreach name $partition_instances {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    foreach bit {0 1} {
        set inner_in [root_net [[$inst findITerm "$scan_in_port\[$bit\]"] getNet]]
        set inner_out [[$inst findITerm "$scan_out_port\[$bit\]"] getNet]
        set found ""
        for {set chain 0} {$chain < $top_chain} {incr chain} {
            if {$inner_in eq [port_net "$scan_in_port\[$chain\]"] && [reaches_port $inner_out "$scan_out_port\[$chain\]"]} {
                set found $chain
            }
        }
        if {$found eq ""} {
            fail "$name chain $bit is not between a pair of scan ports"
        }
    }
}
set gates_off 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_master} {
        if {[root_net [[$inst findITerm $clock_gate_test_pin] getNet]] ne [port_net $test_mode_port]} {
            incr gates_off
        }
    }
}
if {$gates_off} {
    fail "$gates_off clock gates have no test enable from $test_mode_port"
}

foreach line $results {
    puts "check_floorplan: $line"
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "check_floorplan: FAIL $failure"
    }
    exit 1
}
puts "check_floorplan: PASS"
exit 0
