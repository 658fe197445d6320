module clock_pair (core_clk,
    enable,
    data_in,
    data_out);
 input core_clk;
 input enable;
 input data_in;
 output data_out;

 wire root_net;
 wire gated_clock;
 wire first_q;
 wire block_clock;

 sg13g2_buf_16 clkbuf_0_core_clk (.A(core_clk),
    .X(root_net));
 sg13g2_slgcp_1 u_gate (.GATE(enable),
    .SCE(enable),
    .CLK(root_net),
    .GCLK(gated_clock));
 sg13g2_dfrbpq_1 first (.D(data_in),
    .RESET_B(enable),
    .CLK(gated_clock),
    .Q(first_q));
 sg13g2_dfrbpq_1 second (.D(first_q),
    .RESET_B(enable),
    .CLK(gated_clock),
    .Q(data_out));
 sg13g2_buf_16 u_block_clock_feed_1 (.A(root_net),
    .X(block_clock));
 clock_block u_block (.core_clk(block_clock));
endmodule
