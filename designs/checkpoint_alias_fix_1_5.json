{
  "top": "checkpoint_alias",
  "files": [
    "build/eco/fix_1_5/sources/rtl/cau_pkg.sv",
    "build/eco/fix_1_5/sources/rtl/sync_cell.sv",
    "build/eco/fix_1_5/sources/rtl/reset_sync.sv",
    "build/eco/fix_1_5/sources/rtl/clock_gate.sv",
    "build/eco/fix_1_5/sources/rtl/macro_clock_gate.sv",
    "build/eco/fix_1_5/sources/rtl/sram_32x46.sv",
    "build/eco/fix_1_5/sources/rtl/sram_128x64.sv",
    "build/eco/fix_1_5/sources/rtl/regfile.sv",
    "build/eco/fix_1_5/sources/rtl/alias_table.sv",
    "build/eco/fix_1_5/sources/rtl/store_buffer.sv",
    "build/eco/fix_1_5/sources/rtl/region_ctrl.sv",
    "build/eco/fix_1_5/sources/rtl/apb_regs.sv",
    "build/eco/fix_1_5/sources/rtl/checkpoint_alias.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "build/eco/fix_1_5/sources/tb/cau_model.sv",
      "build/eco/fix_1_5/sources/tb/checkpoint_alias_tb.sv"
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
      "+test=random +seed=2",
      "+test=unchecked_loads +then=reset_record"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/fix_1_5/sources/tb/cau_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/checkpoint_alias.sdc"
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
