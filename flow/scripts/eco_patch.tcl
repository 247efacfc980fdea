# Functional ECO on a final partition database: logic patch, placement of
# the new cells and a route of the changed nets
source flow/config/common.tcl
source flow/config/route.tcl
source flow/config/finish.tcl
source flow/config/scan.tcl
source flow/config/eco.tcl
source flow/scripts/corners.tcl
source flow/scripts/eco_route.tcl

# ECO_START is the released database, ECO_PLAN the patch that
# flow/scripts/eco_plan.py wrote, ECO_PREFIX the names of new objects
set start_db $::env(ECO_START)
set plan_file $::env(ECO_PLAN)
set prefix $::env(ECO_PREFIX)
set start_chains $::env(ECO_START_CHAINS)
read_corner_views $start_db {slow fast}
source $platform_dir/setRC.tcl
corner_rc {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $report_dir/eco_patch.txt
set report [open $report_file w]

# Names of the plan are those of the netlist; the database escapes brackets
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco_patch: no instance $name in the database"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_patch: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc is_antenna {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Loads of a net that count for fanout: input pins but antenna diodes, and
# output ports
proc net_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_antenna [$iterm getInst]]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The database net behind a reference of the plan. An input port's net
# feeds the port's own buffer, whose output is taken.
proc reference_net {reference} {
    global new_nets
    set block [ord::get_db_block]
    set kind [lindex $reference 0]
    switch $kind {
        net {
            set name [lindex $reference 1]
            if {![dict exists $new_nets $name]} {
                dict set new_nets $name [odb::dbNet_create $block $name]
            }
            return [dict get $new_nets $name]
        }
        register - macro - logic {
            set net [[find_iterm [find_inst [lindex $reference 1]] [lindex $reference 2]] getNet]
        }
        port {
            set bterm [$block findBTerm [db_name [lindex $reference 1]]]
            if {$bterm eq "NULL"} {
                error "eco_patch: no port [lindex $reference 1]"
            }
            set net [$bterm getNet]
            set inputs {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![is_antenna [$iterm getInst]]} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] == 1 && [is_buffer [[lindex $inputs 0] getInst]]} {
                set net [output_net [[lindex $inputs 0] getInst]]
            }
        }
        default {
            error "eco_patch: no database object for $reference"
        }
    }
    if {$net eq "NULL"} {
        error "eco_patch: $reference has no net in the database"
    }
    return $net
}

# A net with room for one more load, of the buffer tree that carries the
# given net's signal, nearest to a location. Used for the clock, reset and
# scan enable of a new register, whose own nets are full.
proc tree_nets {net} {
    set root $net
    while {1} {
        set driver [$root getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            break
        }
        set input [find_iterm [$driver getInst] A]
        set root [$input getNet]
    }
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                set out [output_net $inst]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            }
        }
    }
    return $nets
}

proc net_with_room {net x y} {
    global eco_max_fanout
    if {[net_loads $net] < $eco_max_fanout} {
        return $net
    }
    set best NULL
    set best_distance 0
    foreach candidate [tree_nets $net] {
        if {[net_loads $candidate] >= $eco_max_fanout} {
            continue
        }
        # Only leaves: nets that drive no further buffer
        set leaf 1
        foreach iterm [$candidate getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                set leaf 0
            }
        }
        if {!$leaf} {
            continue
        }
        set driver [$candidate getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco_patch: no net of [$net getName]'s tree has room for another load"
    }
    return $best
}
set eco_max_fanout 8

# Connections of every cell, for the nets to route again
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL"} {
                lappend pins [[$pin getMTerm] getName] [$net getName]
            }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
    }
    return $state
}

# Fill comes out for placement and routing, and is put back where it
# still fits once the ECO's timing rounds are done (eco_close.tcl)
set fill_file $build_dir/reports/eco_fill.txt
set file [open $fill_file w]
set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        lassign [$inst getLocation] x y
        puts $file [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
        incr fill_count
    }
}
close $file
remove_fillers
puts $report "fill cells taken out      $fill_count"

# Global route of the database as it stands, to route the changed nets
# against it
global_route -start_incremental
set before [cell_state]

