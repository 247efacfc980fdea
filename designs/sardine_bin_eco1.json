{
  "top": "sardine_bin",
  "files": [
    "build/eco1/src/rtl/sardine_bin.v",
    "build/eco1/src/rtl/record_crossbar.v",
    "build/eco1/src/rtl/memory_scheduler.v",
    "build/eco1/src/rtl/config_regs.v",
    "build/eco1/src/rtl/bin_partition.v",
    "build/eco1/src/rtl/reset_sync.v",
    "build/eco1/src/rtl/sync_bits.v",
    "build/eco1/src/rtl/link_fifo.v",
    "build/eco1/src/rtl/packet_split.v",
    "build/eco1/src/rtl/mlp_unit.v",
    "build/eco1/src/rtl/voxelizer.v",
    "build/eco1/src/rtl/bucket_packer.v",
    "build/eco1/src/rtl/tile_accumulator.v",
    "build/eco1/src/rtl/part_memory_if.v",
    "build/eco1/src/rtl/part_control.v",
    "build/eco1/src/rtl/sram_1p_256x64.v",
    "build/eco1/src/rtl/sram_2p_512x32.v"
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
      "build/eco1/src/tb/sardine_bin_tb_pkg.sv",
      "build/eco1/src/tb/sardine_bin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/mlp_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +share=2222 +window=262144",
      "+test=frames +seed=1",
      "+test=frames +seed=2",
      "+test=spread",
      "+test=hot",
      "+test=vectors",
      "+test=det_reset +seed=1",
      "+test=det_reset +seed=2",
      "+test=core_reset +seed=1",
      "+test=core_reset +seed=2",
      "+test=resets +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/sardine_model.py",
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
