{
  "top": "srx_top",
  "files": [
    "rtl/srx_pkg.sv",
    "rtl/srx_adc_capture.sv",
    "rtl/srx_async_fifo.sv",
    "rtl/srx_bist_port.sv",
    "rtl/srx_canceller.sv",
    "rtl/srx_carrier_nco.sv",
    "rtl/srx_cfg_receiver.sv",
    "rtl/srx_chan.sv",
    "rtl/srx_chan_regs.sv",
    "rtl/srx_clock_gate.sv",
    "rtl/srx_code_nco.sv",
    "rtl/srx_correlator.sv",
    "rtl/srx_demodulator.sv",
    "rtl/srx_divider.sv",
    "rtl/srx_meas_transmitter.sv",
    "rtl/srx_pass_control.sv",
    "rtl/srx_pass_sequencer.sv",
    "rtl/srx_raw_buffer.sv",
    "rtl/srx_regenerator.sv",
    "rtl/srx_reporter.sv",
    "rtl/srx_reset_sync.sv",
    "rtl/srx_residual_buffer.sv",
    "rtl/srx_rotator.sv",
    "rtl/srx_sram_256x32.sv",
    "rtl/srx_sram_256x48.sv",
    "rtl/srx_sram_256x64.sv",
    "rtl/srx_sync.sv",
    "rtl/srx_top.sv",
    "rtl/srx_tracker.sv",
    "rtl/srx_wipeoff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "adc_clk",
      "period_ns": 48.875,
      "target_ns": 48.875
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srx_tb",
    "files": [
      "tb/srx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=core_reset",
      "+test=adc_reset",
      "+test=backpressure",
      "+test=config",
      "+test=epoch",
      "+test=bist",
      "+test=overrun",
      "+test=drift",
      "+test=scan",
      "+test=spectrum"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/srx_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "srx_chan"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/srx_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
