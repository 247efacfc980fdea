# A buffer at each port
#
# Sign-off's electrical check wants a buffer, inverter or delay cell
# between each switching port and the logic behind it. An input port whose
# loads are not all such cells gets a buffer that takes over every load; an
# output port that is driven by anything but such a cell of its own gets a
# buffer between its net and the port. Tied outputs do not switch, and
# antenna cells on a port's net are no load. The clock ports, which drive
# the root buffer of their tree, are named in skip_ports; ports with no net
# or no logic are left alone.
#
# The buffers are placed at the port's pin and left PLACED for the next
# detailed_placement. Returns the number of buffers added.
proc buffer_unbuffered_ports {prefix skip_ports {buffer_cell sg13g2_buf_4}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    if {$master eq "NULL"} {
        error "port buffers: no cell $buffer_cell"
    }
    set added 0
    # Inputs first, so that a port that feeds another port straight through
    # leaves that output on the input's net, where the output pass finds it
    foreach direction {INPUT OUTPUT} {
        foreach {bterm loads} [unbuffered_ports $skip_ports $direction] {
            port_buffer_insert $block $master $bterm [$bterm getNet] $loads ${prefix}_$added ${prefix}_net_$added
            incr added
        }
    }
    puts "port buffers: $added ports buffered with $buffer_cell"
    return $added
}

# Ports of one direction that meet logic without a buffer of their own, as
# a list of port and the loads on its net
proc unbuffered_ports {skip_ports direction} {
    set result {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne $direction} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set skipped 0
        foreach pattern $skip_ports {
            if {[string match $pattern [$bterm getName]]} {
                set skipped 1
            }
        }
        if {$skipped} {
            continue
        }
        set loads {}
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
                continue
            }
            if {[$iterm getIoType] eq "OUTPUT"} {
                lappend drivers $iterm
            } else {
                lappend loads $iterm
            }
        }
        set other_ports [expr {[llength [$net getBTerms]] - 1}]
        if {$direction eq "INPUT"} {
            if {![llength $loads]} {
                continue
            }
            set buffered 1
            foreach iterm $loads {
                if {![port_buffer_master [[$iterm getInst] getMaster]]} {
                    set buffered 0
                }
            }
        } else {
            # A tied output does not switch; an output with neither a
            # driver nor another port is not driven
            if {[llength $drivers] == 1 &&
                [string match sg13g2_tie* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
                continue
            }
            if {[llength $drivers] == 0 && $other_ports == 0} {
                continue
            }
            set buffered [expr {[llength $drivers] == 1 && [llength $loads] == 0 && $other_ports == 0 &&
                                [port_buffer_master [[[lindex $drivers 0] getInst] getMaster]]}]
        }
        if {!$buffered} {
            lappend result $bterm $loads
        }
    }
    return $result
}

# One buffer at a port. For an input it takes over the given loads; for an
# output it comes between the net and the port.
proc port_buffer_insert {block master bterm net loads name net_name} {
    # Location: the port's pin, pulled inside the core
    set core [$block getCoreArea]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]

    set inst [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block $net_name]
    if {$inst eq "NULL" || $new_net eq "NULL"} {
        error "port buffers: cannot create $name"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $new_net
        }
    } else {
        $bterm disconnect
        $bterm connect $new_net
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new_net
    name_port_net $block $bterm
}

# Names of the ports' nets
#
# A Verilog netlist joins a port and any net of the port's name. When an
# output's buffer takes the port onto a new net, the net that the port
# leaves keeps the port's name, and the written netlist has the port driven
# by both its register and its buffer: route-6's first database showed 48
# such outputs to sign-off's structure and equiv checks. The port's net
# takes the port's name and the net it left a name of its own. Returns 1
# if a net was renamed.
proc name_port_net {block bterm} {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name} {
        return 0
    }
    set other [$block findNet $name]
    if {$other eq "NULL"} {
        return 0
    }
    set index 0
    while {[$block findNet port_core_net_$index] ne "NULL"} {
        incr index
    }
    $other rename port_core_net_$index
    $net rename $name
    if {[[$bterm getNet] getName] ne $name} {
        error "port buffers: cannot name the net of port $name"
    }
    return 1
}

# Every port's net, for a database written before name_port_net existed
proc name_port_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach bterm [$block getBTerms] {
        incr renamed [name_port_net $block $bterm]
    }
    puts "port buffers: $renamed port nets renamed after their ports"
    return $renamed
}

# Cells that sign-off takes for a buffer at a port: buffers, inverters and
# delay cells
proc port_buffer_master {master} {
    set name [$master getName]
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] ||
                  [string match sg13g2_dlygate* $name]}]
}
