# Outline, partitions, keep-out, rows and pins of the top level
source flow/config/common.tcl
source flow/config/sardine_bin.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(VIEWS_DIR)/$partition.lef
read_liberty $cell_lib(slow)
read_liberty $::env(VIEWS_DIR)/${partition}_slow.lib
read_verilog $build_dir/1_synth.v
link_design $design

remove_buffers

# Scan twins now, before the power grid, as in the partition
scan_replace

set db [ord::get_db]
set block [ord::get_db_block]
proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc microns {units} {
    return [expr {$units / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Placed cell area of the top's own logic
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [microns [microns [$master getArea]]]}]
    }
}
set placed_area [expr {$cell_area * (1.0 + $repair_growth)}]

# Grid
foreach lib [$db getLibs] {
    if {[set site [$lib findSite CoreSite]] ne "NULL"} {
        break
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
proc on_grid {value pitch} {
    return [expr {$pitch * ceil($value / $pitch - 1e-9)}]
}

# Partition array, on the site and row grid of the core
set partition_master [$db findMaster $partition]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set west_x [expr {$core_margin_x + [on_grid [expr {$west_margin - $core_margin_x}] $site_width]}]
set east_x [expr {$west_x + [on_grid [expr {$partition_width + $vertical_channel}] $site_width]}]
set south_y [expr {$core_margin_y + [on_grid [expr {$south_margin - $core_margin_y}] $row_height]}]
set north_y [expr {$south_y + [on_grid [expr {$partition_height + $horizontal_channel}] $row_height]}]
set die_height [expr {$core_margin_y + [on_grid [expr {$north_y + $partition_height + $north_margin - $core_margin_y}] $row_height]}]

# Column: the top's logic at its utilization over the column less the
# keep-out, and never narrower than the keep-out
set column_x [expr {$core_margin_x + [on_grid [expr {$east_x + $partition_width + $column_gap - $core_margin_x}] $site_width]}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set column_width [expr {($placed_area / $column_utilization + $keepout_size * $keepout_size) / $core_height + $core_margin_x}]
set column_width [on_grid [expr {max($column_width, $column_min_width)}] $site_width]
set die_width [expr {$column_x + $column_width}]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
foreach layer $track_layers {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Partitions. The south row is mirrored, so that every partition has its
# scan pins on the die's edge and the south buses run apart from the north
# ones over TopMetal2.
foreach {name x y orientation} [list \
    u_part0 $west_x $north_y R0 \
    u_part1 $east_x $north_y R0 \
    u_part3 $west_x $south_y MX \
    u_part2 $east_x $south_y MX] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "floorplan: block [$inst getName] has no place"
    }
}

cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

# Keep-out for the chip's monitor: no cells, and no routing below TopMetal1
set keepout_x [expr {$die_width - $keepout_size}]
set keepout [list [dbu $keepout_x] 0 [dbu $die_width] [dbu $keepout_size]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [lindex $keepout 3] || [$box xMax] <= [lindex $keepout 0]} {
        continue
    }
    set sites [expr {([lindex $keepout 0] - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL $sites [$site getWidth]
    }
}
odb::dbBlockage_create $block {*}$keepout
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$keepout
}

# Channels take repeaters, and the logic stays in the column.
set channels [list \
    [list 0 0 $column_x $south_y] \
    [list 0 [expr {$south_y + $partition_height}] $column_x $north_y] \
    [list 0 [expr {$north_y + $partition_height}] $column_x $die_height] \
    [list 0 0 $west_x $die_height] \
    [list [expr {$west_x + $partition_width}] 0 $east_x $die_height] \
    [list [expr {$east_x + $partition_width}] 0 $column_x $die_height]]
foreach channel $channels {
    set blockage [odb::dbBlockage_create $block {*}[lmap value $channel {dbu $value}]]
    $blockage setMaxDensity $channel_density
}

# Pins
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}
proc span {low high} {
    return [format "%.2f-%.2f" $low $high]
}

# Links in segment order, ev0 at the north. Links 0 and 3 enter the west
# partitions straight, level with their link pins, because 98 wires that
# jog along the 40 um west margin overflow it. Links 1 and 2 sit on the
# inner side of them, spread over enough TopMetal2 tracks to cross the west
# partitions side by side.
proc link_pin_span {name} {
    set low ""
    set high ""
    foreach pin [[[ord::get_db_block] findInst $name] getITerms] {
        if {![string match ev_* [[$pin getMTerm] getName]]} {
            continue
        }
        set box [$pin getBBox]
        set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
        set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    }
    if {$low eq ""} {
        error "floorplan: $name has no link pins"
    }
    return [list [microns $low] [microns $high]]
}
set north_link_low [lindex [link_pin_span u_part0] 0]
set south_link_high [lindex [link_pin_span u_part3] 1]
set_io_pin_constraint -pin_names [port_names {ev0_*}] \
    -region left:[span $north_link_low [expr {$north_link_low + $link_port_span}]]
set_io_pin_constraint -pin_names [port_names {ev1_*}] \
    -region left:[span [expr {$north_link_low - $link_port_gap - $link_crossing_span}] [expr {$north_link_low - $link_port_gap}]]
set_io_pin_constraint -pin_names [port_names {ev2_*}] \
    -region left:[span [expr {$south_link_high + $link_port_gap}] [expr {$south_link_high + $link_port_gap + $link_crossing_span}]]
set_io_pin_constraint -pin_names [port_names {ev3_*}] \
    -region left:[span [expr {$south_link_high - $link_port_span}] $south_link_high]
set_io_pin_constraint -pin_names [port_names $west_middle_pins] \
    -region left:[span [expr {$south_y + $partition_height}] $north_y]

# Memory port and frame state above the keep-out
set east_low [expr {$keepout_size + $keepout_pin_gap}]
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:[span $east_low $die_height]

# Scan chains over their partitions, the top's own and the test controls
# over the column and channel
set west_span [span $west_x [expr {$west_x + $partition_width}]]
set east_span [span $east_x [expr {$east_x + $partition_width}]]
set_io_pin_constraint -pin_names [port_names {scan_in[0] scan_in[1] scan_out[0] scan_out[1]}] -region top:$west_span
set_io_pin_constraint -pin_names [port_names {scan_in[2] scan_in[3] scan_out[2] scan_out[3]}] -region top:$east_span
set_io_pin_constraint -pin_names [port_names {scan_in[4] scan_in[5] scan_out[4] scan_out[5]}] -region bottom:$east_span
set_io_pin_constraint -pin_names [port_names {scan_in[6] scan_in[7] scan_out[6] scan_out[7]}] -region bottom:$west_span
set_io_pin_constraint -pin_names [port_names $north_pins] -region top:[span [expr {$east_x + $partition_width}] $die_width]

place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -corner_avoidance $pin_corner_avoidance \
    -min_distance $pin_min_distance

# Every port has a side
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] is not placed"
    }
}

