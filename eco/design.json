{
  "top": "spinebill_rast",
  "files": [
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/clock_mux.sv",
    "build/eco1/src/rtl/clock_reset.sv",
    "build/eco1/src/rtl/csr.sv",
    "build/eco1/src/rtl/die_table.sv",
    "build/eco1/src/rtl/divider.sv",
    "build/eco1/src/rtl/dose_out.sv",
    "build/eco1/src/rtl/edge_in.sv",
    "build/eco1/src/rtl/edge_setup.sv",
    "build/eco1/src/rtl/edge_table.sv",
    "build/eco1/src/rtl/event_counters.sv",
    "build/eco1/src/rtl/fill_array.sv",
    "build/eco1/src/rtl/fill_column.sv",
    "build/eco1/src/rtl/regfile_64x64.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/resolve.sv",
    "build/eco1/src/rtl/row_sequencer.sv",
    "build/eco1/src/rtl/spinebill_rast.sv",
    "build/eco1/src/rtl/sram_256x128.sv",
    "build/eco1/src/rtl/sram_256x64.sv",
    "build/eco1/src/rtl/sram_64x256.sv",
    "build/eco1/src/rtl/sram_64x28.sv",
    "build/eco1/src/rtl/stall_control.sv",
    "build/eco1/src/rtl/stall_register.sv",
    "build/eco1/src/rtl/stepper.sv",
    "build/eco1/src/rtl/transform.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spinebill_rast_tb",
    "files": [
      "build/eco1/src/tb/rast_model_pkg.sv",
      "build/eco1/src/tb/spinebill_rast_bench.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=fill_rules",
      "+test=clipping,near_horizontal",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=core_reset,reset_edges",
      "+test=cfg_reset",
      "+test=replay,registers",
      "+test=overflow,short_edges,light_jobs",
      "+test=collisions",
      "+test=skip,skip_clear,skip_reset,skip_rewrite"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/tb/rast_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "gpixel_per_s_at_64_columns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}