{
  "top": "saola_dps",
  "files": [
    "build/eco/src/rtl/dps_pkg.sv",
    "build/eco/src/rtl/dps_clock_gate.sv",
    "build/eco/src/rtl/dps_sync.sv",
    "build/eco/src/rtl/dps_tile_ctrl.sv",
    "build/eco/src/rtl/dps_regfile.sv",
    "build/eco/src/rtl/dps_cmac.sv",
    "build/eco/src/rtl/dps_cadd.sv",
    "build/eco/src/rtl/dps_coef_store.sv",
    "build/eco/src/rtl/dps_neighbor.sv",
    "build/eco/src/rtl/dps_tile.sv",
    "build/eco/src/rtl/dps_sequencer.sv",
    "build/eco/src/rtl/dps_broadcast.sv",
    "build/eco/src/rtl/dps_src_buffer.sv",
    "build/eco/src/rtl/dps_volt_buffer.sv",
    "build/eco/src/rtl/dps_ring_node.sv",
    "build/eco/src/rtl/dps_cfg_cdc.sv",
    "build/eco/src/rtl/dps_cfg_regs.sv",
    "build/eco/src/rtl/saola_dps.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "saola_dps_tb",
    "files": [
      "build/eco/src/tb/saola_dps_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 31,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=config",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=saturation",
      "+test=topology",
      "+test=coupling",
      "+test=race",
      "+test=overflow",
      "+test=replay"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dps_model.py",
  "macros": [
    "dps_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/saola_dps/config.mk",
    "sdc": [
      "constraints/saola_dps.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
