#!/bin/sh
# Builds and runs the partition smoke test with Verilator and the kit's SRAM models
# RTL_DIR and OUT_DIR may point at a modified copy of the RTL and its own build folder.
set -e
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
RTL=${RTL_DIR:-rtl}
OUT=${OUT_DIR:-$ROOT/build/units/partition/smoke}
mkdir -p "$OUT"
cd "$ROOT"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module partition_smoke --Mdir "$OUT" -o partition_smoke \
    tests/units/partition/partition_smoke.sv \
    $RTL/bin_partition.v $RTL/bucket_packer.v $RTL/part_memory_if.v $RTL/part_control.v \
    $RTL/link_fifo.v $RTL/packet_split.v $RTL/mlp_unit.v $RTL/voxelizer.v \
    $RTL/tile_accumulator.v $RTL/sram_2p_512x32.v $RTL/sram_1p_256x64.v \
    $RTL/reset_sync.v $RTL/sync_bits.v \
    $KIT/RM_IHPSG13_2P_512x32_c2_bm_bist.v $KIT/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $KIT/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $KIT/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    > "$OUT/build.log" 2>&1 || { tail -30 "$OUT/build.log"; exit 1; }
"$OUT/partition_smoke" | tee "$OUT/run.log"
grep -q "SMOKE PASS" "$OUT/run.log"
