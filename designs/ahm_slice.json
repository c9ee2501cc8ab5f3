{
  "top": "ahm_slice",
  "files": [
    "rtl/ahm_clock_gate.v",
    "rtl/ahm_sram_256x128.v",
    "rtl/ahm_bank.v",
    "rtl/ahm_slice_input.v",
    "rtl/ahm_slice_lane.v",
    "rtl/ahm_slice_crossbar.v",
    "rtl/ahm_slice_readback.v",
    "rtl/ahm_slice_status.v",
    "rtl/ahm_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ahm_tb",
    "files": [
      "rtl/ahm_sram_64x21.v",
      "rtl/ahm_stats_compare.v",
      "rtl/ahm_stats_lane.v",
      "rtl/ahm_stats_log.v",
      "rtl/ahm_stats_magnitude.v",
      "rtl/ahm_stats_median.v",
      "rtl/ahm_stats_memory.v",
      "rtl/ahm_stats_metric.v",
      "rtl/ahm_stats_pass.v",
      "rtl/ahm_stats_stream.v",
      "rtl/ahm_stats.v",
      "rtl/ahm_sync.v",
      "rtl/ahm_reset_sync.v",
      "rtl/ahm_top_pipe.v",
      "rtl/ahm_top_reset.v",
      "rtl/ahm_top_lane_port.v",
      "rtl/ahm_top_crossbar.v",
      "rtl/ahm_top_config.v",
      "rtl/ahm_top_result.v",
      "rtl/ahm_cdc_commit_core.v",
      "rtl/ahm_cdc_commit_ring.v",
      "rtl/ahm_cdc_status_core.v",
      "rtl/ahm_cdc_status_ring.v",
      "rtl/ahm_ring_node.v",
      "rtl/ahm_ring.v",
      "rtl/ahm_top.v",
      "model/ahm_model.sv",
      "tb/ahm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=ring",
      "+test=backpressure",
      "+test=clip",
      "+test=violations",
      "+test=r1_r2_banks",
      "+test=r3_r4_epochs",
      "+test=r5_r6_s4_resets",
      "+test=r7_windows",
      "+test=s1_s2_s3_passes",
      "+test=subbands",
      "+test=panel"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "model/ahm_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ahm_slice/setup.tcl",
    "sdc": [
      "constraints/ahm_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
