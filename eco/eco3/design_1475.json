{
  "top": "vavau_doa",
  "files": [
    "build/eco3/g1475/src/rtl/vavau_pkg.sv",
    "build/eco3/g1475/src/rtl/vavau_clock_gate.sv",
    "build/eco3/g1475/src/rtl/vavau_config.sv",
    "build/eco3/g1475/src/rtl/vavau_config_ahb.sv",
    "build/eco3/g1475/src/rtl/vavau_config_core.sv",
    "build/eco3/g1475/src/rtl/vavau_config_hclk.sv",
    "build/eco3/g1475/src/rtl/vavau_decision.sv",
    "build/eco3/g1475/src/rtl/vavau_decision_separation.sv",
    "build/eco3/g1475/src/rtl/vavau_decision_fifo.sv",
    "build/eco3/g1475/src/rtl/vavau_doa.sv",
    "build/eco3/g1475/src/rtl/vavau_input.sv",
    "build/eco3/g1475/src/rtl/vavau_input_energy.sv",
    "build/eco3/g1475/src/rtl/vavau_lane_metric.sv",
    "build/eco3/g1475/src/rtl/vavau_lane_sequencer.sv",
    "build/eco3/g1475/src/rtl/vavau_pair_lane.sv",
    "build/eco3/g1475/src/rtl/vavau_scan.sv",
    "build/eco3/g1475/src/rtl/vavau_scan_mac.sv",
    "build/eco3/g1475/src/rtl/vavau_scan_tracker.sv",
    "build/eco3/g1475/src/rtl/vavau_sram_256x64.sv",
    "build/eco3/g1475/src/rtl/vavau_sram_64x28.sv",
    "build/eco3/g1475/src/rtl/vavau_sync_bit.sv",
    "build/eco3/g1475/src/rtl/vavau_sync_reset.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vavau_doa_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_64x28.sv",
      "build/eco3/g1475/src/tb/vavau_doa_tb_pkg.sv",
      "build/eco3/g1475/src/tb/vavau_doa_protocol.sv",
      "build/eco3/g1475/src/tb/vavau_doa_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco3/g1475/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=table_load",
      "+test=first_after_reset",
      "+test=backpressure",
      "+test=framing",
      "+test=run_toggle",
      "+test=threshold",
      "+test=limits",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=status_poll",
      "+test=paced"
    ]
  },
  "spec": "doc/vavau_doa.rst",
  "model": "build/eco3/g1475/src/model/vavau_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/vavau_doa.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_detection",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
