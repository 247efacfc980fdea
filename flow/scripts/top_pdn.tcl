# Power grid of the top level
source flow/config/common.tcl
source flow/config/sardine_bin.tcl

read_db $build_dir/2_floorplan.odb
read_liberty $cell_lib(slow)
read_liberty $::env(VIEWS_DIR)/${partition}_slow.lib
proc microns {units} {
    return [expr {$units / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Supply connections, the partitions' pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Die grid. TopMetal2 runs over the whole die and its straps are the block's
# supply pins. Over the partitions they are kept sparse, to leave TopMetal2
# tracks for the buses that cross them. TopMetal1 feeds the rails of the
# column and the channels, and the partitions' obstructions cut it away
# over them.
define_pdn_grid -name die -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid die -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid die -layer TopMetal1 -width $column_strap_width -pitch $column_strap_pitch -offset $column_strap_offset
add_pdn_stripe -grid die -layer TopMetal2 -width $die_strap_width -pitch $die_strap_pitch -spacing $die_strap_spacing \
    -offset $die_strap_offset -extend_to_boundary

# The short rows of the west and vertical channels lie between partitions,
# away from the column's straps, so each channel gets a TopMetal1 pair of
# its own.
set block [ord::get_db_block]
set core [$block getCoreArea]
set west_edges {}
set east_edges {}
foreach name $partition_instances {
    set box [[$block findInst $name] getBBox]
    lappend west_edges [microns [$box xMin]]
    lappend east_edges [microns [$box xMax]]
}
set west_edge [tcl::mathfunc::min {*}$west_edges]
set channels [list [list [microns [$core xMin]] $west_edge]]
foreach east $east_edges {
    foreach west $west_edges {
        if {$west > $east && $west - $east < 2 * $partition_halo + $channel_strap_room} {
            lappend channels [list $east $west]
        }
    }
}
foreach channel [lsort -unique $channels] {
    lassign $channel low high
    set offset [expr {($low + $high) / 2 - $channel_strap_width - $channel_strap_spacing / 2 - [microns [$core xMin]]}]
    add_pdn_stripe -grid die -layer TopMetal1 -width $channel_strap_width -spacing $channel_strap_spacing \
        -offset $offset -pitch [microns [$core dx]] -number_of_straps 1
}

add_pdn_connect -grid die -layers {Metal1 TopMetal1}
add_pdn_connect -grid die -layers {TopMetal1 TopMetal2}

# Partitions: their TopMetal1 supply pins join the TopMetal2 straps that
# cross them, with no straps of their own.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# The abstract leaves TopMetal1 to the partitions' supply pins, so the die
# grid's TopMetal1 straps are kept off the partitions by obstructions that
# last only while the grid is built.
set tech_top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set keepoffs {}
foreach name $partition_instances {
    set box [[$block findInst $name] getBBox]
    lappend keepoffs [odb::dbObstruction_create $block $tech_top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach keepoff $keepoffs {
    odb::dbObstruction_destroy $keepoff
}

check_power_grid -net VDD
check_power_grid -net VSS

# Each partition must reach both supplies through TopVia2
set report [open $report_dir/pdn.txt w]
foreach name $partition_instances {
    set box [[$block findInst $name] getBBox]
    foreach net {VDD VSS} {
        set vias 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    continue
                }
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                if {[[$via getTopLayer] getName] ne "TopMetal2"} {
                    continue
                }
                if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                    incr vias
                }
            }
        }
        puts $report [format "%-8s %-4s %5d TopMetal1 to TopMetal2 vias" $name $net $vias]
        if {$vias == 0} {
            close $report
            error "pdn: $name has no $net connection to TopMetal2"
        }
    }
}
close $report

write_db $build_dir/3_pdn.odb
