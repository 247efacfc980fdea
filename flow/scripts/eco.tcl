# Timing ECO on a routed level, timed with extracted parasitics
source flow/config/common.tcl
source flow/config/route.tcl
source flow/config/finish.tcl
source flow/config/eco.tcl
source flow/scripts/corners.tcl
source flow/scripts/parasitics.tcl
source flow/scripts/port_buffers.tcl

# The top runs the same round with its own routing and repair settings and
# the partitions timed by their models. The partition's own steps (port
# registers' skew, synchronizer stages, Metal1 along the SRAMs) stay there.
set top_level [expr {$design eq "sardine_bin"}]
if {$top_level} {
    source flow/config/sardine_bin.tcl
    source flow/config/top_route.tcl
    set signal_layers $top_signal_layers
    set clock_layers $top_clock_layers
    set droute_bottom_layer $top_droute_bottom_layer
    set droute_top_layer $top_droute_top_layer
    set droute_antenna_rounds $top_droute_antenna_rounds
    set droute_end_iter $top_eco_droute_end_iter
    set antenna_diode $top_antenna_cell
    set slew_margin $top_groute_slew_margin
    set cap_margin $top_groute_cap_margin
    set repair_max_utilization $top_repair_max_utilization
}

# A later round starts from an earlier round's database (ECO_INPUT). With
# ECO_REROUTE_ONLY set a round repairs nothing and only routes again the
# nets that run on Metal1 along an SRAM's edge.
set eco_reroute_only [expr {[info exists ::env(ECO_REROUTE_ONLY)] && $::env(ECO_REROUTE_ONLY)}]
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build_dir/7_route.odb"}]
read_corner_views $eco_input {slow fast}
if {$top_level} {
    foreach corner {slow fast} {
        read_liberty -corner $corner $::env(VIEWS_DIR)/${partition}_$corner.lib
    }
}

# Port buffers
#
# Placement buffers every port. A buffer made here in the database stopped
# the round at its next timing query (EST-0104), so a port that meets logic
# without a buffer of its own stops the round before anything changes.
set block [ord::get_db_block]
set unbuffered {}
foreach direction {INPUT OUTPUT} {
    foreach {bterm loads} [unbuffered_ports $eco_port_buffer_skip $direction] {
        lappend unbuffered [$bterm getName]
    }
}
if {[llength $unbuffered]} {
    error "eco: ports that meet logic without a buffer of their own, which placement adds and the ECO stage does not: [join $unbuffered {, }]"
}

