{
  "top": "bin_partition",
  "files": [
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
    "top": "bin_partition_tb",
    "files": [
      "tb/bin_partition_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/mlp_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +part=2 +seed=1",
      "+test=latency +part=1 +seed=2",
      "+test=live_mix +part=3 +seed=3",
      "+test=saturate +part=2 +seed=4",
      "+test=full_ring +part=3 +seed=5",
      "+test=hot_tile +part=1 +seed=6",
      "+test=early+threshold_lower +part=1 +seed=11",
      "+test=config +part=0 +seed=7",
      "+test=vectors +part=0 +seed=8",
      "+test=reset_alone +part=2 +seed=9",
      "+test=reset_sweep +part=2 +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=early_traffic +part=1 +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sardine_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config/common.tcl",
    "sdc": [
      "flow/sdc/bin_partition.sdc"
    ]
  },
  "goal": {
    "figure": "bench_replay_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
