# Sardine-BIN partition, as built by the project's flow
include = ["signoff/bin_partition.limits.toml", "signoff/bin_partition.common.toml"]
design = "designs/bin_partition.json"

# Build folder, moved with -D build=FOLDER, and a GDS streamed elsewhere with -D gds=FILE
[vars]
build = "build/bin_partition"
gds = "$build/6_final.gds"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$gds"

# Views of release: the abstract and timing models that the top is built
# with, as committed from the run of record (make handoff-commit-views),
# against the ones that make partition-views writes from this build
[[rebuilt]]
committed = "views/bin_partition/bin_partition.lef"
built = "$build/views/bin_partition.lef"

[[rebuilt]]
committed = "views/bin_partition/bin_partition_*.lib"
built = "$build/views/bin_partition_*.lib"
