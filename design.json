{
  "top": "pdet",
  "files": [
    "rtl/sram_256x48.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/event_hold.sv",
    "rtl/cordic_angle.sv",
    "rtl/sample_in.sv",
    "rtl/ring_writer.sv",
    "rtl/ring_reader.sv",
    "rtl/replay_buffer.sv",
    "rtl/replay_port.sv",
    "rtl/ring.sv",
    "rtl/arbiter.sv",
    "rtl/nco_mixer.sv",
    "rtl/cic_decimator.sv",
    "rtl/channel_fir.sv",
    "rtl/fm_discriminator.sv",
    "rtl/aa_correlator.sv",
    "rtl/ble_lane.sv",
    "rtl/ble_hits.sv",
    "rtl/wifi_line.sv",
    "rtl/wifi_lag.sv",
    "rtl/wifi_metric.sv",
    "rtl/tone_veto.sv",
    "rtl/wifi_det.sv",
    "rtl/axi_regs.sv",
    "rtl/pdet.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "aclk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pdet_tb",
    "files": [
      "tb/pdet_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ble",
      "+test=ltf_sweep+wifi",
      "+test=replay+replay_gap",
      "+test=arbiter+axi",
      "+test=resets+lane_areset",
      "+test=lanes",
      "+test=enable",
      "+test=ltf_edge+levels",
      "+test=testmode",
      "+test=ltf_lengths+center",
      "+test=ltf_alone+false_ltf+multi"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pdet_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
