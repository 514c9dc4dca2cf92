{
  "top": "grazer_prach",
  "files": [
    "rtl/prach_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/prach_lane.sv",
    "rtl/prach_tile.sv",
    "rtl/sample_writer.sv",
    "rtl/feeder.sv",
    "rtl/seed_generator.sv",
    "rtl/collector_bank.sv",
    "rtl/result_collector.sv",
    "rtl/bin_output.sv",
    "rtl/ring_handshake_sender.sv",
    "rtl/ring_handshake_receiver.sv",
    "rtl/ring_station.sv",
    "rtl/ring_core_port.sv",
    "rtl/ring_control.sv",
    "rtl/grazer_prach.sv",
    "tb/prach_lane_assertions.sv",
    "tb/prach_tile_assertions.sv",
    "tb/grazer_prach_assertions.sv",
    "tb/sample_path_assertions.sv",
    "tb/sample_writer_assertions.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grazer_prach_tb",
    "files": [
      "tb/prach_ref_pkg.sv",
      "tb/ring_master.sv",
      "tb/grazer_prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=ready +seed=3",
      "+test=resets +seed=4",
      "+test=table +seed=7",
      "+test=vectors +seed=9",
      "+test=faults +seed=19",
      "+test=skew +seed=12",
      "+test=order +seed=5",
      "+test=jitter +seed=8",
      "+test=jitter +seed=9",
      "+test=standby +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prach_model.py",
  "platform": "ihp-sg13g2",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "prach_tile"
  ],
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/grazer_prach_func.sdc",
      "constraints/grazer_prach_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segment_cycles",
    "claimed": null
  }
}
