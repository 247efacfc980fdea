# Clock tree of the top, repair after the tree and legalization
source flow/config/common.tcl
source flow/config/sardine_bin.tcl
source flow/config/top_cts.tcl
source flow/scripts/corners.tcl
source flow/scripts/top_reports.tcl

read_corner_views $build_dir/5_place.odb {slow fast}
foreach corner {slow fast} {
    read_liberty -corner $corner $::env(VIEWS_DIR)/${partition}_$corner.lib
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
set block [ord::get_db_block]
set ::sdc_mode flow
read_sdc flow/sdc/$design.sdc

# Clock tree on core_clk and det_clk. The builder takes each partition's
# clock pin with the internal latency that its timing model gives (the
# model's clock tree path), so that the top's registers meet the
# partitions' registers rather than their pins. Dummy loads are left out,
# because with two corners loaded the builder finds no master for them
# (CTS-0118).
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $top_cluster_size \
    -sink_clustering_max_diameter $top_cluster_diameter -macro_clustering_size $top_macro_cluster_size \
    -macro_clustering_max_diameter $top_macro_cluster_diameter -distance_between_buffers $top_buffer_distance \
    -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
detailed_placement

# The port budgets count from the registers' mean clock arrival, which the
# SDC measures only once the tree is built.
set ::clock_tree_built 1
read_sdc flow/sdc/$design.sdc
estimate_parasitics -placement
report_top_clocks $report_dir/cts_clocks_tree.txt "placement parasitics, as built, before repair"

# Electrical and setup repair, then hold at the fast corner
repair_design -slew_margin $top_cts_slew_margin -cap_margin $top_cts_cap_margin -max_utilization $top_repair_max_utilization
estimate_parasitics -placement
repair_timing -setup -setup_margin $top_cts_setup_margin -repair_tns $top_repair_tns_percent \
    -max_utilization $top_repair_max_utilization
estimate_parasitics -placement
repair_timing -hold -hold_margin $top_cts_hold_margin -max_utilization $top_repair_max_utilization
detailed_placement
global_connect
check_placement -verbose -report_file_name $report_dir/cts_check_placement.rpt
write_db $build_dir/6_cts.odb

# Reports
estimate_parasitics -placement
report_stage_timing $report_dir/cts.txt "placement parasitics, after the tree, repair and legalization" w
report_top_clocks $report_dir/cts_clocks.txt "placement parasitics, after repair and legalization"
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/cts_worst_setup.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/cts_worst_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt
report_design_area