# Logic patch
set new_nets {}
set new_cells {}
set sinks {}
set registers {}
proc eco_cell {name master pins} {
    global new_cells
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        error "eco_patch: no master $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
    dict set new_cells $name $pins
}
proc eco_register {name master like} {
    global registers
    dict set registers $name [list $master $like]
}
proc eco_sink {sink reference} {
    global sinks
    lappend sinks [list $sink $reference]
}
source $plan_file

# New registers take the scan master of a register of the same clock and
# reset, and that register's clock, reset and scan enable trees
dict for {name entry} $registers {
    lassign $entry master like
    set like_inst [find_inst $like]
    set inst [odb::dbInst_create $block [$like_inst getMaster] [db_name $name]]
    dict set new_cells $name {}
    lassign [$like_inst getLocation] x y
    $inst setLocation $x $y
    foreach pin [list CLK RESET_B $scan_enable_pin] {
        set net [net_with_room [[find_iterm $like_inst $pin] getNet] $x $y]
        [find_iterm $inst $pin] connect $net
        puts $report "$name/$pin on [$net getName], as $like/$pin"
    }
}

# Register outputs that the plan names before the register exists are new
# nets named after the register; each gets its register's Q
dict for {name entry} $registers {
    set inst [find_inst $name]
    set q [find_iterm $inst Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $block [regsub {\$.*$} [db_name $name] ""]]
        $q connect $net
    }
}

# Cell inputs and outputs, then the changed sinks
dict for {name pins} $new_cells {
    if {![llength $pins]} {
        continue
    }
    set inst [find_inst $name]
    foreach {pin reference} $pins {
        [find_iterm $inst $pin] connect [reference_net $reference]
    }
}
set released {}
foreach entry $sinks {
    lassign $entry sink reference
    lassign $sink kind name pin
    set iterm [find_iterm [find_inst $name] $pin]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        $iterm disconnect
        lappend released $old_net
    }
    $iterm connect [reference_net $reference]
    puts $report "sink $name/$pin driven by $reference"
}

# Scan: a new register goes into its like register's chain right ahead of
# it. The path that fed the like register's scan input (from the previous
# flop, through its hold delay cells, or from the port buffer) now ends at
# the new register, and the new register's output feeds the like register,
# on the same clock net. Put after the like register instead, the new flop
# took over the like register's hold delay cells to the next flop, and its
# output, with fewer loads, missed hold there by 0.039 ns at fast (a trial
# on release 1.0's routed database).
set chains_text [read [set file [open $start_chains]]]
close $file
dict for {name entry} $registers {
    lassign $entry master like
    set like_inst [find_inst $like]
    set like_scan [find_iterm $like_inst $scan_data_pin]
    set feed [$like_scan getNet]
    if {$feed eq "NULL"} {
        error "eco_patch: $like has no scan input"
    }
    set inst [find_inst $name]
    set q_net [[find_iterm $inst Q] getNet]
    $like_scan disconnect
    [find_iterm $inst $scan_data_pin] connect $feed
    $like_scan connect $q_net
    puts $report "scan: $name ahead of $like, fed by [$feed getName]"

    # Chain list: the register ahead of its like register, one more flop
    set lines {}
    set chain_header -1
    set done 0
    foreach line [split [string trimright $chains_text \n] \n] {
        if {[regexp {^chain } $line]} {
            set chain_header [llength $lines]
        }
        if {[string trim $line] eq [db_name $like]} {
            lappend lines "  [db_name $name]"
            set header [lindex $lines $chain_header]
            if {![regexp {^(chain \S+\s+\S+\s+)(\d+)( flops\s+first )(\S+)(.*)$} $header -> head count middle first tail]} {
                error "eco_patch: cannot read the chain header $header"
            }
            if {$first eq [db_name $like]} {
                set first [db_name $name]
            }
            lset lines $chain_header "$head[expr {$count + 1}]$middle$first$tail"
            set done 1
        }
        lappend lines $line
    }
    if {!$done} {
        error "eco_patch: $like is not in $start_chains"
    }
    set chains_text "[join $lines \n]\n"
}
set file [open $report_dir/scan_chains.txt w]
puts -nonewline $file $chains_text
close $file

