# Abstract and timing views of bin_partition for the top level
# usage: VIEW=lef|slow|typ|fast PARTITION_DB=... openroad top_views.tcl
#
# Each view is written in a session of its own. With several corners loaded,
# write_timing_model gives every view the slow corner's clock-to-output,
# which hides hold misses at the top.
source flow/config/common.tcl
source flow/config/sardine_bin.tcl
source flow/scripts/parasitics.tcl

set view $::env(VIEW)
set source_db $::env(PARTITION_DB)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# A routed database has its extracted parasitics beside it. A view from any
# other is only an estimate.
set spef_file [file rootname $source_db].spef
set routed [file exists $spef_file]
if {$routed} {
    set stamp "from the routed partition, [file tail $source_db] and [file tail $spef_file]"
} else {
    set stamp "estimate, from the unrouted partition, [file tail $source_db]"
}

read_db $source_db
set block [ord::get_db_block]
proc microns {units} {
    return [expr {$units / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Abstract
if {$view eq "lef"} {
    set lef $views_dir/$partition.lef
    write_abstract_lef -bloat_occupied_layers $lef.raw

    # Every layer up to TopMetal1 is blocked over the whole outline, and
    # TopMetal2 is left to the top. The tool's own obstruction starts at the
    # first row, and the block's bounding box ends at its outermost shape,
    # so both would let the top route through the partition's south margin.
    set box [$block getDieArea]
    set outline [format "%.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
    set file [open $lef.raw]
    set text [read $file]
    close $file
    set obstruction_start [string first "\n  OBS\n" $text]
    set obstruction_end [string first "\n  END\n" $text $obstruction_start]
    if {$obstruction_start < 0 || $obstruction_end < 0} {
        error "views: no obstruction in the abstract of $partition"
    }
    set obstruction [string range $text $obstruction_start $obstruction_end]
    if {[regexp {LAYER TopMetal2 ;} $obstruction]} {
        error "views: the abstract of $partition blocks TopMetal2"
    }
    set blocked "\n  OBS\n"
    foreach layer $partition_blocked_layers {
        append blocked "    LAYER $layer ;\n      RECT $outline ;\n"
    }
    set text "[string range $text 0 [expr {$obstruction_start - 1}]]$blocked[string range $text [expr {$obstruction_end + 1}] end]"

    # Supply pins
    foreach net {VDD VSS} {
        if {![regexp "PIN $net\n.*?USE (POWER|GROUND) ;.*?LAYER (\\S+) ;.*?END $net" $text -> use layer] || $layer ne $partition_supply_layer} {
            error "views: $net of $partition is not a pin on $partition_supply_layer"
        }
    }

    set file [open $lef w]
    puts $file "# $partition abstract, $stamp"
    puts -nonewline $file $text
    close $file
    file delete $lef.raw
    puts "views: $lef"
    exit
}

# Netlist without fill and diodes
if {$view eq "netlist"} {
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isFiller] || [$master getType] in {CORE_ANTENNACELL CORE_SPACER}} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells [lsort -unique $physical_only] $views_dir/$partition.v
    puts "views: $views_dir/$partition.v"
    exit
}

# Timing model, one corner
if {$view ni {slow typ fast}} {
    error "views: unknown view $view"
}
read_liberty $cell_lib($view)
foreach lib $macro_lib($view) {
    read_liberty $lib
}
source $platform_dir/setRC.tcl

# Constraints of the functional mode, without the port drivers: a driving
# cell on an input is counted into every arc of the model.
set sdc_file flow/sdc/$partition.sdc
set file [open $sdc_file]
set text [read $file]
close $file
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text]
if {$dropped == 0} {
    error "views: no set_driving_cell found to drop in $sdc_file"
}

set view_sdc $views_dir/${partition}_$view.sdc
set file [open $view_sdc w]
puts $file "# $sdc_file without set_driving_cell"
puts -nonewline $file $text
close $file
set ::sdc_mode func
# A database with a clock tree but no SPEF still has its tree timed as
# built, or the model's clock arcs would carry no insertion delay. The tree
# builder's buffers are named clkbuf_*.
set has_clock_tree 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        set has_clock_tree 1
        break
    }
}
if {$routed} {
    read_corner_spef $spef_file [list $view] 1
} else {
    estimate_parasitics -placement
}
if {$routed || $has_clock_tree} {
    set ::clock_tree_built 1
}
read_sdc $view_sdc
if {$routed || $has_clock_tree} {
    set_propagated_clock [all_clocks]
}

