#!/bin/bash
# Four-state reset simulation of both levels with Icarus Verilog
set -u
cd "$(dirname "$0")/../.."

out=${XSIM_DIR:-build/xsim}
mem=${MEM_DIR:-build/mem}
rtl=${XSIM_RTL:-rtl}
fault=${XSIM_FAULT:-none}

fail() {
    echo "xsim: FAIL $*"
    exit 1
}

# Tools and inputs
for tool in iverilog vvp python3; do
    command -v $tool >/dev/null || fail "$tool not found"
done
models="$mem/RM_IHPSG13_1P_256x64_c2_bm_bist.v $mem/RM_IHPSG13_2P_512x32_c2_bm_bist.v
        $mem/RM_IHPSG13_1P_core_behavioral_bm_bist.v $mem/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for file in $models tests/xprop/sardine_bin_xprop_tb.sv tests/xprop/bin_partition_xprop_tb.sv \
            designs/sardine_bin.json designs/bin_partition.json; do
    [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$out"

# Faults that the check must catch. "noreset" takes the reset away from one
# valid register at each level in a copy of the RTL, "early" starts the check
# while the resets are still asserted.
plusargs=""
case $fault in
    none) ;;
    early) plusargs="+early" ;;
    noreset)
        copy=$out/fault_rtl
        rm -rf "$copy"
        mkdir -p "$copy"
        cp "$rtl"/*.v "$copy"/ || fail "cannot copy $rtl"
        for edit in "memory_scheduler.v:cmd_valid <= 1'b0;" "part_memory_if.v:out0_valid <= 1'b0;"; do
            file=$copy/${edit%%:*}
            line=${edit#*:}
            [ "$(grep -cF "$line" "$file")" = 1 ] || fail "fault line '$line' not found once in $file"
            grep -vF "$line" "$file" >"$file.new" && mv "$file.new" "$file"
        done
        rtl=$copy
        ;;
    *) fail "unknown fault $fault" ;;
esac

# One build per level, runs at several reset offsets and clock phases
failed=0
for design in sardine_bin bin_partition; do
    files=$(python3 -c "import json, sys; print(' '.join(json.load(open('designs/$design.json'))['files']))") \
        || fail "cannot read designs/$design.json"
    sources=""
    for file in $files; do
        source=$rtl/${file#rtl/}
        [ -f "$source" ] || fail "$source is missing"
        sources="$sources $source"
    done
    image=$out/$design.vvp
    iverilog -g2012 -DFUNCTIONAL -o "$image" -s ${design}_xprop_tb tests/xprop/${design}_xprop_tb.sv \
        $sources $models >"$out/$design.build.log" 2>&1 || { cat "$out/$design.build.log"; fail "$design does not compile"; }

    if [ $design = sardine_bin ]; then
        runs="+seed=1+det_offset=0 +seed=2+det_offset=33.3 +seed=3+det_offset=-47.1"
    else
        runs="+seed=4+part=0+det_offset=0 +seed=5+part=1+det_offset=21.7 +seed=6+part=3+det_offset=-60.2"
    fi
    for run in $runs; do
        name=$design$(echo "$run" | tr -c 'a-z0-9.\n-' '_')
        log=$out/$name.log
        vvp -n "$image" ${run//+/ +} $plusargs >"$log" 2>&1
        status=$?
        grep '^XSIM' "$log"

        # The SRAM wrappers assert that no bank reads and writes in one cycle.
        # Before the reset the enables are unknown, so only a failure after
        # the check has started counts.
        late_errors=$(awk '/^XSIM CHECK from/ {start = $4}
                           /^ERROR:/ {error = 1; next}
                           error && /Time:/ {if (start != "" && $2 + 0 >= start + 0) count++; error = 0}
                           END {print count + 0}' "$log")
        if [ $status -ne 0 ] || ! grep -q '^XSIM PASS' "$log" || [ "$late_errors" -ne 0 ]; then
            echo "xsim: FAIL $name (exit $status, $late_errors assertion failures after reset, log $log)"
            failed=1
        fi
    done
done

if [ $failed -ne 0 ]; then
    exit 1
fi
echo "xsim: PASS"
