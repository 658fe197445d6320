module srx_clock_gate #(
  parameter bit HELD_OPEN = 1'b0
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The lockstep copy sets HELD_OPEN on its power gates by defparam. The cell keeps its clock
  // path either way, so both copies see the same event order at every gated clock.
  if (HELD_OPEN) begin : g_open
    sg13g2_slgcp_1 u_cell (
      .CLK(clk),
      .GATE(1'b1),
      .SCE(test_enable),
      .GCLK(gated_clk)
    );
  end else begin : g_built
    sg13g2_slgcp_1 u_cell (
      .CLK(clk),
      .GATE(enable),
      .SCE(test_enable),
      .GCLK(gated_clk)
    );
  end

endmodule
