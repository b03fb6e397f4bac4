{
  "top": "circle_lde",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x256.sv",
    "rtl/apb_registers.sv",
    "rtl/job_control.sv",
    "rtl/butterfly_unit.sv",
    "rtl/unit_tag.sv",
    "rtl/operand_shuffle.sv",
    "rtl/result_shuffle.sv",
    "rtl/twiddle_port.sv",
    "rtl/twiddle_select.sv",
    "rtl/layer_sequencer.sv",
    "rtl/ready_register.sv",
    "rtl/stream_ingress.sv",
    "rtl/stream_egress.sv",
    "rtl/circle_lde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "circle_lde_tb",
    "files": [
      "tb/circle_lde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sizes",
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stall_sweep",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=min_resets +seed=1",
      "+test=min_resets +seed=2"
    ]
  },
  "spec": "doc/architecture.rst",
  "model": "model/circle_lde_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/circle_lde/setup.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "column_cycles_times_units",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
