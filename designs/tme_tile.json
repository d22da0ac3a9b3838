{
  "top": "tme_tile",
  "files": [
    "rtl/tme_pkg.sv",
    "rtl/tile/tile_stage.sv",
    "rtl/tile/tile_match.sv",
    "rtl/tile/tile_batch.sv",
    "rtl/tile/tile_result.sv",
    "rtl/tile/tile_ctrl.sv",
    "rtl/tile/tme_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tme_tb",
    "files": [
      "rtl/tme_pkg.sv",
      "rtl/lib/rst_sync.sv",
      "rtl/lib/tme_clk_gate.sv",
      "rtl/lib/tme_clk_switch.sv",
      "rtl/lib/tme_sync.sv",
      "rtl/top/tme_queue.sv",
      "rtl/top/tme_bank.sv",
      "rtl/top/hdr_ingress.sv",
      "rtl/top/ent_ingress.sv",
      "rtl/top/bank_ctrl.sv",
      "rtl/top/res_merge.sv",
      "rtl/top/csr.sv",
      "rtl/top/tap.sv",
      "rtl/top/clk_ctrl.sv",
      "rtl/top/tme_top.sv",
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
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/spec.rst",
  "model": "model/tme_ref.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tme_tile/setup.tcl",
    "sdc": [
      "constraints/tme_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "utilisation_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
