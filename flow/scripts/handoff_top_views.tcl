# Abstract and timing views of sardine_bin for the chip
# usage: VIEW=lef|slow|typ|fast TOP_VIEWS_DIR=DIR openroad handoff_top_views.tcl
#
# Each view is written in a session of its own. With several corners loaded,
# write_timing_model gives every view the slow corner's clock-to-output,
# which hides hold misses at the chip level.
source flow/config/common.tcl
source flow/config/sardine_bin.tcl
source flow/scripts/parasitics.tcl

set view $::env(VIEW)
set views_dir $::env(TOP_VIEWS_DIR)
file mkdir $views_dir

set source_db $build_dir/6_final.odb
set spef_file $build_dir/6_final.spef
if {![file exists $spef_file]} {
    error "views: no extracted parasitics $spef_file beside the top's database"
}
set stamp "from the routed top, [file tail $source_db] and [file tail $spef_file]"

read_db $source_db
set block [ord::get_db_block]

# Abstract
#
# Every layer that the top draws on is blocked over the whole outline. The
# supply pins stay on TopMetal2, where the chip's grid joins them.
if {$view eq "lef"} {
    set lef $views_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef.raw
    set file [open $lef.raw]
    set text [read $file]
    close $file
    foreach net {VDD VSS} {
        if {![regexp "PIN $net\n.*?USE (POWER|GROUND) ;.*?LAYER (\\S+) ;.*?END $net" $text -> use layer] || $layer ne "TopMetal2"} {
            error "views: $net of $design is not a pin on TopMetal2"
        }
    }
    if {![regexp {\n  OBS\n} $text]} {
        error "views: no obstruction in the abstract of $design"
    }
    set file [open $lef w]
    puts $file "# $design abstract, $stamp"
    puts -nonewline $file $text
    close $file
    file delete $lef.raw
    puts "views: $lef"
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
read_liberty $::env(VIEWS_DIR)/${partition}_$view.lib
source $platform_dir/setRC.tcl

# Constraints of the functional mode, without the port drivers: a driving
# cell on an input, the clock ports' included, is counted into every arc
# of the model.
set sdc_file flow/sdc/$design.sdc
set file [open $sdc_file]
set text [read $file]
close $file
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text]
if {$dropped == 0} {
    error "views: no set_driving_cell found to drop in $sdc_file"
}
set view_sdc $views_dir/${design}_$view.sdc
set file [open $view_sdc w]
puts $file "# $sdc_file without set_driving_cell"
puts -nonewline $file $text
close $file

set ::sdc_mode func
set ::clock_tree_built 1
read_corner_spef $spef_file [list $view] 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# The SDC's set_load comes after the SPEF, and a load set after the SPEF is
# timed wrongly until the SPEF is read again.
read_corner_spef $spef_file [list $view] 1

set lib $views_dir/${design}_$view.lib
write_timing_model -library_name ${design}_$view -cell_name $design $lib.raw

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

# The writer puts a pin's timing groups in no fixed order: a rebuild of the
# same database gave core_rst_n's two setup groups (det_clk and core_clk) the
# other way round. Each run of consecutive groups in a pin is sorted by its
# text, so the same database always gives the same file.
proc sort_timing_groups {text} {
    set out {}
    set run {}
    set group {}
    set inside 0
    foreach line [split $text "\n"] {
        if {$inside} {
            lappend group $line
            if {$line eq "      \}"} {
                lappend run [join $group "\n"]
                set group {}
                set inside 0
            }
            continue
        }
        if {$line eq "      timing() \{"} {
            set group [list $line]
            set inside 1
            continue
        }
        if {[llength $run]} {
            lappend out {*}[lsort $run]
            set run {}
        }
        lappend out $line
    }
    if {$inside} {
        error "views: a timing group in the timing model does not end"
    }
    if {[llength $run]} {
        lappend out {*}[lsort $run]
    }
    return [join $out "\n"]
}
set groups_before [regexp -all {\n      timing\(\) \{\n} $text]
set text [sort_timing_groups $text]
if {$groups_before == 0 || [regexp -all {\n      timing\(\) \{\n} $text] != $groups_before} {
    error "views: timing groups of the timing model lost in sorting ($groups_before before)"
}

set cell_start [string first "\n  cell (" $text]
set supplies "\n  voltage_map(VDD, $voltage);\n  voltage_map(VSS, 0.0);\n"
set file [open $lib w]
puts $file "/* $design at the $view corner, $stamp */"
puts -nonewline $file "[string range $text 0 $cell_start]$supplies[string range $text [expr {$cell_start + 1}] end]"
close $file
file delete $lib.raw

report_checks -path_delay max -group_path_count 1 > $views_dir/${design}_$view.paths.txt
puts "views: $lib"