# Report
set column_area [expr {($column_width - $core_margin_x) * $core_height - $keepout_size * $keepout_size}]
set report [open $report_dir/floorplan.txt w]
puts $report [format "top cell area with scan flops, no ABC buffers   %10.0f um2" $cell_area]
puts $report [format "estimated placed cell area                      %10.0f um2" $placed_area]
puts $report [format "partition                                %8.2f x %8.2f um" $partition_width $partition_height]
puts $report [format "die                                      %8.2f x %8.2f um" $die_width $die_height]
puts $report [format "column                                   %8.2f x %8.2f um from x = %.2f" $column_width $core_height $column_x]
puts $report [format "column less keep-out                            %10.0f um2" $column_area]
puts $report [format "estimated column utilization                    %10.1f %%" [expr {100.0 * $placed_area / $column_area}]]
puts $report [format "channels: west %.2f, vertical %.2f, south %.2f, horizontal %.2f, north %.2f, column gap %.2f um" \
    $west_x [expr {$east_x - $west_x - $partition_width}] $south_y [expr {$north_y - $south_y - $partition_height}] \
    [expr {$die_height - $north_y - $partition_height}] [expr {$column_x - $east_x - $partition_width}]]
foreach name $partition_instances {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $report [format "%-8s %-3s %9.3f %9.3f" $name [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
close $report

write_db $build_dir/2_floorplan.odb