# A database from before name_port_net has ports whose nets another net's
# name shadows in the netlist. Those nets are renamed here, and the round
# starts from the renamed database, which its extraction reads.
if {[name_port_nets]} {
    set eco_input $build_dir/7_3_eco_named.odb
    write_db $eco_input
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set spef_file $build_dir/7_3_eco.spef
set report_file $report_dir/eco.txt
close [open $report_file w]
set drc_report $report_dir/droute_drc.rpt

# Extraction runs in a session of its own (extract.tcl), on the database
# as written, and this session reads its SPEF
set extractions 0
proc extracted_timing {title database} {
    global spef_file report_file sdc_file build_dir extractions
    set ::env(EXTRACT_DB) $database
    set ::env(EXTRACT_SPEF) $spef_file
    exec openroad -no_init -no_splash -exit -threads $::env(THREADS) \
        -log $build_dir/logs/7_3_eco_extract_[incr extractions].log flow/scripts/extract.tcl > /dev/null 2>@ stderr
    # Placement estimates first, which the extracted parasitics then replace
    # on every net they annotate. A net that repair changes or adds is
    # estimated again from placement; with no estimate at all, repair timed
    # new nets without wires (EST-0027), and route-6's and route-7's new
    # fanout buffers drove 246 and 286 fF once routed.
    estimate_parasitics -placement
    read_corner_spef $spef_file {slow fast}
    report_mode_timing $report_file $sdc_file shift $title
    report_mode_timing $report_file $sdc_file func $title
    set hold_ok 1
    foreach mode {shift func} {
        set ::sdc_mode $mode
        read_sdc $sdc_file
        foreach corner {slow fast} {
            if {[lindex [corner_slack $corner min] 0] < 0} {
                set hold_ok 0
            }
        }
    }
    return [list [lindex [corner_slack slow max] 0] $hold_ok]
}

# Clock pins of a synchronizer's stages in the receiving domain (chain and
# q; d is the sending register)
proc synchronizer_clock_pins {synchronizer} {
    set pins {}
    foreach cell [get_cells -quiet "$synchronizer.chain*"] {
        lappend pins [get_full_name $cell]/CLK
    }
    foreach cell [get_cells -quiet "$synchronizer.q*"] {
        lappend pins [get_full_name $cell]/CLK
    }
    if {![llength $pins]} {
        error "eco: no stages found for $synchronizer"
    }
    return $pins
}

# The wires between a synchronizer's stages. They are held through the
# electrical and setup repair. Hold repair needs them free, because in
# shift mode they also feed other registers' scan inputs, and a delayed
# synchronizer's first stage needs hold delay on its own scan input (the
# previous stage's wire of another synchronizer); the check after repair
# makes sure that every stage's D input keeps its driver.
proc synchronizer_nets {} {
    set nets {}
    foreach cell [get_cells -quiet "*_sync.chain*"] {
        lappend nets [get_nets -of_objects [get_pins [get_full_name $cell]/Q]]
    }
    if {![llength $nets]} {
        error "eco: no synchronizer stage found"
    }
    return $nets
}
proc synchronizer_drivers {} {
    set drivers {}
    foreach cell [concat [get_cells -quiet "*_sync.chain*"] [get_cells -quiet "*_sync.q*"]] {
        set name [get_full_name $cell]
        set pins [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/D]] -filter "direction == output"]
        if {[llength $pins] != 1} {
            error "eco: the D input of $name has [llength $pins] drivers"
        }
        dict set drivers $name [get_full_name $pins]
    }
    if {![dict size $drivers]} {
        error "eco: no synchronizer stage found"
    }
    return $drivers
}
proc check_synchronizer_stages {before} {
    set after [synchronizer_drivers]
    dict for {name driver} $before {
        if {[dict get $after $name] ne $driver} {
            error "eco: [dict get $after $name] came between $driver and $name"
        }
    }
    puts "eco: [dict size $after] synchronizer stages driven as before"
}

# Nets on Metal1 along an SRAM's edge
#
# The router keeps Metal1 wires 0.18 um from an SRAM's top and bottom edge,
# where the SRAM's own Metal1 needs 0.22 um along a run of over 1 um (M1.e):
# route-4's reroute left two such wires, which sign-off's drc found. Metal1
# is blocked in a band along those edges (macro_metal1_bands), and nets that
# already have a Metal1 wire in a band are routed again.
set macro_band 0.5
proc macro_metal1_bands {} {
    global macro_band
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer Metal1]
    set band [expr {round($macro_band * $dbu)}]
    set bands {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach {y0 y1} [list [expr {[$box yMin] - $band}] [$box yMin] [$box yMax] [expr {[$box yMax] + $band}]] {
            odb::dbObstruction_create $block $layer [$box xMin] $y0 [$box xMax] $y1
            lappend bands [list [$box xMin] $y0 [$box xMax] $y1]
        }
    }
    return $bands
}
proc metal1_band_nets {def_file bands} {
    write_def $def_file
    set file [open $def_file]
    set in_nets 0
    set net ""
    set banded {}
    while {[gets $file line] >= 0} {
        if {[regexp {^NETS } $line]} {
            set in_nets 1
        } elseif {[regexp {^END NETS} $line]} {
            break
        } elseif {$in_nets} {
            if {[regexp {^\s*- (\S+)} $line -> name]} {
                set net $name
            }
            if {[regexp {(?:NEW|ROUTED) Metal1 \( (\d+) (\d+) [^)]*\) \( (\d+|\*) (\d+|\*)} $line -> x0 y0 x1 y1]} {
                if {$x1 eq "*"} {
                    set x1 $x0
                }
                if {$y1 eq "*"} {
                    set y1 $y0
                }
                foreach band $bands {
                    lassign $band bx0 by0 bx1 by1
                    if {max($x0, $x1) > $bx0 && min($x0, $x1) < $bx1 && max($y0, $y1) > $by0 && min($y0, $y1) < $by1} {
                        dict set banded $net 1
                    }
                }
            }
        }
    }
    close $file
    file delete $def_file
    if {!$in_nets} {
        error "eco: no NETS section in $def_file"
    }
    return [dict keys $banded]
}

