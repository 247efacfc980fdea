# Outline, macros, rows and pins of the partition
source flow/config/common.tcl
source flow/config/floorplan.tcl

read_views
read_verilog $build_dir/1_synth.v
link_design $design

# Buffers from ABC. There is no clock tree yet, so removing every buffer
# takes out only what mapping inserted, and placement repairs what is needed.
remove_buffers

# Scan flops. scan_replace crashes on this kit once the power grid exists,
# so every flop takes its scan twin here, and the scan stage wires them.
scan_replace

# Placed cell area, estimated from the netlist
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set area [expr {[[$inst getMaster] getArea] / double($dbu * $dbu)}]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set placed_area [expr {$cell_area * (1.0 + $repair_growth)}]

# Outline on the site and row grid
foreach lib [$db getLibs] {
    if {[set site [$lib findSite CoreSite]] ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
if {[llength $core_size]} {
    lassign $core_size core_width core_height
} else {
    set core_area [expr {$macro_area + $placed_area / $utilization}]
    set core_width [expr {$site_width * ceil(sqrt($core_area / $aspect_ratio) / $site_width)}]
    set core_height [expr {$row_height * ceil($core_area / $core_width / $row_height)}]
}
set core_x0 $core_margin
set core_y0 [expr {$row_height * ceil($core_margin / $row_height)}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_y0}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_x1 $die_y1] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer $track_layers {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros, found by master
set line_stores {}
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $line_store_master} {
        lappend line_stores [$inst getName]
    } elseif {$master eq $bank_master} {
        lappend banks [$inst getName]
    } elseif {[[$inst getMaster] isBlock]} {
        error "floorplan: no place for macro [$inst getName] ($master)"
    }
}
if {[llength $line_stores] != 1 || [llength $banks] != 4} {
    error "floorplan: expected one $line_store_master and four $bank_master, found [llength $line_stores] and [llength $banks]"
}
set banks [lsort $banks]

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Each macro sits against the core's east edge, with its south edge on a
# row boundary. place_macro moves it onto the routing tracks by up to a
# site, so it is asked for one site further west.
set stack {}
lassign [macro_size [lindex $line_stores 0]] width height
lappend stack [list [lindex $line_stores 0] MX $width $height $pin_channel]
foreach {lower upper} $banks {
    lassign [macro_size $lower] width height
    lappend stack [list $lower MX $width $height $pin_channel]
    lappend stack [list $upper R0 $width $height $back_gap]
}
set y $core_y0
set stack_west $core_x1
foreach entry $stack {
    lassign $entry name orientation width height space

    # The pin edge goes a little way into a global-route cell, so that the
    # cell it shares with the channel keeps most of its tracks. A pin edge
    # deep in a cell left that cell too few tracks for the pins' wires.
    if {$orientation eq "MX"} {
        set edge [expr {$y + $height}]
        set wanted $pin_edge_offset
    } else {
        set edge $y
        set wanted [expr {$gcell_size - $pin_edge_offset}]
    }
    set shift [expr {fmod($wanted - fmod($edge, $gcell_size) + 2 * $gcell_size, $gcell_size)}]
    set y [expr {round(($y + $shift) * 200.0) / 200.0}]

    set x [expr {$core_x0 + $site_width * (floor(($core_x1 - $width - $core_x0) / $site_width) - 1)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set box [[$block findInst $name] getBBox]
    if {[$box xMax] > round($core_x1 * $dbu) || [$box yMax] > round($core_y1 * $dbu)} {
        error "floorplan: $name lies outside the core"
    }
    set stack_west [expr {min($stack_west, [$box xMin] / double($dbu))}]
    set top [expr {$y + $height}]
    set y [expr {$core_y0 + $row_height * ceil(($top + $space - $core_y0) / $row_height)}]
}
set stack_top $top
if {$stack_top > $core_y1 - 100.0} {
    error "floorplan: the macro stack ($stack_top um) leaves no room above it in a core of $core_height um"
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pin channels hold cells only in a strip along each pin edge, for the read
# registers and the tie cells of the macros' unused pins, so the rows in
# between end at the stack. Logic placed further in connects north of the
# stack across a bank, where Metal1 to Metal4 are blocked, and fills the
# channel that the bank wires need. Blockages there made global placement
# diverge, so the rows are cut instead.
set stack_boxes {}
foreach entry $stack {
    set inst [$block findInst [lindex $entry 0]]
    set box [$inst getBBox]
    lappend stack_boxes [list [$box yMin] [$box yMax] [$inst getOrient]]
}
set strip [expr {round($channel_cell_rows * $row_height * $dbu)}]
set trimmed_rows 0
set stack_west_dbu [expr {round($stack_west * $dbu)}]
foreach below [lrange $stack_boxes 0 end-1] above [lrange $stack_boxes 1 end] {
    lassign $below - low orientation_below
    lassign $above high - orientation_above
    if {$orientation_below eq "MX"} {
        set low [expr {$low + $strip}]
    }
    if {$orientation_above eq "R0"} {
        set high [expr {$high - $strip}]
    }
    if {$high <= $low} {
        continue
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $low || [$box yMax] > $high || [$box xMax] <= $stack_west_dbu} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set orientation [$row getOrient]
        set x [$box xMin]
        set y [$box yMin]
        set sites [expr {($stack_west_dbu - $x) / [$site getWidth]}]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL $sites [$site getWidth]
        }
        incr trimmed_rows
    }
}

# Pins
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}
# East pins start a little above the stack, clear of its corner
set east_low [expr {$stack_top + $macro_halo + $east_pin_clearance}]
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:*
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:$east_low-$die_y1
set_io_pin_constraint -pin_names [port_names $north_pins] -region top:*
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -corner_avoidance 20

# Report
set report [open $report_dir/floorplan.txt w]
puts $report [format "cell area with scan flops, no ABC buffers  %10.0f um2" $cell_area]
puts $report [format "estimated placed cell area                 %10.0f um2" $placed_area]
puts $report [format "macro area                                 %10.0f um2" $macro_area]
puts $report [format "core                                %8.2f x %8.2f um" $core_width $core_height]
puts $report [format "die                                 %8.2f x %8.2f um" $die_x1 $die_y1]
foreach entry $stack {
    set inst [$block findInst [lindex $entry 0]]
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set edge [expr {[$box yMax] / double($dbu)}]
    } else {
        set edge [expr {[$box yMin] / double($dbu)}]
    }
    puts $report [format "%-50s %-3s %9.3f %9.3f  pin edge %.2f into its gcell" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$inst getOrient] eq "MX" ? fmod($edge, $gcell_size) : $gcell_size - fmod($edge, $gcell_size)}]]
}
close $report

write_db $build_dir/2_floorplan.odb
