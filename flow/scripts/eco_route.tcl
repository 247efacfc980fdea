# Detailed route and antenna repair of the functional ECO

# The router changes only the nets that it is given. Every other routed net
# is held for the time of each detailed route: its wire is detached from it,
# and the net turns special with the same shapes as special wires, which
# the router keeps as they are and routes round. Afterwards each held net
# gets its own wire back, unchanged. With the wires of the whole block
# free, eco1-1's route moved 166 nets beside the patch's 69, with 397
# violations after the router's first pass.
#
# The shapes of a wire: its segments and vias as the database gives them,
# and its patches (decoder RECT), whose offsets from the path's last point
# the decoder leaves in the wire's data.
proc eco_wire_to_swire {wire swire} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set first 1
    set point {}
    set shapes 0
    while {1} {
        set op [$decoder next]
        switch $op {
            0 - 1 - 2 {
                # PATH, JUNCTION, SHORT: a new path on the decoder's layer
                set layer [$decoder getLayer]
                set first 1
            }
            3 {
                # VWIRE: a virtual wire has no shape
                set first 1
            }
            4 - 5 {
                # POINT, POINT_EXT: a segment from the path's last point
                set point [lrange [$decoder getPoint] 0 1]
                if {$first} {
                    set first 0
                } else {
                    set shape [$wire getShape [$decoder getJunctionId]]
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
                    incr shapes
                }
            }
            6 - 7 {
                # VIA, TECH_VIA
                set shape [$wire getShape [$decoder getJunctionId]]
                lassign [$shape getViaXY] x y
                if {$op == 7} {
                    set via [$shape getTechVia]
                } else {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y COREWIRE
                set layer [$decoder getLayer]
                set point [list $x $y]
                set first 0
                incr shapes
            }
            8 {
                # RECT: four offsets from the last point
                set id [$decoder getJunctionId]
                lassign $point x y
                set box {}
                foreach offset {0 1 2 3} base [list $x $y $x $y] {
                    lappend box [expr {$base + [$wire getData [expr {$id + $offset}]]}]
                }
                odb::dbSBox_create $swire $layer {*}$box COREWIRE
                incr shapes
            }
            12 {
                break
            }
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $shapes
}

# The nets that the router's violation report names, as the database
# holds them (brackets escaped)
proc eco_violation_nets {drc_report} {
    set file [open $drc_report]
    set text [read $file]
    close $file
    set nets {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        dict set nets $name 1
    }
    return [dict keys $nets]
}

proc eco_violations {drc_report} {
    set file [open $drc_report]
    set count [regexp -all {violation type} [read $file]]
    close $file
    return $count
}

# A detailed route of the nets in the dict route_nets, with every other
# routed net held. The router's first run in a session makes pin access
# only for the pins of the nets that it routes, and a later run in the same
# session keeps it: the pins of a net that was held in the first run then
# have no access (DRT-0215, then DRT-0218 on the net). So a route that sets
# held nets free runs in a session of its own (eco_route_passes). The
# database keeps access points from the release's route, and the router's
# write-back of new ones stopped on them (signal 11 in
# dbITerm::setAccessPoint), so they are cleared before the session's first
# route. Returns the number of nets held.
set eco_access_cleared 0
proc eco_hold_nets {route_nets} {
    global eco_access_cleared
    set block [ord::get_db_block]
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $route_nets [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        eco_wire_to_swire $wire $swire
        $wire detach
        $net setSpecial
        # The router reads every net's guides and stops on those of a
        # special net (DRT-0218): they are kept aside and put back in their
        # order
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        $net clearGuides
        lappend held $net $wire $swire $guides
    }
    if {!$eco_access_cleared} {
        foreach inst [$block getInsts] {
            foreach iterm [$inst getITerms] {
                $iterm clearPrefAccessPoints
            }
        }
        set eco_access_cleared 1
    }
    puts "eco_route: [expr {[llength $held] / 4}] nets held, [dict size $route_nets] free"
    return $held
}

proc eco_release_nets {held} {
    foreach {net wire swire guides} $held {
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
        # A new guide goes first in the net's list
        foreach entry [lreverse $guides] {
            lassign $entry layer via_layer x1 y1 x2 y2 congested jumper term
            set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $term
        }
    }
}

proc eco_held_route {route_nets droute_args} {
    set held [eco_hold_nets $route_nets]
    detailed_route {*}$droute_args
    eco_release_nets $held
    return [expr {[llength $held] / 4}]
}

# Routed nets outside the dict skip with a Metal1 shape over one of the
# given cells. A held wire counts for the router as fixed as the cells'
# pins, so it checks neither against the other: in a trial the router
# ended clean and sign-off found a held net's Metal1 wire across a new
# cell's output and supply pins. Such nets are routed, never held.
proc eco_cover_nets {insts skip} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $boxes]} {
        return {}
    }
    set nets {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [dict exists $skip $name]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        if {[eco_wire_covers $wire $boxes]} {
            lappend nets $name
        }
    }
    return $nets
}

