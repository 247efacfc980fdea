#!/usr/bin/env bash
# make signoff: every level from its sources to GDS, the sign-off command at
# each level and the project's own checks, for release 1.0 and then for ECO
# eco1 on its databases. Steps that don't depend on each other run side by
# side; each step runs even when an earlier one failed, unless it needs that
# step's database. The last line counts the steps.
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
log_dir=build/signoff_all
mkdir -p "$log_dir"
times=$log_dir/times.txt
: > "$times"
: > "$log_dir/results.txt"

# One step: its log, and a line in times.txt with start, end, seconds and
# result
step() {
    local name=$1
    shift
    local start=$SECONDS
    local begin
    begin=$(date +%T)
    echo "=== $begin $name: $*"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo "$name passed" >> "$log_dir/results.txt"
        echo "--- $(date +%T) $name passed in $((SECONDS - start)) s"
        printf '%-20s %s %s %6d s  passed\n' "$name" "$begin" "$(date +%T)" $((SECONDS - start)) >> "$times"
        return 0
    fi
    echo "$name failed" >> "$log_dir/results.txt"
    echo "--- $(date +%T) $name FAILED in $((SECONDS - start)) s"
    printf '%-20s %s %s %6d s  FAILED\n' "$name" "$begin" "$(date +%T)" $((SECONDS - start)) >> "$times"
    tail -n 5 "$log_dir/$name.log"
    return 1
}

# A step that needs an earlier one is recorded as failed when that failed
skip() {
    echo "$1 failed" >> "$log_dir/results.txt"
    printf '%-20s %s %s %6d s  FAILED (not run: %s failed)\n' "$1" "$(date +%T)" "$(date +%T)" 0 "$2" >> "$times"
    echo "--- $1 not run: $2 failed"
}

step_passed() {
    grep -qx "$1 passed" "$log_dir/results.txt"
}

# Each partition stage on its own, for its time. Nothing else runs then, so
# the partition takes every thread.
partition() {
    local stage
    for stage in synth floorplan pdn scan global-place place cts groute route eco finish; do
        step "partition_$stage" make "$stage" THREADS=$threads || return 1
    done
}
top() {
    local stage
    for stage in top-synth top-floorplan top-pdn top-scan top-global-place top-place top-cts top-line top-groute top-route top-eco top-finish; do
        step "${stage//-/_}" make "$stage" THREADS=$side_threads || return 1
    done
}
side_threads=$(( threads > 8 ? 8 : threads ))
signoff_jobs=$(( threads > 8 ? threads - 8 : 4 ))

# Release 1.0. SIGNOFF_FROM=eco leaves it out and starts from a build of
# release 1.0 that is already in build/: its hand-off is written again
# and compared with views/MANIFEST.tsv, and the ECO runs only if they
# agree.
from=${SIGNOFF_FROM:-release}
if [ "$from" = release ]; then
    step four_state make xsim &
    partition
    partition_status=$?
    python3 scripts/stage_figures.py build/bin_partition > "$log_dir/partition_stages.txt" 2>&1
    if [ $partition_status -eq 0 ] && step partition_views make partition-views THREADS=$side_threads; then
        # The partition's checks beside the top's flow
        step partition_signoff signoff run signoff/bin_partition.toml -j $signoff_jobs --out build/signoff/bin_partition &
        (
            step partition_floorplan make check-floorplan DB=build/bin_partition/5_place.odb THREADS=2
            step partition_scan make scan-sim SCAN_DB=build/bin_partition/6_final.odb THREADS=2
        ) &
        if top; then
            wait
            # The top's checks side by side. Sign-off compares the top's views
            # with the committed ones, so they are written first.
            (
                if step top_views make top-views THREADS=$side_threads; then
                    step top_signoff signoff run signoff/sardine_bin.toml -j $side_threads --out build/signoff/sardine_bin
                else
                    skip top_signoff top_views
                fi
            ) &
            step top_scan make top-scan-sim TOP_SCAN_DB=build/sardine_bin/6_final.odb THREADS=2 &
            (
                step top_floorplan make check-top-floorplan DB=build/sardine_bin/5_place.odb THREADS=2
                step top_clock make check-top-clock DB=build/sardine_bin/6_final.odb THREADS=2
                step flat_timing make flat-timing THREADS=4
                step memories make check-memories
            ) &
        else
            for name in top_views top_signoff top_scan top_floorplan top_clock flat_timing; do
                skip $name top_flow
            done
            step memories make check-memories
        fi
    else
        for name in partition_views partition_signoff partition_floorplan partition_scan top_flow top_views top_signoff top_scan top_floorplan top_clock flat_timing; do
            skip $name partition_flow
        done
    fi
    wait
    step release_handoff make handoff HANDOFF_RUN=signoff THREADS=$side_threads
    if step_passed release_handoff; then
        step release_compare make handoff-compare HANDOFF_MANIFEST=views/MANIFEST.tsv
    else
        skip release_compare release_handoff
    fi
