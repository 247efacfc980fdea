# Fences for global placement
#
# The placer measures distance straight across the bank stack, where no
# signal layer below Metal5 runs north-south, so it spread the select, forward
# and add logic over both pin channels and the area north of the stack. The
# routes then went round the stack's west end (up to 2 mm). The datapath,
# found as the cone from the banks' read registers to the next registers, is
# held west of the stack between the two channels' mouths while it is placed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pin channels. Only the cells that serve one channel's macros alone (read
# registers, tie cells, the drivers of nets that reach no other load) may be
# placed in it, so that no other logic pulls wires across a macro.
set core [$block getCoreArea]
set channel_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend channel_macros $inst
    }
}
array unset channel_members
foreach macro $channel_macros {
    set box [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    if {[$macro getOrient] eq "MX"} {
        set y_low [$box yMax]
        set y_high [$core yMax]
        foreach other $channel_macros {
            set other_box [$other getBBox]
            if {[$other_box yMin] >= $y_low && [$other_box yMin] < $y_high} {
                set y_high [$other_box yMin]
            }
        }
    } else {
        set y_high [$box yMin]
        set y_low [$core yMin]
        foreach other $channel_macros {
            set other_box [$other getBBox]
            if {[$other_box yMax] <= $y_high && [$other_box yMax] > $y_low} {
                set y_low [$other_box yMax]
            }
        }
    }
    set channel [list [expr {[$box xMin] - $halo}] $y_low [$core xMax] $y_high]
    if {![info exists channel_members($channel)]} {
        set channel_members($channel) {}
    }
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$pin isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
                    lappend channel_members($channel) [$load getInst]
                }
            }
            continue
        }
        set driver ""
        set local 1
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            } elseif {[lsearch -exact $channel_macros [$other getInst]] < 0} {
                set local 0
            }
        }
        if {$local && $driver ne "" && ![[$driver getMaster] isBlock] && [llength [$net getBTerms]] == 0} {
            lappend channel_members($channel) $driver
        }
    }
}
set fence_regions {}
set fence_groups {}
set channel_index 0
foreach channel [array names channel_members] {
    set channel_cells [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $channel_members($channel)]
    set region [odb::dbRegion_create $block pin_channel_$channel_index]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$channel
    set group [odb::dbGroup_create $region pin_channel_$channel_index]
    foreach inst $channel_cells {
        $group addInst $inst
    }
    lappend fence_regions $region
    lappend fence_groups $group
    puts [format "fence: channel %d, %d cells, y %.1f to %.1f um" $channel_index [llength $channel_cells] \
        [expr {[lindex $channel 1] / double($dbu)}] [expr {[lindex $channel 3] / double($dbu)}]]
    incr channel_index
}

# Read registers at the banks' data outputs
set fence_banks {}
set fence_seeds {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} {
        continue
    }
    lappend fence_banks $inst
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
            continue
        }
        foreach load [[$pin getNet] getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
                lappend fence_seeds [$load getInst]
            }
        }
    }
}
if {[llength $fence_banks] != 4 || [llength $fence_seeds] == 0} {
    error "fence: [llength $fence_banks] fence_banks and [llength $fence_seeds] read registers"
}

# Forward cone to the next registers
array unset fence_seen
foreach inst $fence_seeds {
    set fence_seen([$inst getName]) seed
}
set fence_queue $fence_seeds
set fence_members {}
while {[llength $fence_queue]} {
    set inst [lindex $fence_queue 0]
    set fence_queue [lrange $fence_queue 1 end]
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
            continue
        }
        foreach load [[$pin getNet] getITerms] {
            set next [$load getInst]
            set master [$next getMaster]
            if {[$master isBlock] || [info exists fence_seen([$next getName])] || [$next getGroup] ne "NULL"} {
                continue
            }
            set fence_seen([$next getName]) 1
            if {![$master isSequential]} {
                lappend fence_members $next
                lappend fence_queue $next
            } elseif {[string match $fence_register_pattern [$next getName]]} {
                lappend fence_members $next
            }
        }
    }
}

# Fence between the mouths of the two bank channels
set stack_west [lindex [lsort -integer [lmap bank $fence_banks {[$bank getBBox] xMin}]] 0]
set fence_edges {}
foreach bank $fence_banks {
    set box [$bank getBBox]
    lappend fence_edges [expr {[$bank getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
}
set fence_edges [lsort -integer $fence_edges]
set x_max [expr {$stack_west - round($macro_halo * $dbu)}]
set x_min [expr {$x_max - round($fence_width * $dbu)}]
set y_min [expr {[lindex $fence_edges 0] - round($fence_reach * $dbu)}]
set y_max [expr {[lindex $fence_edges end] + round($fence_reach * $dbu)}]

set fence_region [odb::dbRegion_create $block accumulator_datapath]
$fence_region setRegionType EXCLUSIVE
odb::dbBox_create $fence_region $x_min $y_min $x_max $y_max
set fence_group [odb::dbGroup_create $fence_region accumulator_datapath]
lappend fence_regions $fence_region
lappend fence_groups $fence_group
set fence_area 0.0
foreach inst $fence_members {
    $fence_group addInst $inst
    set master [$inst getMaster]
    set fence_area [expr {$fence_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set box_area [expr {($x_max - $x_min) * ($y_max - $y_min) / double($dbu * $dbu)}]
puts [format "fence: %d cells, %.0f um2 in %.1f x %.1f um (%.0f%%)" [llength $fence_members] $fence_area \
    [expr {($x_max - $x_min) / double($dbu)}] [expr {($y_max - $y_min) / double($dbu)}] [expr {100.0 * $fence_area / $box_area}]]
