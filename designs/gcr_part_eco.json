{
  "top": "gcr_part",
  "files": [
    "build/eco/src/rtl/gcr_pkg.sv",
    "build/eco/src/rtl/gcr_clock_gate.sv",
    "build/eco/src/rtl/gcr_sram.sv",
    "build/eco/src/rtl/gcr_part_input.sv",
    "build/eco/src/rtl/gcr_window_control.sv",
    "build/eco/src/rtl/gcr_golay.sv",
    "build/eco/src/rtl/gcr_clip.sv",
    "build/eco/src/rtl/gcr_store_port.sv",
    "build/eco/src/rtl/gcr_motion.sv",
    "build/eco/src/rtl/gcr_detect.sv",
    "build/eco/src/rtl/gcr_link_tx.sv",
    "build/eco/src/rtl/gcr_part.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_smp", "period_ns": 7.5, "target_ns": 7.5}],
  "reset": {"port": "rst_smp_n", "active": "low", "sync": false},
  "bench": {
    "top": "gcr_tb",
    "files": [
      "build/eco/src/rtl/gcr_cfg_send.sv",
      "build/eco/src/rtl/gcr_cfg_take.sv",
      "build/eco/src/rtl/gcr_gates.sv",
      "build/eco/src/rtl/gcr_link_rx.sv",
      "build/eco/src/rtl/gcr_merge.sv",
      "build/eco/src/rtl/gcr_rate.sv",
      "build/eco/src/rtl/gcr_regs.sv",
      "build/eco/src/rtl/gcr_reset_sync.sv",
      "build/eco/src/rtl/gcr_seq.sv",
      "build/eco/src/rtl/gcr_smp_dist.sv",
      "build/eco/src/rtl/gcr_smp_in.sv",
      "build/eco/src/rtl/gcr_status_cdc.sv",
      "build/eco/src/rtl/gcr_status_count.sv",
      "build/eco/src/rtl/gcr_sync.sv",
      "build/eco/src/rtl/gcr_top.sv",
      "build/eco/src/tb/gcr_model_pkg.sv",
      "build/eco/src/tb/gcr_tb.sv"
    ],
    "inc": ["build/eco/src/tb"],
    "data": [
      "tests/cases/ghost_retro.txt",
      "tests/cases/ghost_retro_window0.txt",
      "tests/cases/ghost_overlap.txt",
      "tests/cases/ghost_edges.txt",
      "tests/cases/ghost_lines.txt"
    ],
    "instance": "dut.g_part[0].u_part",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=edges",
      "+test=backpressure",
      "+test=config",
      "+test=motion",
      "+test=gaps",
      "+test=reset_smp,reset_bus",
      "+test=reset_min,first_frame +verilator+rand+reset+2",
      "+test=ghost +case=retro,retro_window0",
      "+test=ghost +case=overlap,edges,lines",
      "+test=ahb"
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
