{
  "top": "checkpoint_alias",
  "files": [
    "rtl/cau_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/macro_clock_gate.sv",
    "rtl/sram_32x46.sv",
    "rtl/sram_128x64.sv",
    "rtl/regfile.sv",
    "rtl/alias_table.sv",
    "rtl/store_buffer.sv",
    "rtl/region_ctrl.sv",
    "rtl/apb_regs.sv",
    "rtl/checkpoint_alias.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "checkpoint_alias_tb",
    "files": [
      "tb/cau_model.sv",
      "tb/checkpoint_alias_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=regfile",
      "+test=forward",
      "+test=alias",
      "+test=drain",
      "+test=region",
      "+test=config",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/cau_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/checkpoint_alias_1100.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Transmeta Breaks x86 Low-Power Barrier"
    ]
  }
}
