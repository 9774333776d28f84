{
  "top": "tamarin_frd",
  "files": [
    "build/eco1/tree/rtl/common/frd_sync2.sv",
    "build/eco1/tree/rtl/common/frd_clkgate.sv",
    "build/eco1/tree/rtl/common/frd_clk_mux2.sv",
    "build/eco1/tree/rtl/common/frd_clk_or2.sv",
    "build/eco1/tree/rtl/common/frd_sram_2p.sv",
    "build/eco1/tree/rtl/common/frd_sram_1p.sv",
    "build/eco1/tree/rtl/lane/frd_ramp_phase.sv",
    "build/eco1/tree/rtl/lane/frd_mixer_pd.sv",
    "build/eco1/tree/rtl/lane/frd_track_filter.sv",
    "build/eco1/tree/rtl/lane/frd_cordic_rotate.sv",
    "build/eco1/tree/rtl/lane/frd_tone_gen.sv",
    "build/eco1/tree/rtl/lane/frd_projection.sv",
    "build/eco1/tree/rtl/lane/frd_cordic_vector.sv",
    "build/eco1/tree/rtl/lane/frd_atan_unwrap.sv",
    "build/eco1/tree/rtl/lane/frd_slot_sched.sv",
    "build/eco1/tree/rtl/lane/frd_lane.sv",
    "build/eco1/tree/rtl/top/frd_reset_sync.sv",
    "build/eco1/tree/rtl/top/frd_clkmux.sv",
    "build/eco1/tree/rtl/top/frd_test_clocks.sv",
    "build/eco1/tree/rtl/top/frd_io_ring.sv",
    "build/eco1/tree/rtl/top/frd_rx_capture.sv",
    "build/eco1/tree/rtl/top/frd_rx_fifo.sv",
    "build/eco1/tree/rtl/top/frd_dealer.sv",
    "build/eco1/tree/rtl/top/frd_merge.sv",
    "build/eco1/tree/rtl/top/frd_tx_div.sv",
    "build/eco1/tree/rtl/top/frd_tx_out.sv",
    "build/eco1/tree/rtl/top/frd_flux_framer.sv",
    "build/eco1/tree/rtl/top/frd_spi_slave.sv",
    "build/eco1/tree/rtl/top/frd_regs.sv",
    "build/eco1/tree/rtl/top/frd_host_seq.sv",
    "build/eco1/tree/rtl/top/frd_plan_ctrl.sv",
    "build/eco1/tree/rtl/top/tamarin_frd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_b",
      "period_ns": 8.928,
      "target_ns": 8.928
    },
    {
      "port": "rx_clk",
      "period_ns": 28.568,
      "target_ns": 28.568
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tamarin_frd_tb",
    "files": [
      "build/eco1/tree/tb/tamarin_frd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
  "model": "build/eco1/tree/model/frd_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "frd_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tamarin_frd/config.mk",
    "sdc": [
      "sdc/tamarin_frd_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
