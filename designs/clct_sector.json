{
  "top": "clct_sector",
  "files": [
    "rtl/clct_sync.v",
    "rtl/clct_reset_sync.v",
    "rtl/clct_clock_gate.v",
    "rtl/clct_peak_finder.v",
    "rtl/clct_cluster_select.v",
    "rtl/clct_gatti.v",
    "rtl/clct_layer_align.v",
    "rtl/clct_enumerator.v",
    "rtl/clct_fit_weights.v",
    "rtl/clct_csa_tree.v",
    "rtl/clct_fit_product.v",
    "rtl/clct_fit_engine.v",
    "rtl/clct_best_select.v",
    "rtl/clct_sector.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "clct_sector_tb",
    "files": [
      "tb/clct_sector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 11,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=sector_tracks",
      "+test=cases +cases=sector_combinations",
      "+test=cases +cases=sector_ranks,sector_roads,sector_closer,sector_settings,sector_disabled,sector_steady",
      "+test=reset_fall",
      "+test=release",
      "+test=test_mode",
      "+test=traffic_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/clct_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/clct_sector/config.mk",
    "sdc": [
      "constraints/clct_sector.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
