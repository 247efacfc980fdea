`verilator_config
// The port-only partition drives nothing.
lint_off -rule UNDRIVEN -file "*/bin_partition_ports.v"
lint_off -rule UNUSEDSIGNAL -file "*/bin_partition_ports.v"
lint_off -rule UNUSEDPARAM -file "*/bin_partition_ports.v"
lint_off -rule DECLFILENAME -file "*/bin_partition_ports.v"
// scan_in[8] feeds the top chain that the scan flow stitches.
lint_off -rule UNUSEDSIGNAL -file "*/sardine_bin.v" -match "*scan_in*"
// acc_commit and the cfg_req_ outputs of partitions 1 to 3 are left open.
lint_off -rule PINCONNECTEMPTY -file "*/sardine_bin.v"
// The crossbar carries only the tile and voxel fields of a record and
// rebuilds the constant valid, source and zero bits at its outputs.
lint_off -rule UNUSEDSIGNAL -file "*/record_crossbar.v" -match "*src_data*"
