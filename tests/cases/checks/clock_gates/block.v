module gated_block (core_clk,
    enable,
    d,
    q);
 input core_clk;
 input enable;
 input [1:0] d;
 output [1:0] q;

 wire gated;

 sg13g2_slgcp_1 gate (.GCLK(gated), .CLK(core_clk), .GATE(enable), .SCE(1'b0));
 sg13g2_dfrbpq_1 kept (.Q(q[0]), .CLK(gated), .D(d[0]), .RESET_B(1'b1));
 sg13g2_dfrbpq_1 free (.Q(q[1]), .CLK(core_clk), .D(d[1]), .RESET_B(1'b1));
endmodule
