#!/usr/bin/env bash
# make signoff: every level from its sources to GDS, the sign-off command at
# each level and the project's own checks. Steps that don't depend on each
# other run side by side; each step runs even when an earlier one failed,
# unless it needs that step's database. The last line counts the steps.
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
log_dir=build/signoff_all

# Tools and kit, before any step
for tool in signoff make yosys openroad sta verilator iverilog python3 tclsh flock; do
    if ! command -v "$tool" > /dev/null; then
        echo "make signoff: $tool is not on the path"
        exit 1
    fi
done
for name in PDK_ROOT FLOW_HOME; do
    if [ -z "${!name:-}" ]; then
        echo "make signoff: $name is not set"
        exit 1
    fi
done
if [ ! -d "$PDK_ROOT/ihp-sg13g2" ] || [ ! -d "$FLOW_HOME/platforms/ihp-sg13g2" ]; then
    echo "make signoff: no ihp-sg13g2 in \$PDK_ROOT ($PDK_ROOT) or \$FLOW_HOME/platforms ($FLOW_HOME)"
    exit 1
fi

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
    for stage in top-synth top-floorplan top-pdn top-scan top-global-place top-place top-cts top-line top-groute top-route top-eco top-line-eco top-finish; do
        step "${stage//-/_}" make "$stage" THREADS=$side_threads || return 1
    done
}
side_threads=$(( threads > 8 ? 8 : threads ))
signoff_jobs=$(( threads > 8 ? threads - 8 : 4 ))

# The memory set-up first, since nearly every step reads it
step memory_setup make mem
step four_state make xsim &
partition
partition_status=$?
python3 scripts/stage_figures.py build/bin_partition > "$log_dir/partition_stages.txt" 2>&1
if [ $partition_status -eq 0 ] && step partition_views make partition-views THREADS=$side_threads; then
    # The partition's checks beside the top's flow
    step partition_signoff signoff run signoff/bin_partition.toml -j $signoff_jobs --out build/signoff/bin_partition &
    (
        step partition_floorplan_check make check-floorplan DB=build/bin_partition/5_place.odb THREADS=2
        step partition_scan_shift make scan-sim SCAN_DB=build/bin_partition/6_final.odb THREADS=2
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
        step top_scan_shift make top-scan-sim TOP_SCAN_DB=build/sardine_bin/6_final.odb THREADS=2 &
        (
            step top_floorplan_check make check-top-floorplan DB=build/sardine_bin/5_place.odb THREADS=2
            step top_clock make check-top-clock DB=build/sardine_bin/6_final.odb THREADS=2
            step flat_timing make flat-timing THREADS=4
            step memories make check-memories
        ) &
    else
        for name in top_views top_signoff top_scan_shift top_floorplan_check top_clock flat_timing; do
            skip $name top_flow
        done
        step memories make check-memories
    fi
else
    for name in partition_views partition_signoff partition_floorplan_check partition_scan_shift top_flow top_views top_signoff top_scan_shift top_floorplan_check top_clock flat_timing; do
        skip $name partition_flow
    done
    step memories make check-memories
fi
wait

# Both levels' hand-off views and their manifest, from the final databases
if grep -q "^top_finish passed\$" "$log_dir/results.txt"; then
    step handoff make handoff HANDOFF_RUN=signoff THREADS=$side_threads
else
    skip handoff top_flow
fi

# A sign-off step passes only on SIGNOFF PASS. SIGNOFF OPEN, where every
# miss stands in signoff/pending, is open: not signed off, and not a fault.
for name in partition_signoff top_signoff; do
    if grep -q "^$name passed\$" "$log_dir/results.txt"; then
        verdict=$(tail -n 1 "$log_dir/$name.log")
        case $verdict in
            "SIGNOFF PASS"*) ;;
            "SIGNOFF OPEN"*)
                sed -i "s/^$name passed\$/$name open/" "$log_dir/results.txt"
                sed -i "s/^\($name .*\)  passed\$/\1  open/" "$times" ;;
            *)
                sed -i "s/^$name passed\$/$name failed/" "$log_dir/results.txt"
                sed -i "s/^\($name .*\)  passed\$/\1  FAILED/" "$times" ;;
        esac
    fi
done

passed=$(grep -c ' passed$' "$log_dir/results.txt")
open=$(grep -c ' open$' "$log_dir/results.txt")
failed=$(grep -c ' failed$' "$log_dir/results.txt")
grep ' failed$' "$log_dir/results.txt" | sed 's/^/failed: /'
for name in $(grep ' open$' "$log_dir/results.txt" | cut -d' ' -f1); do
    echo "open: $name, $(tail -n 1 "$log_dir/$name.log")"
done
if [ "$open" -gt 0 ]; then
    echo "misses listed in signoff/pending:"
    grep -v '^#' signoff/pending | sed 's/^/    /'
fi
cat "$times"
echo "$passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ] && [ "$open" -eq 0 ]
