module scan_pair (core_clk,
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

 sg13g2_sdfrbpq_1 first0 (.Q(a0), .CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(scan_in[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 second0 (.Q(a1), .CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(a0), .SCE(scan_en));
 sg13g2_sdfrbpq_1 third0 (.Q(scan_out[0]), .CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(a1), .SCE(scan_en));
 sg13g2_sdfrbpq_1 first1 (.Q(b0), .CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(scan_in[1]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 second1 (.Q(b1), .CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(b0), .SCE(scan_en));
 // the third flop of chain 1 takes its scan input from the first, so the chain is one flop short
 sg13g2_sdfrbpq_1 third1 (.Q(scan_out[1]), .CLK(core_clk), .D(1'b0), .RESET_B(core_rst_n), .SCD(b0), .SCE(scan_en));
endmodule