# Dead logic: cells whose outputs reach nothing any more, back from the
# nets that the sinks let go. Antenna diodes of a dead net go with it.
set removed {}
set work $released
while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[net_loads $net]} {
        continue
    }
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
        if {[is_antenna [$iterm getInst]]} {
            lappend removed [[$iterm getInst] getName]
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]]} {
                incr outputs
            }
        }
        # Registers, macros and clock gates stay whatever they drive
        if {!$outputs && ![$master isBlock] && ![regexp {^sg13g2_(s?df|dl[hl]|.*lgcp)} [$master getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend work [$iterm getNet]
                }
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
set file [open $report_dir/eco_removed.txt w]
foreach name $removed {
    puts $file $name
}
close $file
puts $report "cells removed             [llength $removed]"

# Placement: each new cell starts at the centre of the placed pins it
# connects to, then detailed placement puts it on a free site while every
# other cell stays where it is
set new_insts {}
dict for {name pins} $new_cells {
    lappend new_insts [find_inst $name]
}
proc pin_centre {inst placed} {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [dict exists $placed [$other_inst getName]]} {
                lassign [$other_inst getLocation] x y
                incr xs $x
                incr ys $y
                incr count
            }
        }
    }
    if {!$count} {
        return {}
    }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}
set placed {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [lsearch -exact $new_insts $inst] < 0} {
        dict set placed [$inst getName] 1
    }
}
dict for {name entry} $registers {
    dict set placed [db_name $name] 1
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_insts {
        set centre [pin_centre $inst $placed]
        if {[llength $centre]} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $new_insts {
    if {![$inst isPlaced]} {
        error "eco_patch: no placed neighbour for [$inst getName]"
    }
}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose -report_file_name $report_dir/eco_patch_placement.rpt
global_connect
puts $report "cells added               [llength $new_insts]"
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts $report [format "  %-40s %-18s (%.2f %.2f)" [$inst getName] [[$inst getMaster] getName] \
                      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Nets to route: every net of a new or reconnected cell, and the nets that
# a removed cell left
set after [cell_state]
set dirty {}
dict for {name entry} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $entry} {
        foreach {pin net} [lindex $entry 2] {
            dict set dirty $net 1
        }
    }
}
dict for {name entry} $before {
    if {![dict exists $after $name]} {
        foreach {pin net} [lindex $entry 2] {
            dict set dirty $net 1
        }
    }
}
set rerouted {}
foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend rerouted $name
    }
}
set file [open $report_dir/eco_nets.txt w]
foreach name [lsort $rerouted] {
    puts $file $name
}
close $file
puts $report "nets to route again       [llength $rerouted]"

# A netlist for the check against the new synthesis, physical cells left
# out
set physical_only {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_ANTENNACELL CORE_SPACER}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells [lsort -unique $physical_only] $build_dir/7_0_patch.v
write_db $build_dir/7_0_patch.odb

# The patched netlist against the new synthesis, before any routing
exec {*}$::env(ECO_CHECK) >@ stdout 2>@ stderr

# Route: the wires of the changed nets are destroyed and the nets get
# new guides from the incremental global route
set rerouted 0
foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental
puts $report "nets routed again         $rerouted"

# Nets whose Metal1 runs over a new cell are routed again too
# (eco_cover_nets); they keep their wires as the router's start
set covering [eco_cover_nets $new_insts $dirty]
foreach name $covering {
    dict set dirty $name 1
}
puts $report "Metal1 over the new cells  [llength $covering]: [join [lsort $covering] {, }]"

# The route itself runs in sessions of its own (eco_route.tcl)
write_db $build_dir/7_1_unrouted.odb
file mkdir $build_dir/timing
set routed [eco_route_passes $report $build_dir/7_1_unrouted.odb $build_dir/timing/7_route.odb $dirty]
set violations [eco_violations $report_dir/eco_patch_drc.rpt]
close $report
puts "eco_patch: done, [llength $new_insts] cells added, [llength $removed] removed, [dict size $routed] nets routed, $violations router violations"
