{
  "top": "clct",
  "files": [
    "build/eco/src/rtl/clct_sync.v",
    "build/eco/src/rtl/clct_reset_sync.v",
    "build/eco/src/rtl/clct_clock_gate.v",
    "build/eco/src/rtl/clct_peak_finder.v",
    "build/eco/src/rtl/clct_cluster_select.v",
    "build/eco/src/rtl/clct_gatti.v",
    "build/eco/src/rtl/clct_layer_align.v",
    "build/eco/src/rtl/clct_enumerator.v",
    "build/eco/src/rtl/clct_fit_weights.v",
    "build/eco/src/rtl/clct_csa_tree.v",
    "build/eco/src/rtl/clct_fit_product.v",
    "build/eco/src/rtl/clct_fit_engine.v",
    "build/eco/src/rtl/clct_best_select.v",
    "build/eco/src/rtl/clct_sector.v",
    "build/eco/src/rtl/clct_strip_input.v",
    "build/eco/src/rtl/clct_sorter.v",
    "build/eco/src/rtl/clct_trigger_link.v",
    "build/eco/src/rtl/clct_secded_parity.v",
    "build/eco/src/rtl/clct_secded_encoder.v",
    "build/eco/src/rtl/clct_secded_decoder.v",
    "build/eco/src/rtl/clct_sram_512x32.v",
    "build/eco/src/rtl/clct_bx_counter.v",
    "build/eco/src/rtl/clct_readout.v",
    "build/eco/src/rtl/clct_apb_slave.v",
    "build/eco/src/rtl/clct_config.v",
    "build/eco/src/rtl/clct_anode_station.v",
    "build/eco/src/rtl/clct.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "pclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "clct_tb",
    "files": [
      "build/eco/src/tb/clct_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=dr1_two_tracks,dr2_boundary,dr3_noise,key_layer_noise,fit_stress,neighbour_track,boundary_inclined,thresholds_pedestals,sector_enable,charge_rank",
      "+test=dup_window",
      "+test=clk_reset",
      "+test=apb_reset",
      "+test=handshake_reset",
      "+test=l1a_burst",
      "+test=l1a_after_reset",
      "+test=secded",
      "+test=registers",
      "+test=anode_reset",
      "+test=l1a_beat"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/clct_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "clct_sector"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/clct/config.mk",
    "sdc": [
      "constraints/clct.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
