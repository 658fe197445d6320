module gated_top (core_clk,
    enable,
    d,
    q);
 input core_clk;
 input enable;
 input [3:0] d;
 output [3:0] q;

 wire clock_buffered;

 sg13g2_buf_4 tree (.X(clock_buffered), .A(core_clk));
 sg13g2_dfrbpq_1 free0 (.Q(q[2]), .CLK(clock_buffered), .D(d[2]), .RESET_B(1'b1));
 sg13g2_dfrbpq_1 free1 (.Q(q[3]), .CLK(clock_buffered), .D(d[3]), .RESET_B(1'b1));
 gated_block u_block0 (.core_clk(clock_buffered), .enable(enable), .d({d[1], d[0]}), .q({q[1], q[0]}));
endmodule
