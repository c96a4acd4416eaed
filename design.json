{
  "top": "orpiment_gob",
  "files": [
    "rtl/gob_clock_gate.v",
    "rtl/gob_sync.v",
    "rtl/gob_reset_sync.v",
    "rtl/gob_iq_input.v",
    "rtl/gob_ring_ram.v",
    "rtl/gob_ring.v",
    "rtl/gob_scheduler.v",
    "rtl/gob_row_stage.v",
    "rtl/gob_column_stage.v",
    "rtl/gob_power.v",
    "rtl/gob_acc_ram.v",
    "rtl/gob_accumulator.v",
    "rtl/gob_sorter.v",
    "rtl/gob_gather.v",
    "rtl/gob_apb_regs.v",
    "rtl/gob_config_sync.v",
    "rtl/orpiment_gob.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "orpiment_gob_tb",
    "files": [
      "model/gob_model_pkg.sv",
      "tb/gob_stimulus_pkg.sv",
      "tb/orpiment_gob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=resets",
      "+test=config",
      "+test=malformed",
      "+test=short"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gob_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subcarriers_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