# Registers behind a data port, by the timer's own fan-in and fan-out.
# Clock, reset and static ports are left out (eco_skew_skip_ports).
proc port_registers {} {
    global eco_skew_skip_ports
    set inputs {}
    set outputs {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set skipped 0
        foreach pattern $eco_skew_skip_ports {
            if {[string match $pattern $name]} {
                set skipped 1
            }
        }
        if {$skipped} {
            continue
        }
        # The supply ports stop the timer's fan-in search (signal 11)
        switch [get_property $port direction] {
            input {lappend inputs $port}
            output {lappend outputs $port}
        }
    }
    set registers {}
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                      [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
        dict set registers [get_full_name $cell] 1
    }
    return $registers
}

# Port registers on extracted parasitics
#
# Sign-off holds every register on a port path within 0.5 ns of its clock's
# mean arrival, scan ports included. The tree stage reaches the registers
# behind data ports only, so the first register of a chain, behind scan_in,
# can stay early (route-2: u_link_fifo.u_core_alive_sync.q[0], det_clk,
# 0.94 ns). Registers behind every port but the clocks, resets and static
# test and identity inputs are measured here, by the timer's own fan-in and
# fan-out, and each early one gets buffers ahead of its clock pin until it
# is within eco_skew_target of the mean.
proc port_skew_buffers {round} {
    global eco_skew_target eco_skew_buffer eco_skew_buffer_delay eco_skew_max_buffers report_file
    set block [ord::get_db_block]
    set registers [port_registers]
    set added 0
    set delayed {}
    set report [open $report_file a]
    foreach clock {core_clk det_clk} {
        lassign [::clock_arrival::measure $clock] name latencies means
        set mean [dict get $means slow]
        dict for {pin corners} $latencies {
            set inst_name [get_full_name [$pin instance]]
            if {![dict exists $registers $inst_name] || ![dict exists $corners slow]} {
                continue
            }
            set early [expr {($mean - [dict get $corners slow]) * 1e9}]
            if {$early <= $eco_skew_target} {
                continue
            }
            set count [expr {min($eco_skew_max_buffers, int(ceil(($early - $eco_skew_target) / $eco_skew_buffer_delay)))}]
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
            if {$inst eq "NULL"} {
                error "eco: no instance $inst_name in the database"
            }
            lassign [$inst getLocation] x y
            set dbu [$block getDbUnitsPerMicron]
            # A synchronizer's stages are each delayed as much, or hold
            # repair puts delay cells between them (route-3)
            set pin_names [list [get_full_name $pin]]
            if {[regexp {^(.*_sync)\.(chain|q)\[} $inst_name -> synchronizer]} {
                if {[dict exists $delayed $synchronizer]} {
                    continue
                }
                dict set delayed $synchronizer 1
                set pin_names [synchronizer_clock_pins $synchronizer]
            }
            foreach pin_name $pin_names {
                for {set index 1} {$index <= $count} {incr index} {
                    insert_buffer -buffer_cell $eco_skew_buffer -load_pins [get_pins $pin_name] \
                        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                        -buffer_name eco_skew_${round}_${added} -net_name eco_skew_net_${round}_${added}
                    incr added
                }
            }
            puts $report [format "ECO round %d: %s %.3f ns before the %s mean at slow, %d buffers ahead of %d clock pins" \
                              $round $inst_name $early $clock $count [llength $pin_names]]
        }
    }
    close $report
    puts "eco: $added port-skew buffers"
}

# Port registers late on their clock's mean
#
# Useful skew may delay a port register's clock up to eco_skew_target after
# its clock's mean arrival. Until route-14 its window left out the
# registers behind part_id, which sign-off's clocks check counts: 24 of
# u_packet_split.packet_bytes came out up to 1.107 ns after core_clk's mean
# at slow, with 0.9 ns of setup slack left at their inputs. Each port
# register later than the mean by more than eco_skew_target loses the
# round's own delay cells ahead of its clock pin (eco_useful_*), nearest the
# pin first, until it is within eco_skew_target, or has none left.
proc late_port_registers {} {
    set registers [port_registers]
    set late {}
    foreach clock {core_clk det_clk} {
        lassign [::clock_arrival::measure $clock] name latencies means
        if {![dict exists $means slow]} {
            continue
        }
        set mean [expr {[dict get $means slow] * 1e9}]
        dict for {pin corners} $latencies {
            set inst_name [get_full_name [$pin instance]]
            if {![dict exists $registers $inst_name] || ![dict exists $corners slow]} {
                continue
            }
            set late_by [expr {[dict get $corners slow] * 1e9 - $mean}]
            if {$late_by > $::eco_skew_target} {
                dict set late [get_full_name $pin] [list $clock $mean $late_by]
            }
        }
    }
    return $late
}

# Late port registers with a delay cell of the ECO right ahead of their
# clock pin. Only those can be mended by a round: route-17 ran its fifth
# and sixth rounds for cfg_req registers that had none.
proc removable_late_registers {} {
    set count 0
    dict for {pin_name entry} [late_port_registers] {
        set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] == 1 && [string match eco_useful_* [get_full_name [$driver instance]]]} {
            incr count
        }
    }
    return $count
}

