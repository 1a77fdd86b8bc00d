{
  "top": "swd_tile",
  "files": [
    "build/swd_top_eco/src/rtl/swd_pkg.sv",
    "build/swd_top_eco/src/rtl/swd_tile_pkg.sv",
    "build/swd_top_eco/src/rtl/clock_gate.sv",
    "build/swd_top_eco/src/rtl/swd_node.sv",
    "build/swd_top_eco/src/rtl/swd_tile_ctrl.sv",
    "build/swd_top_eco/src/rtl/swd_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "swd_tb",
    "files": [
      "build/swd_top_eco/src/rtl/clock_mux.sv",
      "build/swd_top_eco/src/rtl/sync_2ff.sv",
      "build/swd_top_eco/src/rtl/reset_sync.sv",
      "build/swd_top_eco/src/rtl/sram_256x128.sv",
      "build/swd_top_eco/src/rtl/swd_arrival.sv",
      "build/swd_top_eco/src/rtl/swd_sequencer.sv",
      "build/swd_top_eco/src/rtl/swd_packer.sv",
      "build/swd_top_eco/src/rtl/swd_regs_core.sv",
      "build/swd_top_eco/src/rtl/swd_regs.sv",
      "build/swd_top_eco/src/rtl/swd_mbist.sv",
      "build/swd_top_eco/src/rtl/swd_tap.sv",
      "build/swd_top_eco/src/rtl/swd_top.sv",
      "build/swd_top_eco/src/tb/swd_ref_pkg.sv",
      "build/swd_top_eco/src/tb/swd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=full_load +error_ppm=36875",
      "+test=idle +sram_idle_from_ns=5000 +sram_idle_to_ns=15000",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=test_reset",
      "+test=mbist +sram_stuck_macros=ff +sram_stuck_bit=77 +sram_stuck_value=1 +sram_stuck_from_ns=20000",
      "+test=ahb",
      "+test=faults",
      "+test=flush",
      "+test=directed"
    ],
    "instance": "dut.u_tile_0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/swd_top_eco/src/tb/swd_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/swd_tile_compact/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
