# Holds the placed partition and the flow's settings to the floorplan and scan targets
# usage: openroad scripts/check_floorplan.tcl, with DESIGN, BUILD_DIR, MEM_DIR
# and optionally CHECK_DB naming another database and CHECK_UTILIZATION its
# target
source flow/config/common.tcl
source flow/config/floorplan.tcl
source flow/config/scan.tcl

# Placed utilization must lie within one point of its target at either
# level, since a wider miss means the outline or the growth estimate that
# sized it is wrong.
set utilization_points 1.0

# The top level has targets of its own
if {$design eq "sardine_bin"} {
    source scripts/check_floorplan_top.tcl
}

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

# Utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set area [expr {[[$inst getMaster] getArea] / double($dbu * $dbu)}]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        if {![[$inst getMaster] isFiller]} {
            set cell_area [expr {$cell_area + $area}]
        }
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
            fail "[$inst getName] is not placed"
        }
    }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set placed_utilization [expr {$cell_area / ($core_area - $macro_area)}]

# A routed database is held to the utilization of the one it came from
# instead (CHECK_UTILIZATION, in percent): a functional ECO on a final
# database keeps the floorplan, and the tree stage, repair and the route
# have already added their cells.
if {[info exists ::env(CHECK_UTILIZATION)]} {
    set utilization [expr {$::env(CHECK_UTILIZATION) / 100.0}]
}
lappend results [format "utilization %.1f%% (target %.1f%%)" [expr {100 * $placed_utilization}] [expr {100 * $utilization}]]
if {100 * abs($placed_utilization - $utilization) > $utilization_points} {
    fail [format "utilization %.1f%% is more than %.0f point from %.0f%%" [expr {100 * $placed_utilization}] \
        $utilization_points [expr {100 * $utilization}]]
}

# Macros: one line store and four banks, R0 or MX, against the east edge,
# banks in facing pairs with pins on the shared channel
set banks {}
set line_stores {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $bank_master} {
        lappend banks $inst
    } elseif {$master eq $line_store_master} {
        lappend line_stores $inst
    } elseif {[[$inst getMaster] isBlock]} {
        fail "macro [$inst getName] ($master) has no place in the floorplan"
    }
}
if {[llength $banks] != 4 || [llength $line_stores] != 1} {
    fail "found [llength $line_stores] line stores and [llength $banks] banks, not 1 and 4"
}
foreach inst [concat $line_stores $banks] {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} {
        fail "[$inst getName] is in [$inst getOrient]"
    }
    if {[$core xMax] - [$box xMax] > 1.0 * $dbu} {
        fail "[$inst getName] is not against the east edge"
    }
    set halo [expr {round($macro_halo * $dbu)}]
    set keep_out([$inst getName]) [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $banks]
set orientations {}
foreach inst $stack {
    lappend orientations [$inst getOrient]
}
if {$orientations ne {MX R0 MX R0}} {
    fail "banks from the south are $orientations, not two facing pairs (MX R0 MX R0)"
}
foreach {lower upper} $stack {
    set channel [expr {([[$upper getBBox] yMin] - [[$lower getBBox] yMax]) / double($dbu)}]
    lappend results [format "pin channel %.2f um between %s and %s" $channel [$lower getName] [$upper getName]]
    if {$channel < $pin_channel || $channel > $pin_channel + 2 * $gcell_size} {
        fail [format "pin channel of %.2f um, outside %.2f to %.2f um" $channel $pin_channel [expr {$pin_channel + 2 * $gcell_size}]]
    }
}
foreach inst $line_stores {
    if {[$inst getOrient] ne "MX" || [[$inst getBBox] yMin] - [$core yMin] > 2 * $dbu} {
        fail "[$inst getName] is not at the south edge with its pins up (MX)"
    }
}

# Keep-outs: no cell inside a macro's halo
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach {name area} [array get keep_out] {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
        }
    }
}
if {$intruders} {
    fail "$intruders cells inside macro halos"
}

