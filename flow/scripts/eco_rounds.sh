#!/usr/bin/env bash
# ECO rounds on a routed database: eco_rounds.sh BUILD_DIR ROUNDS OPENROAD...
#
# Each round is an OpenROAD session of its own (flow/scripts/eco.tcl) that
# starts from the last round's database, as the rounds of route-4 to
# route-16 and of top-route-6 and -7 were started by hand. The rounds stop
# when one finds nothing left to repair, or after ROUNDS. The last
# database is BUILD_DIR/7_3_eco.odb; each round's report is kept as
# reports/eco_N.txt.
set -eu
build_dir=$1
rounds=$2
shift 2
input=$build_dir/7_route.odb
for round in $(seq 1 "$rounds"); do
    ECO_INPUT=$input "$@" -log "$build_dir/logs/7_3_eco_$round.log" flow/scripts/eco.tcl
    cp "$build_dir/reports/eco.txt" "$build_dir/reports/eco_$round.txt"
    if grep -q '^nothing left to repair' "$build_dir/reports/eco.txt"; then
        echo "eco_rounds: nothing left to repair after $((round - 1)) rounds"
        exit 0
    fi
    input=$build_dir/7_3_eco_$round.odb
    cp "$build_dir/7_3_eco.odb" "$input"
done
echo "eco_rounds: $rounds rounds run and repairs still wanted; the last database is kept" \
    | tee -a "$build_dir/reports/eco.txt"