# The cells are chosen from each one's own delay and removed before the
# incremental global route starts: removed inside it, the first removal
# stopped the route (GRT-0703), with or without the nets' wires and guides.
# Their nets' wires are destroyed; the net that keeps the register's clock
# pin keeps its guides, which reached the first removed cell, placed at the
# register, and the detailed router routes it again. Returns the cells,
# nearest the pin first.
proc plan_late_skew_cells {} {
    global eco_skew_target report_file
    set block [ord::get_db_block]
    set plan {}
    set report [open $report_file a]
    dict for {pin_name entry} [late_port_registers] {
        lassign $entry clock mean late_by
        set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
        if {[llength $pin] != 1} {
            error "eco: no pin $pin_name"
        }
        set cells {}
        set left $late_by
        set load $pin
        while {$left > $eco_skew_target} {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"]
            if {[llength $driver] != 1} {
                break
            }
            set cell [$driver instance]
            set cell_name [get_full_name $cell]
            if {![string match eco_useful_* $cell_name]} {
                break
            }
            set input [get_pins -of_objects $cell -filter "direction == input"]
            set delay [expr {[get_property $driver arrival_max_rise] - [get_property $input arrival_max_rise]}]
            lappend cells [list $cell_name [get_property $cell ref_name] $delay]
            set left [expr {$left - $delay}]
            set load $input
        }
        foreach item $cells {
            lappend plan [lindex $item 0]
        }
        puts $report [format "ECO round: %s %.3f ns after the %s mean at slow, %s" $pin_name $late_by $clock \
                          [expr {[llength $cells] ? "delay cells to remove: [join $cells {, }], about [format %.3f $left] ns after it then" : "no delay cell of the ECO ahead of it"}]]
    }
    close $report
    foreach cell_name $plan {
        set inst [$block findInst $cell_name]
        if {$inst eq "NULL"} {
            error "eco: no instance $cell_name in the database"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    return $plan
}

# The resizer bypasses each planned cell and keeps the parasitics
# consistent; cells deleted in the database directly stopped the round
# (EST-0104). With no name, or one that matches nothing, remove_buffers
# would take every buffer, the tree too, so each removal is counted.
proc remove_late_skew_cells {plan} {
    set block [ord::get_db_block]
    foreach cell_name $plan {
        if {$cell_name eq "" || [$block findInst $cell_name] eq "NULL"} {
            error "eco: no instance '$cell_name' to remove"
        }
        set count [llength [$block getInsts]]
        remove_buffers $cell_name
        if {[llength [$block getInsts]] != $count - 1} {
            error "eco: removing $cell_name changed [expr {$count - [llength [$block getInsts]]}] cells"
        }
    }
    puts "eco: [llength $plan] delay cells removed ahead of late port registers"
}

# Useful skew on extracted parasitics
#
# A register whose setup check fails at slow in the functional mode, and
# whose own outgoing paths have slack to give, gets delay cells ahead of its
# clock pin. On route-5 the worst endpoints were u_mlp.offset_z8, at the end
# of a ripple carry of some forty gates (-1.77 ns), clocked 0.76 ns before
# their launching registers u_mlp.fraction7 by a shallower gated branch,
# while their own outgoing paths had 3.2 ns to spare. The delay asked for is
# the miss plus eco_useful_skew_margin, and at most the outgoing slack less
# that margin. A register behind a data port may move only up to
# eco_skew_target after its clock's mean arrival, which sign-off's clocks
# check bounds. Macros, clock gates and synchronizer stages are left alone.
# Cells are added one at a time, and the clock pin's arrival is timed again
# after each. Hold repair follows in the same round.
proc useful_skew_buffers {round} {
    global eco_useful_skew_margin eco_useful_skew_cells eco_useful_skew_max_cells eco_skew_target report_file
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set port_regs [port_registers]
    set means {}
    foreach clock {core_clk det_clk} {
        lassign [::clock_arrival::measure $clock] name latencies clock_means
        # A clock with no register at this level (det_clk at the top) has no mean
        if {[dict exists $clock_means slow]} {
            dict set means $clock [expr {[dict get $clock_means slow] * 1e9}]
        }
    }
    set candidates {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $path endpoint]
        if {![regexp {^(.*)/D$} [get_full_name $pin] -> inst_name]} {
            continue
        }
        if {[regexp {_sync\.(chain|q|d)\[} $inst_name]} {
            continue
        }
        dict set candidates $inst_name [expr {-[get_property $path slack]}]
    }
    set added 0
    set moved 0
    set report [open $report_file a]
    dict for {inst_name miss} $candidates {
        set clock_pin [get_pins $inst_name/CLK]
        if {[llength $clock_pin] != 1} {
            continue
        }
        set clocks [get_property $clock_pin clocks]
        if {[llength $clocks] != 1} {
            continue
        }
        set clock [get_full_name $clocks]
        set outgoing [find_timing_paths -path_delay max -corner slow -from $clock_pin -group_path_count 1]
        set room [expr {[llength $outgoing] ? [get_property [lindex $outgoing 0] slack] - $eco_useful_skew_margin : 1e9}]
        set arrival [get_property $clock_pin arrival_max_rise]
        if {[dict exists $port_regs $inst_name] && [dict exists $means $clock]} {
            set room [expr {min($room, [dict get $means $clock] + $eco_skew_target - $arrival)}]
        }
        set wanted [expr {min($miss + $eco_useful_skew_margin, $room)}]
        if {$wanted < 0.05} {
            puts $report [format "ECO round %d: %s misses by %.3f ns, no room to delay its clock (%.3f ns)" \
                              $round $inst_name $miss $room]
            continue
        }
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL"} {
            error "eco: no instance $inst_name in the database"
        }
        lassign [$inst getLocation] x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set target [expr {$arrival + $wanted}]
        set cells {}
        while {[llength $cells] < $eco_useful_skew_max_cells} {
            set now [get_property [get_pins $inst_name/CLK] arrival_max_rise]
            set left [expr {$target - $now}]
            set cell_type ""
            foreach {candidate delay} $eco_useful_skew_cells {
                if {$left >= 0.75 * $delay} {
                    set cell_type $candidate
                    break
                }
            }
            if {$cell_type eq ""} {
                break
            }
            insert_buffer -buffer_cell $cell_type -load_pins [get_pins $inst_name/CLK] -location $location \
                -buffer_name eco_useful_${round}_${added} -net_name eco_useful_net_${round}_${added}
            lappend cells $cell_type
            incr added
        }
        if {[llength $cells]} {
            incr moved
        }
        set now [get_property [get_pins $inst_name/CLK] arrival_max_rise]
        puts $report [format "ECO round %d: %s misses by %.3f ns, outgoing room %.3f ns, clock delayed %.3f ns by %s" \
                          $round $inst_name $miss $room [expr {$now - $arrival}] [join $cells " "]]
    }
    close $report
    puts "eco: useful skew, $added cells ahead of $moved clock pins"
}

# Clock pins at the end of long leaf wires
#
# top-route-6's sign-off read two clock pins over 150 ps of slew at typical
# (mc_cmd_addr[17] and [18], 171 ps; 0.210 ns at slow): their leaf buffer
# clkbuf_5_22_0__11091_ stood 620 um away. Each clock pin whose slew at
# slow exceeds eco_clock_leaf_slew, on a net that a buffer drives, is moved
# behind a new buffer (eco_clock_leaf_buffer) at the centre of such pins of
# that net. Returns the number of buffers added.
proc slow_clock_pins {} {
    global eco_clock_leaf_slew clock_gate_masters
    set block [ord::get_db_block]
    set slow_pins {}
    foreach pin [get_pins -quiet -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {$slew <= $eco_clock_leaf_slew} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $net] != 1 || [llength $driver] != 1 ||
            ![string match sg13g2_buf_* [get_property [$driver instance] ref_name]]} {
            continue
        }
        # A leaf that an earlier round buffered is left alone: route-17 put
        # a buffer on the same two leaves in each of five rounds, the slew
        # stayed and the port registers behind them drifted 0.35 ns later.
        if {[string match eco_clock_leaf_* [get_full_name [$driver instance]]]} {
            continue
        }
        set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
        if {$inst eq "NULL"} {
            error "eco: no instance for [get_full_name $pin]"
        }
        # A clock gate keeps its clock pin on the tree's leaf: route-23's
        # first round put a leaf buffer ahead of the packet splitter's gate,
        # and all 52 registers behind it then arrived 0.246 ns later, up to
        # 0.778 ns after core_clk's mean against sign-off's 0.5 ns.
        if {[[$inst getMaster] getName] in $clock_gate_masters} {
            continue
        }
        set box [$inst getBBox]
        dict lappend slow_pins [get_full_name $net] \
            [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $slew]
    }
    return $slow_pins
}

