{
  "top": "efp_chip",
  "files": [
    "rtl/efp_sync.sv",
    "rtl/efp_reset_sync.sv",
    "rtl/efp_clock_gate.sv",
    "rtl/efp_clock_mux.sv",
    "rtl/efp_clock_div.sv",
    "rtl/efp_scan_out.sv",
    "rtl/efp_scan_enable.sv",
    "rtl/efp_sram_2p.sv",
    "rtl/efp_adc_rx.sv",
    "rtl/efp_sample_fifo.sv",
    "rtl/efp_lane.sv",
    "rtl/efp_sequencer.sv",
    "rtl/efp_xbar.sv",
    "rtl/efp_accum.sv",
    "rtl/efp_readout.sv",
    "rtl/efp_formatter.sv",
    "rtl/efp_spi.sv",
    "rtl/efp_regs.sv",
    "rtl/efp_revision.sv",
    "rtl/efp_tap.sv",
    "rtl/efp_bscan_input.sv",
    "rtl/efp_bscan_output.sv",
    "rtl/efp_boundary.sv",
    "rtl/efp_mbist.sv",
    "rtl/efp_mbist_collar.sv",
    "rtl/efp_core.sv",
    "rtl/efp_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 9.708, "target_ns": 9.708},
    {"port": "adc_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "jtag_tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "jtag_trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "efp_tb",
    "files": ["tb/efp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload", "+test=rate", "+test=reset_core", "+test=reset_acq",
      "+test=reset_tap", "+test=reset_all", "+test=refuse", "+test=saturate",
      "+test=regs_tap", "+test=mbist", "+test=overflow",
      "+test=bscan"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/efp_model.py",
  "macros": ["RM_IHPSG13_2P_1024x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/efp_chip_func.sdc"]
  },
  "goal": {"figure": "samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
