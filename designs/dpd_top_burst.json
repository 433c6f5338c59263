{
  "top": "dpd_top",
  "files": [
    "build/eco/src/rtl/dpd_pkg.sv",
    "build/eco/src/rtl/dpd_sync.sv",
    "build/eco/src/rtl/dpd_clock_gate.sv",
    "build/eco/src/rtl/dpd_tile_bus.sv",
    "build/eco/src/rtl/dpd_tile_align.sv",
    "build/eco/src/rtl/dpd_tile_kernel.sv",
    "build/eco/src/rtl/dpd_tile_pair.sv",
    "build/eco/src/rtl/dpd_tile_phase.sv",
    "build/eco/src/rtl/dpd_tile.sv",
    "build/eco/src/rtl/dpd_sram_pattern.sv",
    "build/eco/src/rtl/dpd_sram_kernel.sv",
    "build/eco/src/rtl/dpd_seq.sv",
    "build/eco/src/rtl/dpd_kstore.sv",
    "build/eco/src/rtl/dpd_trig.sv",
    "build/eco/src/rtl/dpd_regs.sv",
    "build/eco/src/rtl/dpd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpd_top_tb",
    "files": [
      "build/eco/src/tb/dpd_tb_if.sv",
      "build/eco/src/tb/dpd_tb_pkg.sv",
      "build/eco/src/tb/dpd_tb_host.sv",
      "build/eco/src/tb/dpd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 15,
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
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/core.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "dpd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpd_top/setup.mk",
    "sdc": [
      "build/eco/src/constraints/dpd_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 96
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