proc split_long_clock_leaves {round} {
    global eco_clock_leaf_slew eco_clock_leaf_buffer eco_clock_leaf_group_diameter report_file
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set added 0
    set report [open $report_file a]
    dict for {net_name entries} [slow_clock_pins] {
        # One buffer for each group of neighbours: route-17 put one at the
        # centre of a leaf's slow pins 800 um apart, which left both ends
        # as slow as before.
        set items {}
        foreach entry $entries {
            lassign $entry pin px py slew
            lappend items [list $entry $px $py]
        }
        foreach group [location_groups $items [expr {$eco_clock_leaf_group_diameter * $dbu}] 8] {
            set loads {}
            set x 0.0
            set y 0.0
            set names {}
            foreach entry [lindex $group 0] {
                lassign $entry pin px py slew
                lappend loads $pin
                set x [expr {$x + $px}]
                set y [expr {$y + $py}]
                lappend names [format "%s (%.3f ns)" [get_full_name $pin] $slew]
            }
            set count [llength $loads]
            set location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
            insert_buffer -buffer_cell $eco_clock_leaf_buffer -load_pins $loads -location $location \
                -buffer_name eco_clock_leaf_${round}_$added -net_name eco_clock_leaf_net_${round}_$added
            puts $report [format "ECO round %d: clock net %s, %s added at (%.1f %.1f) for its pins over %.3f ns at slow: %s" \
                              $round $net_name $eco_clock_leaf_buffer {*}$location $eco_clock_leaf_slew [join $names {, }]]
            incr added
        }
    }
    close $report
    puts "eco: $added clock leaf buffers"
    return $added
}

