module reset_top (core_clk,
    core_rst_n,
    data_in,
    data_out);
 input core_clk;
 input core_rst_n;
 input data_in;
 output data_out;

 wire stage1;
 wire released;
 wire selected;
 wire top_reset_1;
 wire top_reset_2;
 wire top_reset_3;
 wire top_reset_4;
 wire top_q;

 sg13g2_dfrbpq_1 \u_core_reset.u_sync.stage1$_DFF_PN0_  (.D(data_in),
    .RESET_B(core_rst_n),
    .CLK(core_clk),
    .Q(stage1));
 sg13g2_dfrbpq_1 \u_core_reset.u_sync.q$_DFF_PN0_  (.D(stage1),
    .RESET_B(core_rst_n),
    .CLK(core_clk),
    .Q(released));
 sg13g2_mux2_1 scan_bypass (.A0(released),
    .A1(core_rst_n),
    .S(data_in),
    .X(selected));
 sg13g2_buf_1 top_buffer_1 (.A(selected),
    .X(top_reset_1));
 sg13g2_buf_1 top_buffer_2 (.A(top_reset_1),
    .X(top_reset_2));
 sg13g2_buf_1 top_buffer_3 (.A(top_reset_2),
    .X(top_reset_3));
 sg13g2_buf_1 top_buffer_4 (.A(top_reset_3),
    .X(top_reset_4));
 sg13g2_dfrbpq_1 top_flop (.D(data_in),
    .RESET_B(top_reset_1),
    .CLK(core_clk),
    .Q(top_q));
 reset_block u_part (.core_clk(core_clk),
    .core_rst_n(top_reset_4),
    .data_in(top_q),
    .data_out(data_out));
endmodule
