{
  "top": "tamarin_frd",
  "files": [
    "rtl/common/frd_sync2.sv",
    "rtl/common/frd_clkgate.sv",
    "rtl/common/frd_clk_mux2.sv",
    "rtl/common/frd_clk_or2.sv",
    "rtl/common/frd_sram_2p.sv",
    "rtl/common/frd_sram_1p.sv",
    "rtl/lane/frd_ramp_phase.sv",
    "rtl/lane/frd_mixer_pd.sv",
    "rtl/lane/frd_track_filter.sv",
    "rtl/lane/frd_cordic_rotate.sv",
    "rtl/lane/frd_tone_gen.sv",
    "rtl/lane/frd_projection.sv",
    "rtl/lane/frd_cordic_vector.sv",
    "rtl/lane/frd_atan_unwrap.sv",
    "rtl/lane/frd_slot_sched.sv",
    "rtl/lane/frd_lane.sv",
    "rtl/top/frd_reset_sync.sv",
    "rtl/top/frd_clkmux.sv",
    "rtl/top/frd_test_clocks.sv",
    "rtl/top/frd_io_ring.sv",
    "rtl/top/frd_rx_capture.sv",
    "rtl/top/frd_rx_fifo.sv",
    "rtl/top/frd_dealer.sv",
    "rtl/top/frd_merge.sv",
    "rtl/top/frd_tx_div.sv",
    "rtl/top/frd_tx_out.sv",
    "rtl/top/frd_flux_framer.sv",
    "rtl/top/frd_spi_slave.sv",
    "rtl/top/frd_regs.sv",
    "rtl/top/frd_host_seq.sv",
    "rtl/top/frd_plan_ctrl.sv",
    "rtl/top/tamarin_frd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_a",   "period_ns": 7.142,  "target_ns": 7.142},
    {"port": "clk_b",   "period_ns": 8.928,  "target_ns": 8.928},
    {"port": "rx_clk",  "period_ns": 28.568, "target_ns": 28.568},
    {"port": "spi_sck", "period_ns": 100.0,  "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "tamarin_frd_tb",
    "files": ["tb/tamarin_frd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps +plan=a +seed=2",
      "+test=gaps +plan=b +seed=3",
      "+test=ramps",
      "+test=plan_switch +seed=5",
      "+test=reset_chip",
      "+test=reset_parts",
      "+test=host_race",
      "+test=clear_status",
      "+test=clear_resets",
      "+test=clear_switch"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/frd_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "frd_lane"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/tamarin_frd/config.mk", "sdc": ["sdc/tamarin_frd_flow.sdc"]},
  "goal": {"figure": "bench_throughput_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
