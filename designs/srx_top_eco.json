{
  "top": "srx_top",
  "files": [
    "build/eco_tree/rtl/srx_pkg.sv",
    "build/eco_tree/rtl/srx_adc_capture.sv",
    "build/eco_tree/rtl/srx_async_fifo.sv",
    "build/eco_tree/rtl/srx_bist_port.sv",
    "build/eco_tree/rtl/srx_canceller.sv",
    "build/eco_tree/rtl/srx_carrier_nco.sv",
    "build/eco_tree/rtl/srx_cfg_receiver.sv",
    "build/eco_tree/rtl/srx_chan.sv",
    "build/eco_tree/rtl/srx_chan_regs.sv",
    "build/eco_tree/rtl/srx_clock_gate.sv",
    "build/eco_tree/rtl/srx_code_nco.sv",
    "build/eco_tree/rtl/srx_correlator.sv",
    "build/eco_tree/rtl/srx_demodulator.sv",
    "build/eco_tree/rtl/srx_divider.sv",
    "build/eco_tree/rtl/srx_meas_transmitter.sv",
    "build/eco_tree/rtl/srx_pass_control.sv",
    "build/eco_tree/rtl/srx_pass_sequencer.sv",
    "build/eco_tree/rtl/srx_raw_buffer.sv",
    "build/eco_tree/rtl/srx_regenerator.sv",
    "build/eco_tree/rtl/srx_reporter.sv",
    "build/eco_tree/rtl/srx_reset_sync.sv",
    "build/eco_tree/rtl/srx_residual_buffer.sv",
    "build/eco_tree/rtl/srx_rotator.sv",
    "build/eco_tree/rtl/srx_sram_256x32.sv",
    "build/eco_tree/rtl/srx_sram_256x48.sv",
    "build/eco_tree/rtl/srx_sram_256x64.sv",
    "build/eco_tree/rtl/srx_sync.sv",
    "build/eco_tree/rtl/srx_top.sv",
    "build/eco_tree/rtl/srx_tracker.sv",
    "build/eco_tree/rtl/srx_wipeoff.sv"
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
      "build/eco_tree/tests/cases"
    ],
    "plusargs": [
      "+test=workload +cases=build/eco_tree/tests/cases",
      "+test=idle +cases=build/eco_tree/tests/cases",
      "+test=core_reset +cases=build/eco_tree/tests/cases",
      "+test=adc_reset +cases=build/eco_tree/tests/cases",
      "+test=backpressure +cases=build/eco_tree/tests/cases",
      "+test=config +cases=build/eco_tree/tests/cases",
      "+test=epoch +cases=build/eco_tree/tests/cases",
      "+test=bist +cases=build/eco_tree/tests/cases",
      "+test=overrun +cases=build/eco_tree/tests/cases",
      "+test=drift +cases=build/eco_tree/tests/cases",
      "+test=scan +cases=build/eco_tree/tests/cases",
      "+test=spectrum +cases=build/eco_tree/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco_tree/model/srx_model.py",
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