elif [ "$from" = eco ]; then
    if step release_handoff make handoff HANDOFF_RUN=signoff THREADS=$side_threads; then
        step release_compare make handoff-compare HANDOFF_MANIFEST=views/MANIFEST.tsv
    else
        skip release_compare release_handoff
    fi
else
    echo "signoff_all: SIGNOFF_FROM is release or eco, not $from"
    exit 2
fi

# ECO eco1 on release 1.0's databases
#
# The ECO's partition starts from the release partition's final database,
# and the top keeps the release top's database, so the ECO's steps wait for
# every release step. Four lanes share the threads: the ECO's sign-off, the
# top's GDS and views, the checks and the scan simulations.
# A level of release 1.0 that the ECO can start from: built here, or
# compared equal with the manifest
release_built() {
    if [ "$from" = eco ]; then
        step_passed release_compare
    else
        step_passed "$1_finish"
    fi
}
skip_all() {
    local reason=$1 name
    shift
    for name in "$@"; do
        skip "$name" "$reason"
    done
}
eco_rest=$(( threads > 4 ? threads - 2 : 2 ))
eco_top_threads=$(( eco_rest / 3 > 1 ? eco_rest / 3 : 1 ))
eco_signoff_jobs=$(( eco_rest - eco_top_threads ))
eco_layout_steps="eco1_partition eco1_views eco1_partition_signoff eco1_top_gds eco1_top_views eco1_top_signoff
    eco1_rebank eco1_floorplan eco1_top_clock eco1_flat_timing eco1_scan eco1_top_scan"

if step eco1_sources make eco1-src; then
    step eco1_four_state make eco1-xsim
else
    skip eco1_four_state eco1_sources
fi
if ! step_passed eco1_sources; then
    skip_all eco1_sources $eco_layout_steps
elif ! release_built partition; then
    skip_all partition_flow $eco_layout_steps
elif ! step eco1_partition make eco1 THREADS=$threads; then
    skip_all eco1_partition ${eco_layout_steps#eco1_partition}
else
    step eco1_views make eco1-views THREADS=$threads
    (
        step eco1_rebank make eco1-check-rebank
        step eco1_floorplan make eco1-check-floorplan THREADS=1
        if ! release_built top; then
            skip_all top_flow eco1_top_clock eco1_flat_timing
        else
            if step_passed eco1_views; then
                step eco1_top_clock make eco1-check-top-clock THREADS=1
            else
                skip eco1_top_clock eco1_views
            fi
            step eco1_flat_timing make eco1-flat-timing THREADS=1
        fi
    ) &
    (
        step eco1_scan make eco1-scan-sim THREADS=1
        if release_built top; then
            step eco1_top_scan make eco1-top-scan-sim THREADS=1
        else
            skip eco1_top_scan top_flow
        fi
    ) &
    if ! step_passed eco1_views; then
        skip_all eco1_views eco1_partition_signoff eco1_top_gds eco1_top_views eco1_top_signoff
    else
        step eco1_partition_signoff signoff run signoff/bin_partition_eco1.toml -j $eco_signoff_jobs --out build/signoff/bin_partition_eco1 &
        eco_signoff=$!
        # The top's levels check reads the partition's ECO run, so the top's
        # sign-off starts after it.
        if ! release_built top; then
            skip_all top_flow eco1_top_gds eco1_top_views eco1_top_signoff
        elif ! step eco1_top_gds make eco1-top-gds; then
            skip_all eco1_top_gds eco1_top_views eco1_top_signoff
        elif ! step eco1_top_views make eco1-top-views THREADS=$eco_top_threads; then
            skip eco1_top_signoff eco1_top_views
        else
            wait $eco_signoff
            step eco1_top_signoff signoff run signoff/sardine_bin_eco1.toml -j $(( eco_signoff_jobs + eco_top_threads )) \
                --out build/signoff/sardine_bin_eco1
        fi
    fi
    wait
fi

# A sign-off step passes only on SIGNOFF PASS
for name in partition_signoff top_signoff eco1_partition_signoff eco1_top_signoff; do
    if grep -q "^$name passed\$" "$log_dir/results.txt" && ! tail -n 1 "$log_dir/$name.log" | grep -q 'SIGNOFF PASS'; then
        sed -i "s/^$name passed\$/$name failed/" "$log_dir/results.txt"
    fi
done

passed=$(grep -c ' passed$' "$log_dir/results.txt")
failed=$(grep -c ' failed$' "$log_dir/results.txt")
grep ' failed$' "$log_dir/results.txt" | sed 's/^/failed: /'
cat "$times"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
