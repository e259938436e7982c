{
  "top": "dcc_channel",
  "files": [
    "build/eco/pair_off/rtl/dcc_pkg.sv",
    "build/eco/pair_off/rtl/dcc_sync.sv",
    "build/eco/pair_off/rtl/dcc_reset_sync.sv",
    "build/eco/pair_off/rtl/dcc_clock_gate.sv",
    "build/eco/pair_off/rtl/dcc_sram_64x256.sv",
    "build/eco/pair_off/rtl/dcc_rf_128x64.sv",
    "build/eco/pair_off/rtl/dcc_skid_buffer.sv",
    "build/eco/pair_off/rtl/dcc_queue.sv",
    "build/eco/pair_off/rtl/dcc_first_one.sv",
    "build/eco/pair_off/rtl/dcc_ring_node.sv",
    "build/eco/pair_off/rtl/dcc_block_parser.sv",
    "build/eco/pair_off/rtl/dcc_decompress.sv",
    "build/eco/pair_off/rtl/dcc_compress.sv",
    "build/eco/pair_off/rtl/dcc_axi_if.sv",
    "build/eco/pair_off/rtl/dcc_read_track.sv",
    "build/eco/pair_off/rtl/dcc_hazard.sv",
    "build/eco/pair_off/rtl/dcc_staging.sv",
    "build/eco/pair_off/rtl/dcc_victim.sv",
    "build/eco/pair_off/rtl/dcc_hbm_if.sv",
    "build/eco/pair_off/rtl/dcc_mem_if.sv",
    "build/eco/pair_off/rtl/dcc_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcc_channel_tb",
    "files": [
      "build/eco/pair_off/tb/dcc_ref_pkg.sv",
      "build/eco/pair_off/tb/dcc_bench_pkg.sv",
      "build/eco/pair_off/tb/dcc_axi_manager.sv",
      "build/eco/pair_off/tb/dcc_hbm_model.sv",
      "build/eco/pair_off/tb/dcc_mem_model.sv",
      "build/eco/pair_off/tb/dcc_ring_driver.sv",
      "models/ICGx1_ASAP7_75t_R.sv",
      "build/eco/pair_off/tb/dcc_channel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=miss",
      "+test=ordering",
      "+test=errors",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=handshake +verilator+rand+reset+2 +verilator+seed+5",
      "+test=sweep",
      "+test=random +seed=7",
      "+test=collisions"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/pair_off/tb/dcc_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcc_channel/config.mk",
    "sdc": [
      "constraints/dcc_channel.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_blocks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
