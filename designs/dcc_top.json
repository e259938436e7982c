{
  "top": "dcc_top",
  "files": [
    "rtl/dcc_pkg.sv",
    "rtl/dcc_sync.sv",
    "rtl/dcc_reset_sync.sv",
    "rtl/dcc_clock_gate.sv",
    "rtl/dcc_sram_64x256.sv",
    "rtl/dcc_rf_128x64.sv",
    "rtl/dcc_skid_buffer.sv",
    "rtl/dcc_queue.sv",
    "rtl/dcc_first_one.sv",
    "rtl/dcc_ring_node.sv",
    "rtl/dcc_block_parser.sv",
    "rtl/dcc_decompress.sv",
    "rtl/dcc_compress.sv",
    "rtl/dcc_axi_if.sv",
    "rtl/dcc_read_track.sv",
    "rtl/dcc_hazard.sv",
    "rtl/dcc_staging.sv",
    "rtl/dcc_victim.sv",
    "rtl/dcc_hbm_if.sv",
    "rtl/dcc_mem_if.sv",
    "rtl/dcc_channel.sv",
    "rtl/dcc_req_station.sv",
    "rtl/dcc_rsp_station.sv",
    "rtl/dcc_fm_port.sv",
    "rtl/dcc_top.sv"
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
    "top": "dcc_top_tb",
    "files": [
      "tb/dcc_ref_pkg.sv",
      "tb/dcc_bench_pkg.sv",
      "tb/dcc_axi_manager.sv",
      "tb/dcc_hbm_model.sv",
      "tb/dcc_far_model.sv",
      "tb/dcc_ring_driver.sv",
      "models/ICGx1_ASAP7_75t_R.sv",
      "tb/dcc_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency+sweep+hit_stream",
      "+test=miss",
      "+test=ring+ring_reset",
      "+test=core_reset +verilator+rand+reset+2",
      "+test=random +seed=3",
      "+test=collisions",
      "+test=errors+interleave",
      "+test=reset_sweep",
      "+test=sweep_in_traffic",
      "+test=write_rate",
      "+test=status_in_reset+ring_reset_status"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dcc_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "dcc_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcc_top/config.mk",
    "sdc": [
      "constraints/dcc_top.sdc"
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