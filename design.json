{
  "top": "manapouri",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.68, "target_ns": 8.68},
    {"port": "vlink_clk", "period_ns": 18.82, "target_ns": 18.82},
    {"port": "slink_clk", "period_ns": 18.82, "target_ns": 18.82}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "manapouri_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle,pairing_gap_fill_cut",
      "+test=reset,distance_inside,pairing_gap_cut_lead",
      "+test=vlink_restart,vlink_reset_compose,gate_start,cubic_u,pairing_gap_fill_wrap",
      "+test=slink_restart,list_restart_replay,slink_reset_compose,pairing_lost_pair",
      "+test=slink_clock_stop,video_drop,video_backlog,pairing_gap_lead",
      "+test=link_absence,absence_lead,pairing_leftover,distance_trip",
      "+test=link_errors,gate_reset,list_bad_frame_in_lock,pairing_gap_lead_three",
      "+test=skew_lead,gate_phases,pairing_reorder,pairing_gap_one",
      "+test=skew_lag,gate_reset_late,pairing_gap_three,pairing_gap_cut",
      "+test=relock,lock_line0_lost,lock_lost_active,video_loss_in_flight,pairing_gap_adjacent",
      "+test=registers,list_sealed_at_lock,list_kept_in_lock,pairing_lost_lag"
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