# Drivers of the pins over the slew or capacitance limit, or within
# eco_electrical_margin of it, one size up
#
# On extracted parasitics, electrical repair found route-7's 13 slew and 46
# capacitance violations and changed nothing, since it times the nets it
# repairs by their placement estimate, where they are within the limits.
# Sign-off then read 12 slew and 2 capacitance pins over at slow (worst
# _41427_/Y, 2.93 ns against 2.51). Each pin that the timer reports over a
# limit at slow has the cell that drives its net replaced by the next
# stronger cell of the same function, or, where the library has none, a
# buffer beside it that drives its loads. Sign-off read route-13's and
# route-14's registers up to 1% over the capacitance limit where this
# round's timer had them just within it, so pins within eco_electrical_margin
# of a limit count as over it. Returns the number of changes.
proc electrical_drivers {} {
    global eco_upsize_instances eco_electrical_margin eco_electrical_pins
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_count $eco_electrical_pins -digits 4
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+([-0-9.]+)\s+\((VIOLATED|MET)\)} $line -> pin_name limit slack]} {
            continue
        }
        if {$slack >= $eco_electrical_margin * $limit} {
            continue
        }
        # Names hold brackets, which a pattern reads as a class: the pin is
        # found among its cell's pins by its full name
        if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_part]} {
            continue
        }
        set pin {}
        foreach candidate [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $inst_part]]] {
            if {[get_full_name $candidate] eq $pin_name} {
                set pin $candidate
            }
        }
        if {[llength $pin] != 1} {
            error "eco: no pin $pin_name"
        }
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        }
        if {[llength $driver] == 1} {
            dict set drivers [get_full_name [$driver instance]] 1
        }
    }
    foreach inst_name $eco_upsize_instances {
        dict set drivers $inst_name 1
    }
    return $drivers
}