# Whether a wire has a Metal1 segment, patch or Via1 inside one of the
# boxes
proc eco_wire_covers {wire boxes} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set first 1
    set point {}
    set covers 0
    while {!$covers} {
        set op [$decoder next]
        set shape {}
        switch $op {
            0 - 1 - 2 {
                set layer [$decoder getLayer]
                set first 1
            }
            3 {
                set first 1
            }
            4 - 5 {
                set point [lrange [$decoder getPoint] 0 1]
                if {$first} {
                    set first 0
                } elseif {[$layer getName] eq "Metal1"} {
                    set dbshape [$wire getShape [$decoder getJunctionId]]
                    set shape [list [$dbshape xMin] [$dbshape yMin] [$dbshape xMax] [$dbshape yMax]]
                }
            }
            6 - 7 {
                set dbshape [$wire getShape [$decoder getJunctionId]]
                set via [expr {$op == 7 ? [$dbshape getTechVia] : [$dbshape getVia]}]
                if {[[$via getBottomLayer] getName] eq "Metal1"} {
                    set shape [list [$dbshape xMin] [$dbshape yMin] [$dbshape xMax] [$dbshape yMax]]
                }
                set layer [$decoder getLayer]
                set point [lrange [$dbshape getViaXY] 0 1]
                set first 0
            }
            8 {
                if {[$layer getName] eq "Metal1"} {
                    set id [$decoder getJunctionId]
                    lassign $point x y
                    foreach offset {0 1 2 3} base [list $x $y $x $y] {
                        lappend shape [expr {$base + [$wire getData [expr {$id + $offset}]]}]
                    }
                }
            }
            12 {
                break
            }
        }
        if {[llength $shape]} {
            lassign $shape sx1 sy1 sx2 sy2
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
                    set covers 1
                    break
                }
            }
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $covers
}

# Held nets back to their own wires and guides, by name; returns the rest
# of the held list
proc eco_unhold_nets {held names} {
    set rest {}
    set back {}
    foreach {net wire swire guides} $held {
        if {[lsearch -exact $names [$net getName]] >= 0} {
            lappend back $net $wire $swire $guides
        } else {
            lappend rest $net $wire $swire $guides
        }
    }
    eco_release_nets $back
    return $rest
}

# Nets with a non-default rule that are not in the dict keep lose it for
# the router's time: the router reads the clock tree's spacing rules back
# as violations at the clock pins (as in eco.tcl). Returns what
# eco_restore_rules puts back.
proc eco_hold_rules {keep} {
    set held_rules {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && ![dict exists $keep [$net getName]]} {
            lappend held_rules $net $rule
            $net setNonDefaultRule NULL
        }
    }
    return $held_rules
}
proc eco_restore_rules {held_rules} {
    foreach {net rule} $held_rules {
        $net setNonDefaultRule $rule
    }
}

# Antenna repair with the route stage's margin on the ratio, and a held
# route after each repair that adds a diode, of the nets in keep and those
# that the repair gives a diode or whose wires it tears up. With
# first_route, the nets in keep are routed first. With hold_repair, only
# the nets in keep are checked (see below). Returns the router's violations and the nets that
# check_antennas reports.
proc eco_route {report name keep first_route hold_repair} {
    global droute_bottom_layer droute_top_layer clock_layers signal_layers droute_end_iter report_dir
    global droute_antenna_rounds antenna_diode antenna_ratio_margin
    set block [ord::get_db_block]
    set held_rules [eco_hold_rules $keep]
    set_routing_layers -signal $droute_bottom_layer-$droute_top_layer -clock $clock_layers
    # Without a first route the report stands for the database's last
    # route until the router writes it again
    set drc_report $report_dir/${name}_drc.rpt
    if {$first_route || ![file exists $drc_report]} {
        close [open $drc_report w]
    }
    set droute_args [list -output_drc $drc_report -verbose 1 -droute_end_iter $droute_end_iter]
    set route_nets $keep
    if {$first_route} {
        set held [eco_held_route $route_nets $droute_args]
        puts $report "route: [dict size $route_nets] nets, $held held, [eco_violations $drc_report] violations"
    }

    for {set round 0} {$round < $droute_antenna_rounds} {incr round} {
        set before {}
        foreach inst [$block getInsts] {
            dict set before [$inst getName] 1
        }
        set wired {}
        foreach net [$block getNets] {
            if {[$net getWire] ne "NULL"} {
                dict set wired [$net getName] 1
            }
        }
        # The repair's global route tears up the wires of other nets where
        # a diode takes room (26 nets beside an SRAM for one diode, in a
        # trial on eco1's patch). With hold_repair every net outside
        # route_nets is held through the repair and the route after it, so
        # that only the nets in route_nets are checked and changed.
        set held {}
        if {$hold_repair} {
            set held [eco_hold_nets $route_nets]
        }
        repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
        set diodes 0
        set diode_nets {}
        foreach inst [$block getInsts] {
            if {[dict exists $before [$inst getName]]} {
                continue
            }
            incr diodes
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set route_nets [$net getName] 1
                    lappend diode_nets [$net getName]
                }
            }
        }
        # Nets whose Metal1 runs over a new diode are routed too
        set new_insts {}
        foreach inst [$block getInsts] {
            if {![dict exists $before [$inst getName]]} {
                lappend new_insts $inst
            }
        }
        set covering [eco_cover_nets $new_insts $route_nets]
        if {[llength $covering]} {
            if {$hold_repair} {
                set held [eco_unhold_nets $held $covering]
            }
            foreach name $covering {
                dict set route_nets $name 1
            }
            puts $report "  Metal1 over the new diodes: [join [lsort $covering] {, }]"
        }
        set lost {}
        dict for {name -} $wired {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $route_nets $name]} {
                lappend lost $name
                dict set route_nets $name 1
            }
        }
        puts $report "antenna round [expr {$round + 1}]: $diodes diodes with a margin of $antenna_ratio_margin%"
        if {[llength $diode_nets]} {
            puts $report "  on [join [lsort -unique $diode_nets] {, }]"
        }
        if {[llength $lost]} {
            puts $report "  wires torn up by the repair: [join [lsort $lost] {, }]"
        }
        if {!$diodes && ![llength $lost]} {
            eco_release_nets $held
            break
        }
        if {$hold_repair} {
            # Guides that the repair's global route gave held nets go; their
            # own come back with them
            foreach {net - - -} $held {
                $net clearGuides
            }
            detailed_route {*}$droute_args
            eco_release_nets $held
            set count [expr {[llength $held] / 4}]
        } else {
            set count [eco_held_route $route_nets $droute_args]
        }
        puts $report "route: [dict size $route_nets] nets, $count held, [eco_violations $drc_report] violations"
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    eco_restore_rules $held_rules

    set antennas [check_antennas -report_file $report_dir/${name}_antennas.rpt]
    set violations [eco_violations $drc_report]
    puts $report [format "router violations         %d" $violations]
    puts $report [format "antenna nets              %d" $antennas]
    return [list $violations $antennas]
}

