# Scan chains reordered by location, at the end of global placement at both levels
source flow/config/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_port {name index} {
    set block [ord::get_db_block]
    foreach candidate [list "$name\[$index\]" "$name\\\[$index\\\]"] {
        set port [$block findBTerm $candidate]
        if {$port ne "NULL"} {
            return $port
        }
    }
    error "scan_stitch: no port $name\[$index\]"
}

proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            return [$pin getNet]
        }
    }
    error "scan_stitch: [$inst getName] drives no net"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {port} {
    set box [$port getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Sum of Manhattan distances between consecutive flops, in um
proc chain_length {chain} {
    global dbu
    set total 0
    set previous [centre [lindex $chain 0]]
    foreach inst [lrange $chain 1 end] {
        set here [centre $inst]
        incr total [distance $previous $here]
        set previous $here
    }
    return [expr {$total / double($dbu)}]
}

# From scan_in to the first flop and from the last flop to scan_out, in um
proc port_legs {chain index} {
    global dbu scan_in_port scan_out_port
    set start [distance [port_centre [scan_port $scan_in_port $index]] [centre [lindex $chain 0]]]
    set finish [distance [centre [lindex $chain end]] [port_centre [scan_port $scan_out_port $index]]]
    return [expr {($start + $finish) / double($dbu)}]
}

proc scan_loads {net} {
    global scan_data_pin scan_flop_pattern
    set found {}
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getName] eq $scan_data_pin && [string match $scan_flop_pattern [[[$pin getInst] getMaster] getName]]} {
            lappend found [$pin getInst]
        }
    }
    return $found
}

# Chains as the scan stage left them, traced from each scan_in that feeds
# a flop of this level. At the top the partitions' scan_in ports lead into
# the blocks and are left alone.
set chain_indices {}
foreach port [$block getBTerms] {
    set name [string map {\\ ""} [$port getName]]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index] && $base eq $scan_in_port} {
        lappend chain_indices $index
    }
}
set chain_indices [lsort -integer $chain_indices]

set total_flops 0
foreach inst [$block getInsts] {
    if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} {
        incr total_flops
    }
}

set chains {}
foreach index $chain_indices {
    set net [[scan_port $scan_in_port $index] getNet]
    set chain {}
    while {1} {
        set next [scan_loads $net]
        if {[llength $next] > 1} {
            error "scan_stitch: chain $index forks at net [$net getName]"
        }
        if {![llength $next]} {
            break
        }
        lappend chain $next
        if {[llength $chain] > $total_flops} {
            error "scan_stitch: chain $index loops"
        }
        set net [output_net $next]
    }
    if {![llength $chain]} {
        continue
    }
    if {[[scan_port $scan_out_port $index] getNet] ne $net} {
        error "scan_stitch: chain $index does not end on $scan_out_port\[$index\]"
    }
    lappend chains $index
    set members($index) $chain
    foreach inst $chain {
        set chain_of([$inst getName]) $index
    }
}
if {![llength $chains]} {
    error "scan_stitch: no scan chain found"
}
if {[array size chain_of] != $total_flops} {
    error "scan_stitch: [expr {$total_flops - [array size chain_of]}] of $total_flops scan flops are on no chain"
}

# A synchronizer's first stage takes its data from a flop of another chain,
# which is another clock domain. No chain may end on one, because scan_out
# would then load the unsettled stage.
proc first_stage {inst} {
    global chain_of
    foreach pin [[[$inst findITerm D] getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            set source [[$pin getInst] getName]
            return [expr {[info exists chain_of($source)] && $chain_of($source) != $chain_of([$inst getName])}]
        }
    }
    return 0
}

# A flop whose output already drives a port. Ending a chain there puts
# scan_out on the port's own net, and the netlist writer then names that net
# after one port and the flop's net after the other, which makes a loop.
proc drives_port {inst} {
    global scan_out_port
    foreach pin [[output_net $inst] getBTerms] {
        if {![string match "$scan_out_port*" [$pin getName]]} {
            return 1
        }
    }
    return 0
}

# Nearest neighbour over a grid of bins. The search goes out ring by ring
# until no closer flop can lie further out, or the rings leave the grid.
set bin_size [expr {20 * $dbu}]

