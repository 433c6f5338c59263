{
  "top": "dpd_top",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/dpd_sync.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_tile_bus.sv",
    "rtl/dpd_tile_align.sv",
    "rtl/dpd_tile_kernel.sv",
    "rtl/dpd_tile_pair.sv",
    "rtl/dpd_tile_phase.sv",
    "rtl/dpd_tile.sv",
    "rtl/dpd_sram_pattern.sv",
    "rtl/dpd_sram_kernel.sv",
    "rtl/dpd_seq.sv",
    "rtl/dpd_kstore.sv",
    "rtl/dpd_trig.sv",
    "rtl/dpd_regs.sv",
    "rtl/dpd_top.sv"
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
  "model": "model/core.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "dpd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpd_top/setup.mk",
    "sdc": [
      "constraints/dpd_top.sdc"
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
