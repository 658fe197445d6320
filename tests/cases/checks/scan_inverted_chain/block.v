module scan_block (core_clk,
    core_rst_n,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input scan_en;
 input scan_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0;
 wire a1;
 wire b0;
 wire b1;
 wire b2;

 sg13g2_buf_1 input0 (.A(scan_in[0]), .X(a0));
 sg13g2_sdfrbpq_1 first0 (.Q(a1), .CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(a0), .SCE(scan_en));
 sg13g2_sdfrbpq_1 second0 (.Q(scan_out[0]), .CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(a1), .SCE(scan_en));
 sg13g2_sdfrbpq_1 first1 (.Q(b0), .CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(scan_in[1]), .SCE(scan_en));
 sg13g2_inv_1 repair0 (.A(b0), .Y(b1));
 sg13g2_inv_2 repair1 (.A(b1), .Y(b2));
 sg13g2_sdfrbpq_1 second1 (.Q(scan_out[1]), .CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(b2), .SCE(scan_en));
endmodule
