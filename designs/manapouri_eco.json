{
  "top": "manapouri",
  "files": ["build/eco/src/rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.68, "target_ns": 8.68},
    {"port": "vlink_clk", "period_ns": 18.82, "target_ns": 18.82},
    {"port": "slink_clk", "period_ns": 18.82, "target_ns": 18.82}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "manapouri_tb",
    "files": ["build/eco/src/tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=eco/workload,eco/video_loss_in_flight",
      "+test=eco/idle,border_horizontal,eco/pairing_gap_fill_cut",
      "+test=eco/reset,eco/distance_inside,eco/pairing_gap_cut_lead",
      "+test=border_vertical,eco/vlink_restart,eco/vlink_reset_compose,eco/gate_start,eco/cubic_u,eco/pairing_lost_pair,eco/pairing_gap_fill_wrap",
      "+test=border_edges,eco/slink_restart,eco/list_restart_replay,eco/slink_reset_compose",
      "+test=border_level,eco/slink_clock_stop,eco/video_drop,eco/video_backlog,eco/pairing_gap_lead",
      "+test=border_alarm,eco/link_absence,eco/absence_lead,eco/pairing_leftover,eco/distance_trip",
      "+test=border_source,eco/link_errors,eco/gate_reset,eco/list_bad_frame_in_lock,eco/pairing_gap_lead_three",
      "+test=border_relock,eco/skew_lead,eco/gate_phases,eco/pairing_reorder,eco/pairing_lost_lag",
      "+test=border_far,eco/skew_lag,eco/gate_reset_late,eco/pairing_gap_three,eco/pairing_gap_cut",
      "+test=border_absence,eco/relock,eco/lock_line0_lost,eco/pairing_gap_adjacent",
      "+test=eco/registers,eco/lock_lost_active,eco/list_sealed_at_lock,eco/list_kept_in_lock,eco/pairing_gap_one"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/chip.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/manapouri_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_pixel", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
