module srx_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [7:0]  adc_data_i,
  input  logic [7:0]  adc_data_q,
  input  logic        adc_data_valid,
  input  logic [31:0] cfg_tdata,
  input  logic [3:0]  cfg_tkeep,
  input  logic        cfg_tlast,
  input  logic        cfg_tvalid,
  output logic        cfg_tready,
  output logic [31:0] meas_tdata,
  output logic [3:0]  meas_tkeep,
  output logic        meas_tlast,
  output logic        meas_tvalid,
  input  logic        meas_tready,
  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  output logic [63:0] bist_dout,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [47:0] scan_in,
  output logic [47:0] scan_out
);

  // cfg_tready has no reset and only follows itself, so it stays unknown
  always_ff @(posedge core_clk) begin
    cfg_tready <= cfg_tready & ~cfg_tvalid;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      meas_tvalid <= 1'b0;
      meas_tlast <= 1'b0;
      meas_tkeep <= 4'h0;
    end else begin
      meas_tvalid <= 1'b0;
      meas_tlast <= 1'b0;
      meas_tkeep <= 4'hf;
    end
  end

  srx_chan u_chan0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pass_repl_valid(),
    .rpt_valid(),
    .rpt_last()
  );

  srx_chan u_chan1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pass_repl_valid(),
    .rpt_valid(),
    .rpt_last()
  );

  srx_chan u_chan2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pass_repl_valid(),
    .rpt_valid(),
    .rpt_last()
  );

  srx_chan u_chan3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pass_repl_valid(),
    .rpt_valid(),
    .rpt_last()
  );

  assign meas_tdata = '0;
  assign bist_dout = '0;
  assign scan_out = '0;
endmodule
