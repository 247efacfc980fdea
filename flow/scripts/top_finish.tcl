# Fill, final database, netlist, parasitics and timing of the top
source flow/config/common.tcl
source flow/config/sardine_bin.tcl
source flow/config/top_route.tcl
source flow/scripts/corners.tcl
source flow/scripts/parasitics.tcl
source flow/scripts/port_buffers.tcl
source flow/scripts/top_reports.tcl

read_corner_views $build_dir/7_4_line.odb {slow fast}
foreach corner {slow fast} {
    read_liberty -corner $corner $::env(VIEWS_DIR)/${partition}_$corner.lib
}
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Fill
filler_placement $top_fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/finish_check_placement.rpt

# Each port's net carries the port's name, so that the netlist keeps a
# buffered output apart from the net behind its buffer (port_buffers.tcl)
name_port_nets

# The database and DEF go out before extraction, which drops the router's
# patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_ANTENNACELL CORE_SPACER}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells [lsort -unique $physical_only] $build_dir/6_final.v

# Parasitics, with the platform's extraction rules at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_corner_spef $build_dir/6_final.spef {slow fast}

# Final timing in both sign-off modes, then the clocks in the functional one
set ::clock_tree_built 1
set report_file $report_dir/final.txt
file delete $report_file
foreach mode {shift func} {
    set ::sdc_mode $mode
    read_sdc flow/sdc/$design.sdc
    report_stage_timing $report_file "extracted parasitics, mode $mode" a
}
report_top_clocks $report_dir/final_clocks.txt "extracted parasitics, mode func"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/final_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/final_hold_fast.txt
report_design_area
puts "finish: done"
