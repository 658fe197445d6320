module srx_chan (
  input  logic core_clk,
  input  logic core_rst_n,
  output logic pass_repl_valid,
  output logic rpt_valid,
  output logic rpt_last
);

  // pass_repl_valid has no reset and only follows itself, so it stays unknown
  always_ff @(posedge core_clk) begin
    pass_repl_valid <= pass_repl_valid;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rpt_valid <= 1'b0;
      rpt_last <= 1'b0;
    end else begin
      rpt_valid <= 1'b0;
      rpt_last <= 1'b0;
    end
  end
endmodule
