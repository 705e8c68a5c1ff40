{
  "top": "eq_lane",
  "files": [
    "rtl/lane_pkg.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_lane.sv",
    "rtl/eq_sram.sv",
    "rtl/lane_demapper.sv",
    "rtl/lane_detector.sv",
    "rtl/lane_detector_round.sv",
    "rtl/lane_input_buffer.sv",
    "rtl/lane_inverter.sv",
    "rtl/lane_llr.sv",
    "rtl/lane_maps.sv",
    "rtl/lane_mult.sv",
    "rtl/lane_mult_pool.sv",
    "rtl/lane_output.sv",
    "rtl/lane_round.sv",
    "rtl/lane_schedule.sv",
    "rtl/lane_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "seward_eq_tb",
    "files": [
      "rtl/ahb_regs.sv",
      "rtl/cdc_handshake_rx.sv",
      "rtl/cdc_handshake_tx.sv",
      "rtl/eq_cdc.sv",
      "rtl/eq_reset_sync.sv",
      "rtl/eq_sync.sv",
      "rtl/ingress.sv",
      "rtl/merge.sv",
      "rtl/seward_eq.sv",
      "rtl/snr_map.sv",
      "rtl/tone_map.sv",
      "rtl/top_control.sv",
      "rtl/top_fifo.sv",
      "rtl/zc_timer.sv",
      "tb/seward_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=qam4096",
      "+test=training,acquisition",
      "+test=noise,channel_limit",
      "+test=discontinuity,partial_groups",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=tone_map,latency",
      "+test=config",
      "+test=zero_crossing",
      "+test=ahb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/datapath.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/eq_lane/setup.tcl",
    "sdc": [
      "constraints/eq_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
