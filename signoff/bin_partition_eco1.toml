# Sardine-BIN partition after ECO eco1, laid out on release 1.0's routed database
include = ["signoff/bin_partition.limits.toml", "signoff/bin_partition.common.toml", "signoff/bin_partition_eco1.except.toml"]
design = "designs/bin_partition_eco1.json"

# Build folder, moved with -D build=FOLDER, and a GDS streamed elsewhere with -D gds=FILE
[vars]
build = "build/bin_partition_eco1"
gds = "$build/6_final.gds"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$gds"

# Release 1.0's cells stay in place, and the outline and pins stay as the
# top uses them. The cells that the ECO removes or moves are listed in
# signoff/bin_partition_eco1.except.toml.
[frozen]
start = "build/bin_partition/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "eco1 changes only the early-replay candidate of bucket_packer, so the top keeps release 1.0's abstract and floorplan, and only cells of that logic may be removed or moved"

# Size of the ECO, bounded by the plan before the layout run
# (reports/eco_plan.txt of make eco1-plan; derivation in doc/eco1.rst)
[[goal]]
figure = "cells_added"
max = 227

[[goal]]
figure = "cells_removed"
max = 194

[[goal]]
figure = "nets_rerouted"
max = 188

# Views of the ECO, committed from its run of record
# (make eco1-handoff-commit-views), against the ones that make eco1-views
# writes from this build
[[rebuilt]]
committed = "views/eco1/bin_partition/bin_partition.lef"
built = "$build/views/bin_partition.lef"

[[rebuilt]]
committed = "views/eco1/bin_partition/bin_partition_*.lib"
built = "$build/views/bin_partition_*.lib"
