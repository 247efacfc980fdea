# Sardine-BIN top level with the partition of ECO eco1, on release 1.0's top layout
include = ["signoff/sardine_bin.limits.toml", "signoff/sardine_bin.common.toml"]
design = "designs/sardine_bin_eco1.json"

# The top's database and netlist are release 1.0's. Its GDS and views are
# written again with the ECO's partition.
[vars]
build = "build/sardine_bin"
eco = "build/sardine_bin_eco1"
views = "build/bin_partition_eco1/views"
partition = "build/bin_partition_eco1"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$eco/6_final.gds"

# The ECO's partition, judged by its own sign-off run
[[macro]]
name = "bin_partition"
lef = "$views/bin_partition.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$views/bin_partition_slow.lib", typical = "$views/bin_partition_typ.lib", fast = "$views/bin_partition_fast.lib" }
report = "build/signoff/bin_partition_eco1/report.json"

# Nothing of the top's own layout changes. Sign-off refuses a start that is
# the final database itself, so the start is the DEF that the top's finish
# stage wrote from that database, which is also the DEF that the ECO's GDS
# is streamed from.
[frozen]
start = "$build/6_final.def"
keep = ["ports", "logic", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "eco1 changes the partition alone, and the top keeps release 1.0's database"

[[goal]]
figure = "nets_rerouted"
max = 0

# Views of the ECO, committed from its run of record
# (make eco1-handoff-commit-views), against the ones that make eco1-top-views
# writes from this build
[[rebuilt]]
committed = "views/eco1/sardine_bin/sardine_bin.lef"
built = "$eco/views/sardine_bin.lef"

[[rebuilt]]
committed = "views/eco1/sardine_bin/sardine_bin_*.lib"
built = "$eco/views/sardine_bin_*.lib"
