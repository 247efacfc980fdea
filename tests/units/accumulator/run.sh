#!/usr/bin/env bash
# Builds and runs the accumulator unit tests with Verilator in build/units/accumulator
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/units/accumulator"
work="$root/build/units/accumulator"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$work"

single="$kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v $kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
dual="$kit/RM_IHPSG13_2P_512x32_c2_bm_bist.v $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
failures=0

build() {
    local name=$1
    local top=$2
    shift 2
    verilator --binary --timing --assert -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -j 2 \
        --top-module "$top" --Mdir "$work/$name" -o "$name" "$@" > "$work/$name.build.log" 2>&1
}

# expect NAME pass|fail COMMAND...
expect() {
    local name=$1
    local wanted=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    grep -E "^(PASS|FAIL|ERROR|replay latency|swap|records|cycles|same-voxel|random|collision)|Assertion failed" "$work/$name.log" | head -40
    if { [ "$wanted" = pass ] && [ $status -eq 0 ]; } || { [ "$wanted" = fail ] && [ $status -ne 0 ]; }; then
        echo "ok   $name (expected $wanted, exit $status)"
    else
        echo "MISS $name (expected $wanted, exit $status)"
        failures=$((failures + 1))
    fi
}

# SRAM wrappers, then the collision assertion
if build wrappers tb_sram_wrappers "$here/tb_sram_wrappers.sv" \
        "$root/rtl/sram_1p_256x64.v" "$root/rtl/sram_2p_512x32.v" $single $dual; then
    expect wrappers pass "$work/wrappers/wrappers"
    expect collision fail "$work/wrappers/wrappers" +collide
else
    echo "MISS wrappers build, see $work/wrappers.build.log"
    failures=$((failures + 2))
fi

# Accumulator against the golden model
if build accumulator tb_tile_accumulator "$here/tb_tile_accumulator.sv" \
        "$root/rtl/tile_accumulator.v" "$root/rtl/sram_1p_256x64.v" $single; then
    expect accumulator pass "$work/accumulator/accumulator"
else
    echo "MISS accumulator build, see $work/accumulator.build.log"
    failures=$((failures + 1))
fi

# Same bench in four-state simulation; Icarus reports a failed assertion
# without stopping, so its log is searched for one.
if iverilog -g2012 -DFUNCTIONAL -s tb_tile_accumulator -o "$work/icarus.vvp" "$here/tb_tile_accumulator.sv" \
        "$root/rtl/tile_accumulator.v" "$root/rtl/sram_1p_256x64.v" $single > "$work/icarus.build.log" 2>&1; then
    expect icarus pass sh -c "vvp -n '$work/icarus.vvp' && ! grep -q '^ERROR' '$work/icarus.log'"
else
    echo "MISS icarus build, see $work/icarus.build.log"
    failures=$((failures + 1))
fi

# Broken copy: forwarding from the two younger updates only. It lives in the
# build folder, and the bench must catch it.
mkdir -p "$work/broken"
sed 's/match_older <= prior_valid & (prior_word == fetch_word);/match_older <= 1'"'"'b0;/' \
    "$root/rtl/tile_accumulator.v" > "$work/broken/tile_accumulator.v"
if cmp -s "$root/rtl/tile_accumulator.v" "$work/broken/tile_accumulator.v"; then
    echo "MISS broken copy: the forwarding line was not found"
    failures=$((failures + 1))
elif build broken tb_tile_accumulator "$here/tb_tile_accumulator.sv" \
        "$work/broken/tile_accumulator.v" "$root/rtl/sram_1p_256x64.v" $single; then
    expect broken fail "$work/broken/broken"
else
    echo "MISS broken build, see $work/broken.build.log"
    failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
    echo "accumulator unit tests: $failures missed"
    exit 1
fi
echo "accumulator unit tests: all as expected"
