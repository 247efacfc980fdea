#!/bin/bash
# Counts the early-replay takes that the partition ports cannot show, on the RTL tree given (rtl by default)
set -u
cd "$(dirname "$0")/../../.."

rtl=${1:-rtl}
mem=${MEM_DIR:-build/mem}
bench=${PROBE_BENCH:-build/eco1/src/tb/bin_partition_tb.sv}
threads=${THREADS:-4}
out=${PROBE_DIR:-build/units/partition/early_probe}/$(echo "$rtl" | tr / _)

fail() {
    echo "early probe: FAIL $*"
    exit 1
}

# Inputs
command -v verilator >/dev/null || fail "verilator not found"
sources=""
for file in bin_partition reset_sync sync_bits link_fifo packet_split mlp_unit voxelizer bucket_packer \
            tile_accumulator part_memory_if part_control sram_1p_256x64 sram_2p_512x32; do
    [ -f "$rtl/$file.v" ] || fail "$rtl/$file.v is missing"
    sources="$sources $rtl/$file.v"
done
models="$mem/RM_IHPSG13_1P_256x64_c2_bm_bist.v $mem/RM_IHPSG13_2P_512x32_c2_bm_bist.v
        $mem/RM_IHPSG13_1P_core_behavioral_bm_bist.v $mem/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for file in $models $bench tests/units/partition/early_probe.sv; do
    [ -f "$file" ] || fail "$file is missing (make mem, make eco1-src)"
done
grep -q '"early_traffic"' "$bench" || fail "$bench has no early_traffic test"

# Build. The testbench's test sequence compiles to one very long function,
# so the C++ is built without optimisation to keep the build to a minute.
mkdir -p "$out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --top-module early_probe --Mdir "$out/obj" -o probe \
    --output-groups "$threads" --output-split-cfuncs 1000 -j "$threads" --build-jobs "$threads" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    $models $sources "$bench" tests/units/partition/early_probe.sv \
    >"$out/build.log" 2>&1 || { tail -30 "$out/build.log"; fail "build, see $out/build.log"; }

# Runs: the ECO's early-replay run and the workload run
bad=0
for run in "+test=early_traffic +part=1 +seed=12" "+test=workload +part=2 +seed=1"; do
    name=$(echo "$run" | sed 's/+//g; s/ /,/g')
    timeout 300 "$out/obj/probe" $run +period_ns=8.695 +probe_verbose=${PROBE_VERBOSE:-0} >"$out/$name.log" 2>&1
    counts=$(grep '^PROBE early takes' "$out/$name.log")
    [ -n "$counts" ] || fail "$name printed no counts, see $out/$name.log"
    verdict=$(grep '^BENCH' "$out/$name.log" | tail -1)
    echo "$rtl $name: ${counts#PROBE } ($verdict)"
    grep '^PROBE .* differ' "$out/$name.log" && bad=1
    echo "$counts" | grep -q 'empty ring 0, of a bucket below the fullest 0, of a later bucket among the fullest 0' || bad=1
done

[ $bad = 0 ] || fail "takes against the rule on $rtl"
echo "early probe: PASS on $rtl"
