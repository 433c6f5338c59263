{
  "top": "dpd_tile",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_tile_bus.sv",
    "rtl/dpd_tile_align.sv",
    "rtl/dpd_tile_kernel.sv",
    "rtl/dpd_tile_pair.sv",
    "rtl/dpd_tile_phase.sv",
    "rtl/dpd_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n_in",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dpd_top_tb",
    "files": [
      "rtl/dpd_sync.sv",
      "rtl/dpd_sram_pattern.sv",
      "rtl/dpd_sram_kernel.sv",
      "rtl/dpd_seq.sv",
      "rtl/dpd_kstore.sv",
      "rtl/dpd_trig.sv",
      "rtl/dpd_regs.sv",
      "rtl/dpd_top.sv",
      "tb/dpd_tb_if.sv",
      "tb/dpd_tb_pkg.sv",
      "tb/dpd_tb_host.sv",
      "tb/dpd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=banks",
      "+test=kernels",
      "+test=startstop",
      "+test=triggers",
      "+test=registers",
      "+test=arith",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/volterra.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpd_tile/setup.mk",
    "sdc": [
      "constraints/dpd_tile.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
