module scan_top (core_clk,
    core_rst_n,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input scan_en;
 input scan_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire in0_inverted;
 wire in0;
 wire in1;
 wire out0;
 wire out1;
 wire top0;
 wire top1;

 // an inverter pair, as repair inserts it, which keeps the data
 sg13g2_inv_1 repair2 (.A(scan_in[0]), .Y(in0_inverted));
 sg13g2_inv_4 repair3 (.A(in0_inverted), .Y(in0));
 sg13g2_dlygate4sd3_1 hold0 (.A(scan_in[1]), .X(in1));
 scan_block u_block0 (.core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in({in1,
    in0}),
    .scan_out({out1,
    out0}));
 sg13g2_buf_2 output0 (.A(out0), .X(scan_out[0]));
 // a single inverter that flips the data of chain 1
 sg13g2_inv_1 output1 (.A(out1), .Y(scan_out[1]));
 // the two flops of chain 2 in the opposite order to its list
 sg13g2_sdfrbpq_1 u_chain2_second (.Q(top0), .CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(scan_in[2]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 u_chain2_first (.Q(top1), .CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(top0), .SCE(scan_en));
 sg13g2_buf_1 output2 (.A(top1), .X(scan_out[2]));
endmodule
