# Hand-off views of one level from its final database
# usage: VIEW=physical|func|shift HANDOFF_OUT=DIR openroad handoff_views.tcl
source flow/config/common.tcl
source flow/config/finish.tcl
source flow/scripts/corners.tcl
source flow/scripts/parasitics.tcl

set view $::env(VIEW)
set out_dir $::env(HANDOFF_OUT)
set database $build_dir/6_final.odb
file mkdir $out_dir

# Layout, netlists and parasitics
if {$view eq "physical"} {
    read_db $database
    write_def $out_dir/$design.def
    write_verilog -include_pwr_gnd $out_dir/$design.lvs.v

    # Fill, tap, antenna and decap cells have no function, and the kit's
    # simulation models lack some of them. A master with supply pins alone
    # counts as one of them whatever its class.
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signal_pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signal_pins
                }
            }
            if {[$master isFiller] || [$master getType] in {CORE_ANTENNACELL CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
                || (![$master isBlock] && $signal_pins == 0)} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells [lsort -unique $physical_only] $out_dir/$design.v

    # The typical file is the extraction itself. Slow and fast take
    # sign-off's capacitance scale in their unit line, as the flow reads
    # them (corner_spef).
    if {[dict get $corner_cap_scale typ] != 1.0} {
        error "handoff: the typical corner's capacitance scale is not 1"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $out_dir/${design}_typ.spef
    foreach corner {slow fast} {
        file rename -force [corner_spef $out_dir/${design}_typ.spef $corner] $out_dir/${design}_$corner.spef
    }
    puts "handoff: $design layout, netlists and parasitics in $out_dir"
    exit
}

# Constraints of one mode, resolved
#
# The SDC places its port budgets at the mean clock arrival of this layout,
# so it is read as sign-off reads it: both timing corners, extracted
# parasitics and the clock tree propagated.
if {$view ni {func shift}} {
    error "handoff: unknown view $view"
}
read_corner_views $database {slow fast}
if {$design eq "sardine_bin"} {
    source flow/config/sardine_bin.tcl
    foreach corner {slow fast} {
        read_liberty -corner $corner $::env(VIEWS_DIR)/${partition}_$corner.lib
    }
}
source $platform_dir/setRC.tcl
read_corner_spef $out_dir/${design}_typ.spef {slow fast}
set ::clock_tree_built 1
set ::sdc_mode $view
read_sdc $sdc_file
write_sdc -no_timestamp $out_dir/${design}_$view.sdc
puts "handoff: $out_dir/${design}_$view.sdc"
