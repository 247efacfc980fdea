#!/bin/sh
# Synthesizes bin_partition alone onto the IHP SG13G2 cells, SRAM macros as black boxes
set -e
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$ROOT/build/units/partition/synth
mkdir -p "$OUT"
cd "$ROOT"
LIB=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Black-box views: the port declarations of the kit models, cut before their behaviour
STUBS=$OUT/macro_stubs.v
: > "$STUBS"
for MACRO in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
    echo "(* blackbox *)" >> "$STUBS"
    sed -n '/^module/,/ifdef FUNCTIONAL/p' "$KIT/sg13g2_sram/verilog/$MACRO.v" | grep -v ifdef >> "$STUBS"
    echo "endmodule" >> "$STUBS"
done

yosys -q -l "$OUT/yosys.log" -p "
    read_verilog $STUBS
    read_verilog -sv rtl/bin_partition.v rtl/bucket_packer.v rtl/part_memory_if.v rtl/part_control.v
    read_verilog -sv rtl/link_fifo.v rtl/packet_split.v rtl/mlp_unit.v rtl/voxelizer.v
    read_verilog -sv rtl/tile_accumulator.v rtl/sram_2p_512x32.v rtl/sram_1p_256x64.v rtl/reset_sync.v rtl/sync_bits.v
    synth -top bin_partition
    dfflibmap -liberty $LIB
    abc -liberty $LIB
    opt_clean
    tee -o $OUT/stat_hier.txt stat -liberty $LIB
    flatten
    tee -o $OUT/stat_flat.txt stat -liberty $LIB
"

# Estimate with synthesis clock gating: one gate for every group of at least
# eight flops that share an enable
yosys -q -l "$OUT/yosys_gated.log" -p "
    read_verilog $STUBS
    read_verilog -sv rtl/bin_partition.v rtl/bucket_packer.v rtl/part_memory_if.v rtl/part_control.v
    read_verilog -sv rtl/link_fifo.v rtl/packet_split.v rtl/mlp_unit.v rtl/voxelizer.v
    read_verilog -sv rtl/tile_accumulator.v rtl/sram_2p_512x32.v rtl/sram_1p_256x64.v rtl/reset_sync.v rtl/sync_bits.v
    synth -top bin_partition
    clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size 8
    dfflibmap -liberty $LIB
    abc -liberty $LIB
    opt_clean
    flatten
    tee -o $OUT/stat_gated.txt stat -liberty $LIB
"
grep -A3 "=== design hierarchy ===" "$OUT/stat_hier.txt" || true
