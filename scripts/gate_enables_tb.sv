module srx_gate_lockstep;

  srx_tb bench ();

  // the copy takes every input of the bench's design
  wire        cfg_tready;
  wire [31:0] meas_tdata;
  wire [3:0]  meas_tkeep;
  wire        meas_tlast;
  wire        meas_tvalid;
  wire [63:0] bist_dout;
  wire [47:0] scan_out;

  srx_top open_copy (
    .core_clk(bench.core_clk),
    .core_rst_n(bench.core_rst_n),
    .adc_clk(bench.adc_clk),
    .adc_rst_n(bench.adc_rst_n),
    .adc_data_i(bench.adc_data_i),
    .adc_data_q(bench.adc_data_q),
    .adc_data_valid(bench.adc_data_valid),
    .cfg_tdata(bench.cfg_tdata),
    .cfg_tkeep(bench.cfg_tkeep),
    .cfg_tlast(bench.cfg_tlast),
    .cfg_tvalid(bench.cfg_tvalid),
    .cfg_tready(cfg_tready),
    .meas_tdata(meas_tdata),
    .meas_tkeep(meas_tkeep),
    .meas_tlast(meas_tlast),
    .meas_tvalid(meas_tvalid),
    .meas_tready(bench.meas_tready),
    .bist_en(bench.bist_en),
    .bist_sel(bench.bist_sel),
    .bist_addr(bench.bist_addr),
    .bist_din(bench.bist_din),
    .bist_bm(bench.bist_bm),
    .bist_men(bench.bist_men),
    .bist_wen(bench.bist_wen),
    .bist_ren(bench.bist_ren),
    .bist_dout(bist_dout),
    .scan_en(bench.scan_en),
    .scan_mode(bench.scan_mode),
    .scan_in(bench.scan_in),
    .scan_out(scan_out)
  );

  srx_gate_compare compare ();

endmodule