proc ring_bins {column row ring} {
    if {$ring == 0} {
        return [list $column,$row]
    }
    set found {}
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        lappend found $i,[expr {$row - $ring}] $i,[expr {$row + $ring}]
    }
    for {set j [expr {$row - $ring + 1}]} {$j < $row + $ring} {incr j} {
        lappend found [expr {$column - $ring}],$j [expr {$column + $ring}],$j
    }
    return $found
}

proc nearest_order {flops start} {
    global bin_size
    set columns {}
    set rows {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set where($inst) [list $x $y]
        lappend bins([expr {$x / $bin_size}],[expr {$y / $bin_size}]) $inst
        lappend columns [expr {$x / $bin_size}]
        lappend rows [expr {$y / $bin_size}]
    }
    set columns [lsort -integer $columns]
    set rows [lsort -integer $rows]

    set order {}
    lassign $start x y
    while {[llength $order] < [llength $flops]} {
        set column [expr {$x / $bin_size}]
        set row [expr {$y / $bin_size}]
        set last_ring [expr {max($column - [lindex $columns 0], [lindex $columns end] - $column,
            $row - [lindex $rows 0], [lindex $rows end] - $row)}]
        set best ""
        for {set ring 0} {$ring <= $last_ring} {incr ring} {
            foreach key [ring_bins $column $row $ring] {
                if {![info exists bins($key)]} {
                    continue
                }
                foreach inst $bins($key) {
                    lassign $where($inst) u v
                    set distance [expr {abs($u - $x) + abs($v - $y)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $inst
                        set best_distance $distance
                    }
                }
            }
            if {$best ne "" && $best_distance <= $ring * $bin_size} {
                break
            }
        }

        lassign $where($best) x y
        set key [expr {$x / $bin_size}],[expr {$y / $bin_size}]
        set bins($key) [lsearch -all -inline -not -exact $bins($key) $best]
        if {![llength $bins($key)]} {
            unset bins($key)
        }
        lappend order $best
    }
    return $order
}

# Nearest neighbour leaves the chain's end wherever the search ran out.
# Reversing the tail from the flop that brings the end closest to scan_out
# shortens the last leg, which would otherwise cross the block.
proc end_towards {chain finish} {
    while {1} {
        set end [centre [lindex $chain end]]
        set best 0
        set best_gain 0
        set previous [centre [lindex $chain 0]]
        for {set k 1} {$k < [llength $chain] - 1} {incr k} {
            set here [centre [lindex $chain $k]]
            set gain [expr {[distance $previous $here] + [distance $end $finish] - [distance $previous $end] - [distance $here $finish]}]
            if {$gain > $best_gain} {
                set best $k
                set best_gain $gain
            }
            set previous $here
        }
        if {!$best} {
            return $chain
        }
        set chain [concat [lrange $chain 0 $best-1] [lreverse [lrange $chain $best end]]]
    }
}

# Restitch each chain, scan_in to scan_out
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set report [open $report_dir/scan_stitch.txt w]
foreach index $chains {
    set before [chain_length $members($index)]
    set legs_before [port_legs $members($index) $index]
    set chain [nearest_order $members($index) [port_centre [scan_port $scan_in_port $index]]]
    set chain [end_towards $chain [port_centre [scan_port $scan_out_port $index]]]

    set last [llength $chain]
    while {$last > 0 && ([first_stage [lindex $chain $last-1]] || [drives_port [lindex $chain $last-1]])} {
        incr last -1
    }
    if {$last == 0} {
        error "scan_stitch: chain $index holds only synchronizer first stages and port registers"
    }
    set chain [concat [lrange $chain 0 $last-2] [lrange $chain $last end] [lindex $chain $last-1]]

    set previous [[scan_port $scan_in_port $index] getNet]
    foreach inst $chain {
        set pin [$inst findITerm $scan_data_pin]
        $pin disconnect
        $pin connect $previous
        if {[[$inst findITerm $scan_enable_pin] getNet] ne $scan_enable} {
            error "scan_stitch: [$inst getName] has no scan enable"
        }
        set previous [output_net $inst]
    }
    set port [scan_port $scan_out_port $index]
    $port disconnect
    $port connect $previous

    set after [chain_length $chain]
    set line [format "chain %d  %5d flops  flop to flop %7.0f um before, %7.0f um after  port legs %5.0f um before, %5.0f um after" \
        $index [llength $chain] $before $after $legs_before [port_legs $chain $index]]
    puts "scan_stitch: $line"
    puts $report $line
    foreach inst $chain {
        puts $report "  [$inst getName]"
    }
}
close $report
