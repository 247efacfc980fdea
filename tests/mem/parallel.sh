#!/usr/bin/env bash
# Memory set-ups started side by side, as make signoff starts them: each one
# passes and the folder equals one set-up's. MEM_SETUP names the command to
# run (default scripts/mem_install.sh).
set -u
cd "$(dirname "$0")/../.."
setup=${MEM_SETUP:-scripts/mem_install.sh}
dir=build/mem_parallel
rm -rf "$dir"
mkdir -p "$dir"

# Reference
if ! $setup "$dir/single" > "$dir/single.log" 2>&1; then
    cat "$dir/single.log"
    echo "mem_parallel: FAIL, a single set-up failed"
    exit 1
fi

# Four at once: odd rounds from an empty folder, even ones over a complete one
failures=0
for round in 1 2 3 4; do
    if [ $((round % 2)) -eq 1 ]; then
        rm -rf "$dir/shared"
    fi
    pids=()
    for run in 1 2 3 4; do
        $setup "$dir/shared" > "$dir/round${round}_run$run.log" 2>&1 &
        pids+=($!)
    done
    for run in 1 2 3 4; do
        if ! wait "${pids[$((run - 1))]}"; then
            echo "mem_parallel: round $round run $run failed:"
            tail -n 5 "$dir/round${round}_run$run.log"
            failures=$((failures + 1))
        fi
    done
    if ! diff -rq "$dir/single" "$dir/shared"; then
        echo "mem_parallel: round $round left a folder unlike a single set-up's"
        failures=$((failures + 1))
    fi
done

if [ "$failures" -ne 0 ]; then
    echo "mem_parallel: FAIL, $failures failures in 4 rounds of 4 set-ups"
    exit 1
fi
echo "mem_parallel: PASS, 4 rounds of 4 set-ups side by side"
