{
  "top": "sardine_bin",
  "files": [
    "rtl/sardine_bin.v",
    "rtl/record_crossbar.v",
    "rtl/memory_scheduler.v",
    "rtl/config_regs.v",
    "rtl/bin_partition.v",
    "rtl/reset_sync.v",
    "rtl/sync_bits.v",
    "rtl/link_fifo.v",
    "rtl/packet_split.v",
    "rtl/mlp_unit.v",
    "rtl/voxelizer.v",
    "rtl/bucket_packer.v",
    "rtl/tile_accumulator.v",
    "rtl/part_memory_if.v",
    "rtl/part_control.v",
    "rtl/sram_1p_256x64.v",
    "rtl/sram_2p_512x32.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "det_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "det_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sardine_bin_tb",
    "files": [
      "tb/sardine_bin_tb_pkg.sv",
      "tb/sardine_bin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/mlp_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +share=2222 +window=262144",
      "+test=workload +owners=turn +tiles=0,17 +stall_pct=0 +window=262144",
      "+test=workload +owners=turn +alternate=link +tiles=0,17 +stall_pct=0 +window=262144",
      "+test=workload +share=1331 +threshold=8188 +tiles=0,17 +stall_pct=0 +window=262144",
      "+test=frames",
      "+test=trailer_order",
      "+test=spread",
      "+test=hot",
      "+test=vectors",
      "+test=det_reset",
      "+test=core_reset",
      "+test=resets +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sardine_model.py",
  "macros": [
    "bin_partition",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config/sardine_bin.tcl",
    "sdc": [
      "flow/sdc/sardine_bin.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
