{
  "top": "swd_tile",
  "files": [
    "rtl/swd_pkg.sv",
    "rtl/swd_tile_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/swd_node.sv",
    "rtl/swd_tile_ctrl.sv",
    "rtl/swd_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "rtl/clock_mux.sv",
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_256x128.sv",
      "rtl/swd_arrival.sv",
      "rtl/swd_sequencer.sv",
      "rtl/swd_packer.sv",
      "rtl/swd_regs_core.sv",
      "rtl/swd_regs.sv",
      "rtl/swd_mbist.sv",
      "rtl/swd_tap.sv",
      "rtl/swd_top.sv",
      "tb/swd_ref_pkg.sv",
      "tb/swd_tb.sv"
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
  "model": "tb/swd_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/swd_tile_1000/func.sdc"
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