# Drivers of slow stages on paths that miss setup
#
# Setup repair in a round sizes and adds no buffer, and the library has no
# larger o21ai or nor2 than those on route-15's worst paths, from mi_data[25]
# to u_accumulator.bank[0].u_sram.wdata[25] and [57] (-0.308 and -0.196 ns
# at sign-off's capacitance): _40614_ (o21ai_1, 123 fF, slew 1.19 ns) and
# _58905_ (nor2_2, 236 fF, 1.61 ns, 1.71 ns of delay). Each cell output on
# a path that misses setup at slow whose slew exceeds eco_path_slew is
# returned, to be sized up or buffered as the electrical drivers are.
proc slow_path_drivers {} {
    global eco_path_slew
    set drivers {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set name [get_full_name $pin]
            if {![regexp {^(.*)/([^/]+)$} $name -> inst_name]} {
                continue
            }
            set cell_pin {}
            foreach candidate [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $inst_name]]] {
                if {[get_full_name $candidate] eq $name} {
                    set cell_pin $candidate
                }
            }
            if {[llength $cell_pin] == 1 && [get_property $cell_pin direction] eq "output" &&
                [get_property $cell_pin slew_max] > $eco_path_slew} {
                dict set drivers $inst_name 1
            }
        }
    }
    return $drivers
}

proc upsize_electrical_drivers {round {drivers {}} {reason "drives a pin over a limit"}} {
    global report_file eco_electrical_buffer
    if {![dict size $drivers]} {
        set drivers [electrical_drivers]
    }
    set replaced 0
    set buffered 0
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set report [open $report_file a]
    foreach inst_name [dict keys $drivers] {
        set cell [get_cells [string map {[ \\[ ] \\]} $inst_name]]
        set master [get_property $cell ref_name]
        set larger {}
        if {[regexp {^(sg13g2_.*)_(\d+)$} $master -> family size]} {
            foreach lib_cell [get_lib_cells */${family}_*] {
                if {[regexp "^${family}_(\\d+)\$" [get_name $lib_cell] -> other] && $other > $size} {
                    lappend larger [list $other [get_name $lib_cell]]
                }
            }
        }
        if {[llength $larger]} {
            set target [lindex [lsort -integer -index 0 $larger] 0 1]
            replace_cell $cell $target
            puts $report "ECO round $round: $inst_name $reason, $master replaced by $target"
            incr replaced
            continue
        }
        # No larger size: a buffer beside the driver takes over its loads
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $output] != 1} {
            puts $report "ECO round $round: $inst_name ($master) $reason and is left as it is"
            continue
        }
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $eco_electrical_buffer -load_pins $loads \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_electrical_${round}_$buffered -net_name eco_electrical_net_${round}_$buffered
        puts $report "ECO round $round: $inst_name ($master) $reason and has no larger size, $eco_electrical_buffer inserted for its [llength $loads] loads"
        incr buffered
    }
    close $report
    puts "eco: $replaced drivers sized up, $buffered buffered ($reason)"
    return [expr {$replaced + $buffered}]
}

# Connections of every cell: master, location and the net on each pin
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

