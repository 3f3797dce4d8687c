{
  "top": "manus_ra",
  "files": [
    "rtl/ra_sync.sv",
    "rtl/ra_reset_sync.sv",
    "rtl/ra_clock_mux.sv",
    "rtl/ra_clock_gate.sv",
    "rtl/ra_shift_phase.sv",
    "rtl/ra_sram_2p_256x16.sv",
    "rtl/ra_sram_2p_256x32.sv",
    "rtl/ra_sram_1p_512x32.sv",
    "rtl/ra_apb.sv",
    "rtl/ra_ingress.sv",
    "rtl/ra_record.sv",
    "rtl/ra_count_lane.sv",
    "rtl/ra_alloc.sv",
    "rtl/ra_scan.sv",
    "rtl/ra_block.sv",
    "build/parity/src/rtl/ra_egress.sv",
    "rtl/manus_ra.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "manus_ra_tb",
    "files": [
      "build/parity/src/tb/manus_ra_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/parity/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shift",
      "+test=reset_traffic +seed=3",
      "+test=reset_handshake",
      "+test=collide",
      "+test=hidden",
      "+test=notice",
      "+test=latency",
      "+test=dies",
      "+test=queue",
      "+test=random +seed=7",
      "+test=apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/parity/src/model/ra_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/manus_ra_flow.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
