{
  "top": "pwb",
  "files": [
    "rtl/pwb_pkg.sv",
    "rtl/pwb_sync.sv",
    "rtl/pwb_reset_sync.sv",
    "rtl/pwb_clock_gate.sv",
    "rtl/pwb_clock_mux.sv",
    "rtl/pwb_sram.sv",
    "rtl/pwb_pipe.sv",
    "rtl/pwb_apb.sv",
    "rtl/pwb_regs.sv",
    "rtl/pwb_flush.sv",
    "rtl/pwb_hasher.sv",
    "rtl/pwb_striper.sv",
    "rtl/pwb_tx_fifo.sv",
    "rtl/pwb_writer.sv",
    "rtl/pwb_tracker.sv",
    "rtl/pwb_pick.sv",
    "rtl/pwb_bank.sv",
    "rtl/pwb_playout.sv",
    "rtl/pwb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 9.3, "target_ns": 9.3},
    {"port": "pclk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "pwb_tb",
    "files": ["tb/pwb_tb_pkg.sv", "tb/pwb_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=registers +seed=2",
      "+test=hasher +seed=3",
      "+test=delay +seed=4",
      "+test=packets +seed=5",
      "+test=bundle_change +seed=6",
      "+test=stall_resync,resync_floor +seed=7",
      "+test=stalled_bundle,offer_wake,schedule_skip +seed=8",
      "+test=late,wait_after_take,wait_after_stale,wait_after_stale_busy,wait_after_stale_turn,wait_after_stale_later,wait_after_take_slots,wait_after_take_members +seed=9",
      "+test=core_reset,ring_reset +seed=10",
      "+test=apb_reset,apb_core_reset,apb_core_reset_edge,apb_pulse_write +seed=11",
      "+test=reorder,ring_slots +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pwb_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/pwb_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
