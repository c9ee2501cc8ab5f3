{
  "top": "ahm_slice",
  "files": [
    "build/eco/source/rtl/ahm_clock_gate.v",
    "build/eco/source/rtl/ahm_sram_256x128.v",
    "build/eco/source/rtl/ahm_bank.v",
    "build/eco/source/rtl/ahm_slice_input.v",
    "build/eco/source/rtl/ahm_slice_lane.v",
    "build/eco/source/rtl/ahm_slice_crossbar.v",
    "build/eco/source/rtl/ahm_slice_readback.v",
    "build/eco/source/rtl/ahm_slice_status.v",
    "build/eco/source/rtl/ahm_slice.v"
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
      "build/eco/source/rtl/ahm_sram_64x21.v",
      "build/eco/source/rtl/ahm_stats_compare.v",
      "build/eco/source/rtl/ahm_stats_lane.v",
      "build/eco/source/rtl/ahm_stats_log.v",
      "build/eco/source/rtl/ahm_stats_magnitude.v",
      "build/eco/source/rtl/ahm_stats_median.v",
      "build/eco/source/rtl/ahm_stats_memory.v",
      "build/eco/source/rtl/ahm_stats_metric.v",
      "build/eco/source/rtl/ahm_stats_pass.v",
      "build/eco/source/rtl/ahm_stats_stream.v",
      "build/eco/source/rtl/ahm_stats.v",
      "build/eco/source/rtl/ahm_sync.v",
      "build/eco/source/rtl/ahm_reset_sync.v",
      "build/eco/source/rtl/ahm_top_pipe.v",
      "build/eco/source/rtl/ahm_top_reset.v",
      "build/eco/source/rtl/ahm_top_lane_port.v",
      "build/eco/source/rtl/ahm_top_crossbar.v",
      "build/eco/source/rtl/ahm_top_config.v",
      "build/eco/source/rtl/ahm_top_result.v",
      "build/eco/source/rtl/ahm_cdc_commit_core.v",
      "build/eco/source/rtl/ahm_cdc_commit_ring.v",
      "build/eco/source/rtl/ahm_cdc_status_core.v",
      "build/eco/source/rtl/ahm_cdc_status_ring.v",
      "build/eco/source/rtl/ahm_ring_node.v",
      "build/eco/source/rtl/ahm_ring.v",
      "build/eco/source/rtl/ahm_top.v",
      "build/eco/source/model/ahm_model.sv",
      "build/eco/source/tb/ahm_tb.sv"
    ],
    "inc": [
      "build/eco/source/tb"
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
  "model": "build/eco/source/model/ahm_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ahm_slice_metal/setup.tcl",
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
