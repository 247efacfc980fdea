#!/usr/bin/env bash
# Synthesizes tile_accumulator alone and times it at the slow corner, in build/units/accumulator/synth
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/units/accumulator/synth"
mkdir -p "$work"

yosys -q -c "$root/tests/units/accumulator/synth.tcl" -l "$work/yosys.log" > /dev/null
status=0
sta -no_init -exit "$root/tests/units/accumulator/sta.tcl" > "$work/sta.rpt" 2>&1 || status=$?

grep -E "cells$|RM_IHPSG13|dfrbpq|Chip area|sequential" "$work/cells.rpt"
grep -E "^==|slack|^PASS|^FAIL" "$work/sta.rpt"
exit $status
