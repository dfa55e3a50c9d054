{
  "top": "lacebark_tce",
  "files": [
    "rtl/sync_cell.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/sram_256x32.v",
    "rtl/scan_ctrl.v",
    "rtl/tap_ctrl.v",
    "rtl/apb_if.v",
    "rtl/reg_file.v",
    "rtl/mem_access.v",
    "rtl/mbist_ctrl.v",
    "rtl/fb_pipe.v",
    "rtl/capture_slice.v",
    "rtl/rx_capture.v",
    "rtl/cal_ctrl.v",
    "rtl/focal_law.v",
    "rtl/seq_link.v",
    "rtl/cal_engine.v",
    "rtl/corr_feed.v",
    "rtl/corr_lane.v",
    "rtl/peak_unit.v",
    "rtl/ls_solver.v",
    "rtl/corr_engine.v",
    "rtl/lacebark_tce.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.4516, "target_ns": 6.4516},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_lacebark",
    "files": ["tb/tb_lacebark.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fullscale",
      "+test=phases",
      "+test=fold_limits",
      "+test=long_delay",
      "+test=burst",
      "+test=apb_owners",
      "+test=presetn,fb_reset",
      "+test=resets,apb_rst_n,apb_scan_exit,apb_psel_drop",
      "+test=tap_bist",
      "+test=stress",
      "+test=scan_shift"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lacebark_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_element_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
