#!/bin/sh
# Lint of the whole partition with the kit's SRAM models
set -e
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$(dirname "$0")/../../.."
verilator --lint-only -Wall -Wno-fatal -DFUNCTIONAL --top-module bin_partition \
    rtl/bin_partition.v rtl/bucket_packer.v rtl/part_memory_if.v rtl/part_control.v \
    rtl/link_fifo.v rtl/packet_split.v rtl/mlp_unit.v rtl/voxelizer.v \
    rtl/tile_accumulator.v rtl/sram_2p_512x32.v rtl/sram_1p_256x64.v \
    rtl/reset_sync.v rtl/sync_bits.v \
    $KIT/RM_IHPSG13_2P_512x32_c2_bm_bist.v $KIT/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $KIT/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $KIT/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    2>&1 | grep '^%' | grep -v "$KIT" || true