# Pin sides
proc side {bterm} {
    global block
    set die [$block getDieArea]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMin] <= [$die xMin]} {return west}
    if {[$box xMax] >= [$die xMax]} {return east}
    if {[$box yMax] >= [$die yMax]} {return north}
    if {[$box yMin] <= [$die yMin]} {return south}
    return inside
}
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set wanted ""
    foreach {sides patterns} [list west $west_pins east $east_pins north $north_pins] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $sides
            }
        }
    }
    if {[llength [$bterm getBPins]] == 0} {
        fail "port $name has no pin"
        continue
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        fail "port $name is on $layer"
    }
    if {$wanted eq "" || [side $bterm] ne $wanted} {
        incr misplaced
        puts "check_floorplan: $name on the [side $bterm] side, wanted [expr {$wanted eq {} ? {none} : $wanted}]"
    }
}
if {$misplaced} {
    fail "$misplaced ports off their side"
}

# Routing layers and supply pins
if {$signal_layers ne "Metal2-Metal5" || $clock_layers ne "Metal2-Metal5"} {
    fail "routing layers are $signal_layers and $clock_layers, not within Metal1 to Metal5"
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
    if {[lsort -unique $layers] ne "TopMetal1"} {
        fail "$net pins are on [lsort -unique $layers], not TopMetal1"
    }
}

# Scan chains, traced from each scan_in through the scan data pins
proc clock_root {net} {
    global clock_gate_master
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[[$driver getMaster] getName] ne $clock_gate_master} {
            set input ""
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    set input [$pin getNet]
                }
            }
            set net $input
        } else {
            set net [[$driver findITerm CLK] getNet]
        }
        if {$net eq ""} {
            return ""
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Placement repair buffers the scan nets and hold repair after the tree puts
# delay cells on them, so the chains are traced through both to the pins
# that they feed.
proc is_buffer {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}]
}

proc source_net {net} {
    while {1} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc loads {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        if {[is_buffer [$pin getInst]]} {
            set found [concat $found [loads [[[$pin getInst] findITerm X] getNet]]]
        } else {
            lappend found $pin
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} {
        incr scan_flops
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $clock_gate_master} {
        fail "[$inst getName] is not a scan flop"
    }
}
set chained 0
set index 0
foreach clock $chain_clocks {
    set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
    set length 0
    set last ""
    while {1} {
        set next ""
        foreach pin [loads $net] {
            if {[[$pin getMTerm] getName] eq $scan_data_pin && [string match $scan_flop_pattern [[[$pin getInst] getMaster] getName]]} {
                if {$next ne ""} {
                    fail "chain $index forks at net [$net getName]"
                }
                set next [$pin getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        set domain [clock_root [[$next findITerm CLK] getNet]]
        if {$domain ne $clock} {
            fail "chain $index ($clock) holds [$next getName] on $domain"
        }
        if {[source_net [[$next findITerm $scan_enable_pin] getNet]] ne [[$block findBTerm $scan_enable_port] getNet]} {
            fail "[$next getName] has no scan enable"
        }
        set last $next
        incr length
        if {$length > $scan_flops} {
            fail "chain $index loops"
            break
        }
        set net [[$next findITerm Q] getNet]
    }
    set out [$block findBTerm "$scan_out_port\[$index\]"]
    if {$last eq "" || [source_net [$out getNet]] ne [[$last findITerm Q] getNet]} {
        fail "chain $index does not end on $scan_out_port\[$index\]"
    } else {
        set driver_net [source_net [[$last findITerm D] getNet]]
        foreach pin [$driver_net getITerms] {
            if {[$pin isOutputSignal] && [string match $scan_flop_pattern [[[$pin getInst] getMaster] getName]]} {
                set source_clock [clock_root [[[$pin getInst] findITerm CLK] getNet]]
                if {$source_clock ne "" && $source_clock ne $clock} {
                    fail "chain $index ends on the synchronizer stage [$last getName]"
                }
            }
        }
    }
    lappend results "chain $index on $clock: $length flops"
    incr chained $length
    incr index
}
if {$chained != $scan_flops} {
    fail "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
}
set gates_off 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_master} {
        if {[source_net [[$inst findITerm $clock_gate_test_pin] getNet]] ne [[$block findBTerm $test_mode_port] getNet]} {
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