# The SDC's set_load comes after the SPEF, and a load set after the SPEF is
# timed wrongly until the SPEF is read again.
if {$routed} {
    read_corner_spef $spef_file [list $view] 1
}

set lib $views_dir/${partition}_$view.lib
write_timing_model -library_name ${partition}_$view -cell_name $partition $lib.raw

# Latency of the port registers
#
# The model's clock tree path spans every register of the partition, from
# 1.0 to 4.4 ns at slow on the first routed pass. The top's paths meet only
# the port registers, and the top's tree is balanced against their mean,
# which is written beside the model. The model itself is left as written,
# because the timer also reads its clock tree path.
proc latency {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}
set port_groups {
    core_clk {xo_ready xi_valid xi_data[*] mo_ready mi_valid mi_data[*] cfg_req_ready cfg_wr_valid cfg_wr_data[*]}
             {xo_valid xo_data[*] xo_dest[*] xi_ready mo_valid mo_data[*] mo_header mi_ready cfg_req_valid cfg_req_data[*] st_idle st_done acc_commit}
    det_clk  {ev_valid ev_data[*]} {ev_ready}
}
set clock_report [open $views_dir/${partition}_$view.clock.txt w]
puts $clock_report "# $partition at the $view corner, clock latency in ns, $stamp"
foreach {clock inputs outputs} $port_groups {
    set port_insts {}
    foreach inst [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells -flat] \
                      [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells -flat]] {
        dict set port_insts [get_full_name $inst] 1
    }
    set every {}
    set ports {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set value [latency $pin]
        lappend every $value
        if {[dict exists $port_insts [get_full_name [$pin instance]]]} {
            lappend ports $value
        }
    }
    if {![llength $ports]} {
        error "views: no port register found on $clock"
    }
    set port_min [tcl::mathfunc::min {*}$ports]
    set port_max [tcl::mathfunc::max {*}$ports]
    puts $clock_report [format "%-8s all %5d registers  %6.3f to %6.3f  mean %6.3f" $clock [llength $every] \
        [tcl::mathfunc::min {*}$every] [tcl::mathfunc::max {*}$every] [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]]
    puts $clock_report [format "%-8s port %4d registers  %6.3f to %6.3f  mean %6.3f" $clock [llength $ports] \
        $port_min $port_max [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}]]
}
close $clock_report

# The model as written lacks the semicolon after the cell's area, and has
# the supplies as signal inputs: they become pg_pins.
set file [open $lib.raw]
set text [read $file]
close $file
if {![regsub -line {^(\s*area : [0-9.]+)\s*$} $text {\1;} text]} {
    error "views: no cell area in the timing model"
}
set voltage [expr {[regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> value] ? $value : 0}]
foreach {net type} {VDD primary_power VSS primary_ground} {
    set pin "    pin(\"$net\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}"
    set pg_pin "    pg_pin(\"$net\") \{\n      voltage_name : $net;\n      pg_type : $type;\n    \}"
    if {[string first $pin $text] < 0} {
        error "views: no $net pin in the timing model"
    }
    set text [string map [list $pin $pg_pin] $text]
}
set cell_start [string first "\n  cell (" $text]
set supplies "\n  voltage_map(VDD, $voltage);\n  voltage_map(VSS, 0.0);\n"
set file [open $lib w]
puts $file "/* $partition at the $view corner, $stamp */"
puts -nonewline $file "[string range $text 0 $cell_start]$supplies[string range $text [expr {$cell_start + 1}] end]"
close $file
file delete $lib.raw

report_checks -path_delay max -group_path_count 1 > $views_dir/${partition}_$view.paths.txt
puts "views: $lib"