# A round repairs setup and hold on extracted parasitics, legalizes the new
# and resized cells alone, and routes again only the nets whose pins
# changed: every net of a new, resized, moved or reconnected cell, and the
# nets that a removed cell left. Their wires are destroyed and they get new
# guides from an incremental global route; every other wire is kept. A
# round that rerouted the whole block took two hours on route-2 and ended
# with 221 violations (runs/route-3.rst). A session runs one round; a
# second round starts from the first one's database (ECO_INPUT).
set rounds_run 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    lassign [extracted_timing "extracted parasitics, before ECO round $round" $eco_input] setup_worst hold_ok
    # A round runs while timing misses, a port register is late, a clock
    # pin's slew is high, or a pin is over or near an electrical limit
    if {$setup_worst >= 0 && $hold_ok && !$eco_reroute_only && ![dict size [electrical_drivers]] &&
        ![dict size [slow_clock_pins]] && ($top_level || ![removable_late_registers])} {
        break
    }

    set before [cell_state]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus LOCKED
        }
    }
    # Each pass plans from the cells' delays; a register that is still
    # late after one is planned again
    for {set pass 0} {!$top_level && !$eco_reroute_only && $pass < 3} {incr pass} {
        set plan [plan_late_skew_cells]
        if {![llength $plan]} {
            break
        }
        remove_late_skew_cells $plan
    }
    global_route -start_incremental
    set synchronizer_inputs [expr {$top_level ? {} : [synchronizer_drivers]}]
    if {!$eco_reroute_only} {
        split_long_clock_leaves $round
        if {!$top_level} {
            port_skew_buffers $round
        }
        if {$eco_useful_skew} {
            useful_skew_buffers $round
        }
        set held_nets [expr {$top_level ? {} : [synchronizer_nets]}]
        if {[llength $held_nets]} {
            set_dont_touch $held_nets
        }
        foreach cell $eco_dont_use {
            set_dont_use [get_lib_cells */$cell]
        }
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization
        upsize_electrical_drivers $round
        set slow_drivers [slow_path_drivers]
        if {[dict size $slow_drivers]} {
            upsize_electrical_drivers $round $slow_drivers "drives a slow stage of a path that misses setup"
        }
        repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $repair_tns_percent \
            -max_utilization $repair_max_utilization {*}$eco_setup_repair_options
        if {[llength $held_nets]} {
            unset_dont_touch $held_nets
        }
        repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
        set ::sdc_mode shift
        read_sdc $sdc_file
        repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
        set ::sdc_mode func
        read_sdc $sdc_file
    }
    if {!$top_level} {
        check_synchronizer_stages $synchronizer_inputs
    }

    # Resized cells stay locked with the rest, and detailed placement then
    # left 244 of them overlapping their neighbours on route-3
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $name] &&
            [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    global_connect

    # Nets to route again
    set after [cell_state]
    set changed 0
    set dirty {}
    dict for {name entry} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $entry} {
            incr changed
            foreach {pin net} [lindex $entry 2] {
                dict set dirty $net 1
            }
        }
    }
    dict for {name entry} $before {
        if {![dict exists $after $name]} {
            incr changed
            foreach {pin net} [lindex $entry 2] {
                dict set dirty $net 1
            }
        }
    }
    set banded [expr {$top_level ? {} : [metal1_band_nets $build_dir/7_3_eco_wires.def [macro_metal1_bands]]}]
    foreach name $banded {
        dict set dirty $name 1
    }
    set rerouted 0
    foreach name [dict keys $dirty] {
        set net [$block findNet $name]
        if {$net eq "NULL" && $name in $banded} {
            error "eco: no net $name in the database"
        }
        # Repair can leave a changed net without its wire already
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr rerouted
        }
    }
    global_route -end_incremental
    puts "eco: round $round, $changed new, changed or removed cells, $rerouted nets rerouted ([llength $banded] for Metal1 along an SRAM)"
    set report [open $report_file a]
    puts $report "ECO round $round: $changed new, changed or removed cells, wires of $rerouted nets destroyed and routed again, [llength $banded] of them for Metal1 along an SRAM"
    close $report

    # The router reads the clock tree's double-spacing rules (CTS_NDR_*)
    # back as Metal1 spacing violations to the rails at the clock pins, and
    # reroutes about 70 of the tree's nets in every round whatever changed.
    # Nets that the round leaves alone route without their rule and get it
    # back before the database is written.
    set held_rules {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && ![dict exists $dirty [$net getName]]} {
            lappend held_rules $net $rule
            $net setNonDefaultRule NULL
        }
    }

    set_routing_layers -signal $droute_bottom_layer-$droute_top_layer -clock $clock_layers
    set drc_report $report_dir/eco_drc.rpt
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $droute_end_iter
    for {set antenna_round 0} {$antenna_round < $droute_antenna_rounds && [check_antennas]} {incr antenna_round} {
        repair_antennas $antenna_diode -iterations 1
        detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $droute_end_iter
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {net rule} $held_rules {
        $net setNonDefaultRule $rule
    }
    incr rounds_run
    write_db $build_dir/7_3_eco.odb
}
if {$rounds_run == 0} {
    file copy -force $eco_input $build_dir/7_3_eco.odb
    # eco_rounds.sh stops at this line
    set report [open $report_file a]
    puts $report "nothing left to repair"
    close $report
}
if {$round > $eco_rounds} {
    extracted_timing [expr {$eco_rounds ? "extracted parasitics, after ECO round $eco_rounds" : "extracted parasitics, no ECO round"}] \
        $build_dir/7_3_eco.odb
}
file delete $spef_file

set file [open $drc_report]
set violations [regexp -all {violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
set report [open $report_file a]
puts $report [format "router violations  %d" $violations]
puts $report [format "antenna nets       %d" $antennas]
close $report
