{
  "top": "rbd",
  "files": [
    "rtl/rbd_pkg.sv",
    "rtl/rbd_math_pkg.sv",
    "rtl/rbd_sync.sv",
    "rtl/rbd_reset_sync.sv",
    "rtl/rbd_clock_gate.sv",
    "rtl/rbd_sram_64x256.sv",
    "rtl/rbd_sram_256x64.sv",
    "rtl/rbd_disp_in.sv",
    "rtl/rbd_profile.sv",
    "rtl/rbd_residual.sv",
    "rtl/rbd_strip.sv",
    "rtl/rbd_score.sv",
    "rtl/rbd_dp.sv",
    "rtl/rbd_decision.sv",
    "rtl/rbd_traceback.sv",
    "rtl/rbd_bnd_out.sv",
    "rtl/rbd_ground.sv",
    "rtl/rbd_fit.sv",
    "rtl/rbd_ahb.sv",
    "rtl/rbd_cdc.sv",
    "rtl/rbd.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rbd_tb",
    "files": [
      "tb/rbd_tb_ahb.sv",
      "tb/rbd_tb_source.sv",
      "tb/rbd_tb_sink.sv",
      "tb/rbd_tb_checks.sv",
      "tb/rbd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=width_change",
      "+test=workload",
      "+test=widths",
      "+test=minima_late",
      "+test=maps_pairs",
      "+test=stalls +seed=7",
      "+test=stalls +seed=11",
      "+test=framing",
      "+test=commit_reset",
      "+test=ahb_irq",
      "+test=resets",
      "+test=requests"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rbd_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rbd/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
