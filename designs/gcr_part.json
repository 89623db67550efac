{
  "top": "gcr_part",
  "files": [
    "rtl/gcr_pkg.sv",
    "rtl/gcr_clock_gate.sv",
    "rtl/gcr_sram.sv",
    "rtl/gcr_part_input.sv",
    "rtl/gcr_window_control.sv",
    "rtl/gcr_golay.sv",
    "rtl/gcr_store_port.sv",
    "rtl/gcr_motion.sv",
    "rtl/gcr_detect.sv",
    "rtl/gcr_link_tx.sv",
    "rtl/gcr_part.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_smp", "period_ns": 7.5, "target_ns": 7.5}],
  "reset": {"port": "rst_smp_n", "active": "low", "sync": false},
  "bench": {
    "top": "gcr_tb",
    "files": [
      "rtl/gcr_cfg_send.sv",
      "rtl/gcr_cfg_take.sv",
      "rtl/gcr_gates.sv",
      "rtl/gcr_link_rx.sv",
      "rtl/gcr_merge.sv",
      "rtl/gcr_rate.sv",
      "rtl/gcr_regs.sv",
      "rtl/gcr_reset_sync.sv",
      "rtl/gcr_seq.sv",
      "rtl/gcr_smp_dist.sv",
      "rtl/gcr_smp_in.sv",
      "rtl/gcr_status_cdc.sv",
      "rtl/gcr_status_count.sv",
      "rtl/gcr_sync.sv",
      "rtl/gcr_top.sv",
      "tb/gcr_model_pkg.sv",
      "tb/gcr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.g_part[0].u_part",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=edges",
      "+test=backpressure",
      "+test=config",
      "+test=reset_smp",
      "+test=reset_bus",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=first_frame +verilator+rand+reset+2",
      "+test=ahb",
      "+test=gaps",
      "+test=motion"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/gcr_part/config.mk", "sdc": ["flow/gcr_part/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
