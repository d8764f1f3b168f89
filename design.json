{
  "top": "ddce",
  "files": [
    "rtl/ddce.v",
    "rtl/ddce_clock_gate.v",
    "rtl/ddce_cmul_array.v",
    "rtl/ddce_config.v",
    "rtl/ddce_core_loop.v",
    "rtl/ddce_equalizer.v",
    "rtl/ddce_front.v",
    "rtl/ddce_input.v",
    "rtl/ddce_matrix_store.v",
    "rtl/ddce_output.v",
    "rtl/ddce_pilot.v",
    "rtl/ddce_predictor.v",
    "rtl/ddce_reciprocal.v",
    "rtl/ddce_registers.v",
    "rtl/ddce_reset_sync.v",
    "rtl/ddce_sequencer.v",
    "rtl/ddce_slicer.v",
    "rtl/ddce_sram_1024x64.v",
    "rtl/ddce_sram_256x64.v",
    "rtl/ddce_sync.v",
    "rtl/ddce_update.v",
    "rtl/ddce_wait_buffer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddce_tb",
    "files": [
      "tb/axis_checker.sv",
      "tb/apb_checker.sv",
      "tb/ddce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stream +case=precode +seed=1",
      "+test=stream +case=nuc256 +seed=2",
      "+test=table_reset +case=regions +seed=3",
      "+test=silence +case=frames +seed=4",
      "+test=apply_mid",
      "+test=apply_mid +case=disable",
      "+test=config +case=skip +seed=6",
      "+test=core_reset +applies=1 +seed=7",
      "+test=core_reset +applies=2 +seed=8",
      "+test=apb_reset +case=frames +applies=1 +seed=9",
      "+test=apb_reset +case=overload +applies=2 +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ddce_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ddce_flow.sdc",
      "constraints/ddce_interface.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_4000_carriers",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
