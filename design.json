{
  "top": "tme_top",
  "files": [
    "rtl/tme_pkg.sv",
    "rtl/lib/rst_sync.sv",
    "rtl/lib/tme_clk_gate.sv",
    "rtl/lib/tme_clk_switch.sv",
    "rtl/lib/tme_sync.sv",
    "rtl/tile/tile_stage.sv",
    "rtl/tile/tile_match.sv",
    "rtl/tile/tile_batch.sv",
    "rtl/tile/tile_result.sv",
    "rtl/tile/tile_ctrl.sv",
    "rtl/tile/tme_tile.sv",
    "rtl/top/tme_queue.sv",
    "rtl/top/tme_bank.sv",
    "rtl/top/hdr_ingress.sv",
    "rtl/top/ent_ingress.sv",
    "rtl/top/bank_ctrl.sv",
    "rtl/top/res_merge.sv",
    "rtl/top/csr.sv",
    "rtl/top/tap.sv",
    "rtl/top/clk_ctrl.sv",
    "rtl/top/tme_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "axil_clk",
      "period_ns": 1.777778,
      "target_ns": 1.777778
    },
    {
      "port": "tap_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tme_tb",
    "files": [
      "tb/models/fakeram7_256x256.v",
      "tb/tme_tb_pkg.sv",
      "tb/tme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench.data"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=order",
      "+test=cases",
      "+test=full",
      "+test=reset",
      "+test=reset_all",
      "+test=csr",
      "+test=tap",
      "+test=shift"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tme_ref.py",
  "macros": [
    "fakeram7_256x256",
    "tme_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tme_top/config.tcl",
    "sdc": [
      "constraints/tme_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IEEE P1687 (IJTAG) ETS'06 Embedded Tutorial"
    ]
  }
}