# The ECO's route from a database whose changed nets have guides and no
# wires, each pass a session of flow/scripts/eco_route_pass.tcl. A pass
# routes the nets in route_nets with every other net held. When violations
# remain after eco_free_iter iterations, the held nets that they name are
# set free, and the next pass routes them as well, at most eco_free_passes
# passes; a pass that frees nothing, and the last, take the route stage's
# full iterations. A last session repairs antennas (eco_route). Each pass
# writes its database beside out_db; the last session writes out_db.
set eco_free_iter 10
set eco_free_passes 3
proc eco_route_passes {report in_db out_db route_nets} {
    global eco_free_iter eco_free_passes droute_end_iter report_dir
    set base [file rootname $out_db]
    set state $in_db
    set passes $eco_free_passes
    set free {}
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set iterations [expr {$pass == $passes ? $droute_end_iter : $eco_free_iter}]
        set nets_file $report_dir/eco_route_pass$pass.nets
        set file [open $nets_file w]
        puts $file [join [lsort [dict keys $route_nets]] \n]
        close $file
        set pass_db ${base}_pass$pass.odb
        eco_route_session route $state $pass_db $nets_file eco_route_pass$pass $iterations
        set state $pass_db
        set drc_report $report_dir/eco_route_pass${pass}_drc.rpt
        set violations [eco_violations $drc_report]
        set free {}
        foreach name [eco_violation_nets $drc_report] {
            if {![dict exists $route_nets $name]} {
                lappend free $name
            }
        }
        puts $report "route pass $pass: [dict size $route_nets] nets, $iterations iterations, $violations violations"
        if {!$violations || $iterations == $droute_end_iter} {
            break
        }
        if {[llength $free]} {
            puts $report "  set free: [join [lsort $free] {, }]"
            foreach name $free {
                dict set route_nets $name 1
            }
        } else {
            # Nothing held is in the way: the full iterations on the same nets
            set passes [expr {$pass + 1}]
        }
    }
    set nets_file $report_dir/eco_route_antenna.nets
    set file [open $nets_file w]
    puts $file [join [lsort [dict keys $route_nets]] \n]
    close $file
    file copy -force $report_dir/eco_route_pass${pass}_drc.rpt $report_dir/eco_patch_drc.rpt
    eco_route_session antenna $state $out_db $nets_file eco_patch $droute_end_iter
    set file [open $report_dir/eco_patch_antenna.txt]
    puts -nonewline $report [read $file]
    close $file
    return $route_nets
}

proc eco_route_session {mode in_db out_db nets_file name iterations} {
    global threads
    set ::env(ECO_ROUTE_MODE) $mode
    set ::env(ECO_ROUTE_IN) $in_db
    set ::env(ECO_ROUTE_OUT) $out_db
    set ::env(ECO_ROUTE_NETS) $nets_file
    set ::env(ECO_ROUTE_NAME) $name
    set ::env(ECO_ROUTE_ITER) $iterations
    file delete -force $out_db
    set log [file join [file dirname [file dirname $nets_file]] logs [file tail [file rootname $out_db]].log]
    exec openroad -no_init -no_splash -exit -threads $threads -log $log flow/scripts/eco_route_pass.tcl >@ stdout 2>@ stderr
    if {![file exists $out_db]} {
        error "eco_route: the $mode session wrote no $out_db"
    }
}
