# Sardine-BIN top level, as built by the project's flow
include = ["signoff/sardine_bin.limits.toml", "signoff/sardine_bin.common.toml"]
design = "designs/sardine_bin.json"

[vars]
build = "build/sardine_bin"
views = "build/bin_partition/views"
partition = "build/bin_partition"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# The hardened partition: abstract and timing models written by the top's
# flow from the partition's database (make partition-views)
[[macro]]
name = "bin_partition"
lef = "$views/bin_partition.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$views/bin_partition_slow.lib", typical = "$views/bin_partition_typ.lib", fast = "$views/bin_partition_fast.lib" }

# Views of release: the top's abstract and timing models for the chip, as
# committed from the run of record (make handoff-commit-views), against the
# ones that make top-views writes from this build
[[rebuilt]]
committed = "views/sardine_bin/sardine_bin.lef"
built = "$build/views/sardine_bin.lef"

[[rebuilt]]
committed = "views/sardine_bin/sardine_bin_*.lib"
built = "$build/views/sardine_bin_*.lib"
