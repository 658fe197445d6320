module reset_block (core_clk,
    core_rst_n,
    data_in,
    data_out);
 input core_clk;
 input core_rst_n;
 input data_in;
 output data_out;

 wire block_reset_1;
 wire block_reset_2;
 wire block_reset_3;
 wire block_reset_4;
 wire block_reset_5;
 wire block_reset_6;
 wire shallow_q;
 wire tied;
 wire tied_buffered;
 wire held_q;

 sg13g2_buf_1 block_buffer_1 (.A(core_rst_n),
    .X(block_reset_1));
 sg13g2_buf_1 block_buffer_2 (.A(block_reset_1),
    .X(block_reset_2));
 sg13g2_buf_1 block_buffer_3 (.A(block_reset_2),
    .X(block_reset_3));
 sg13g2_buf_1 block_buffer_4 (.A(block_reset_3),
    .X(block_reset_4));
 sg13g2_buf_1 block_buffer_5 (.A(block_reset_4),
    .X(block_reset_5));
 sg13g2_buf_1 block_buffer_6 (.A(block_reset_5),
    .X(block_reset_6));
 sg13g2_dfrbpq_1 shallow_flop (.D(data_in),
    .RESET_B(block_reset_5),
    .CLK(core_clk),
    .Q(shallow_q));
 sg13g2_dfrbpq_1 deep_flop (.D(shallow_q),
    .RESET_B(block_reset_6),
    .CLK(core_clk),
    .Q(data_out));
 sg13g2_tiehi tie_cell (.L_HI(tied));
 sg13g2_buf_1 tie_buffer (.A(tied),
    .X(tied_buffered));
 sg13g2_dfrbpq_1 held_flop (.D(data_in),
    .RESET_B(tied_buffered),
    .CLK(core_clk),
    .Q(held_q));
endmodule
