#!/usr/bin/env bash
# make signoff: every level from its sources to GDS, the sign-off command at
# each level and the project's own checks. Each step runs even when an
# earlier one failed, and the last line counts them.
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
log_dir=build/signoff_all
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s"
    fi
    tail -n 3 "$log_dir/$name.log"
}

# Partition to GDS, its views for the top, then the top to GDS
step partition_flow make finish THREADS=$threads
step partition_views make partition-views THREADS=$threads
step top_flow make top-finish THREADS=$threads

# Sign-off at each level
step partition_signoff signoff run signoff/bin_partition.toml -j $threads --out build/signoff/bin_partition
step top_signoff signoff run signoff/sardine_bin.toml -j $threads --out build/signoff/sardine_bin

# The project's own checks
# Utilization targets are defined on the placed databases
step partition_floorplan make check-floorplan DB=build/bin_partition/5_place.odb THREADS=$threads
step top_floorplan make check-top-floorplan DB=build/sardine_bin/5_place.odb THREADS=$threads
step top_clock make check-top-clock DB=build/sardine_bin/6_final.odb THREADS=$threads
step partition_scan make scan-sim SCAN_DB=build/bin_partition/6_final.odb THREADS=$threads
step top_scan make top-scan-sim TOP_SCAN_DB=build/sardine_bin/6_final.odb THREADS=$threads
step four_state make xsim
step flat_timing make flat-timing THREADS=$threads

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
