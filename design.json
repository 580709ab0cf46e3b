{
  "top": "qmux",
  "files": [
    "rtl/qmux_pkg.sv",
    "rtl/qmux_sync.sv",
    "rtl/qmux_clock_gate.sv",
    "rtl/qmux_reset_sync.sv",
    "rtl/qmux_sram_256x128.sv",
    "rtl/qmux_sram_256x64.sv",
    "rtl/qmux_cfg_bridge.sv",
    "rtl/qmux_regs.sv",
    "rtl/qmux_grant.sv",
    "rtl/qmux_dma.sv",
    "rtl/qmux_list.sv",
    "rtl/qmux_arb.sv",
    "rtl/qmux_bank.sv",
    "rtl/qmux_xbar.sv",
    "rtl/qmux_walker.sv",
    "rtl/qmux_packer.sv",
    "rtl/qmux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "qmux_tb",
    "files": [
      "tb/qmux_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=dma_traffic +seed=3",
      "+test=truncation +seed=4",
      "+test=registers +seed=5",
      "+test=core_reset +seed=6",
      "+test=cfg_reset +seed=7",
      "+test=r1_credits +seed=8",
      "+test=r2_adjacent +seed=9",
      "+test=r5_bridge +seed=10",
      "+test=s2_seventeen +seed=11"
    ],
    "timescale": "1ns/10fs"
  },
  "spec": "doc/specification.rst",
  "model": "model/qmux_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/qmux_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.321",
      "Mesh-of-Tree Based Scalable Network-on-Chip Architecture"
    ]
  }
}
