`timescale 1ns/1ps
module reset_unknown_tb;
  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        adc_clk = 1'b0;
  logic        adc_rst_n;
  logic [7:0]  adc_data_i;
  logic [7:0]  adc_data_q;
  logic        adc_data_valid;
  logic [31:0] cfg_tdata;
  logic [3:0]  cfg_tkeep;
  logic        cfg_tlast;
  logic        cfg_tvalid;
  wire         cfg_tready;
  wire  [31:0] meas_tdata;
  wire  [3:0]  meas_tkeep;
  wire         meas_tlast;
  wire         meas_tvalid;
  logic        meas_tready;
  logic        bist_en;
  logic [3:0]  bist_sel;
  logic [7:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  wire  [63:0] bist_dout;
  logic        scan_en;
  logic        scan_mode;
  logic [47:0] scan_in;
  wire  [47:0] scan_out;

  srx_top dut (.*);

  always #3.6495 core_clk = ~core_clk;
  always #24.4375 adc_clk = ~adc_clk;

  // ADC samples keep coming, so capture runs while the outputs are watched
  always @(posedge adc_clk) begin
    adc_data_i <= adc_data_i + 8'd3;
    adc_data_q <= adc_data_q - 8'd5;
  end

  int checked = 0;
  int unknown = 0;
  bit watching = 1'b0;
  int unknown_cycles [string];
  realtime first_unknown [string];
  realtime last_unknown [string];

  task automatic look(string name, logic [63:0] value, int width);
    if ($isunknown(value & ((64'd1 << width) - 64'd1))) begin
      unknown++;
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown_cycles[name]++;
      last_unknown[name] = $realtime;
    end
  endtask

  always @(negedge core_clk) begin
    if (watching) begin
      checked++;
      look("cfg_tready", 64'(cfg_tready), 1);
      look("meas_tvalid", 64'(meas_tvalid), 1);
      look("meas_tlast", 64'(meas_tlast), 1);
      look("meas_tkeep", 64'(meas_tkeep), 4);
      look("scan_out", 64'(scan_out[47:0]), 48);

      // partition outputs
      look("u_chan0.rpt_valid", 64'(dut.u_chan0.rpt_valid), 1);
      look("u_chan0.rpt_last", 64'(dut.u_chan0.rpt_last), 1);
      look("u_chan0.pass_repl_valid", 64'(dut.u_chan0.pass_repl_valid), 1);
      look("u_chan1.rpt_valid", 64'(dut.u_chan1.rpt_valid), 1);
      look("u_chan1.rpt_last", 64'(dut.u_chan1.rpt_last), 1);
      look("u_chan1.pass_repl_valid", 64'(dut.u_chan1.pass_repl_valid), 1);
      look("u_chan2.rpt_valid", 64'(dut.u_chan2.rpt_valid), 1);
      look("u_chan2.rpt_last", 64'(dut.u_chan2.rpt_last), 1);
      look("u_chan2.pass_repl_valid", 64'(dut.u_chan2.pass_repl_valid), 1);
      look("u_chan3.rpt_valid", 64'(dut.u_chan3.rpt_valid), 1);
      look("u_chan3.rpt_last", 64'(dut.u_chan3.rpt_last), 1);
      look("u_chan3.pass_repl_valid", 64'(dut.u_chan3.pass_repl_valid), 1);
    end
  end

  initial begin
    // every input known and both resets asserted from time zero
    core_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    adc_data_i = 8'd0;
    adc_data_q = 8'd0;
    adc_data_valid = 1'b1;
    cfg_tdata = '0;
    cfg_tkeep = '0;
    cfg_tlast = 1'b0;
    cfg_tvalid = 1'b0;
    meas_tready = 1'b1;
    bist_en = 1'b0;
    bist_sel = '0;
    bist_addr = '0;
    bist_din = '0;
    bist_bm = '0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // both resets, watched from the third core cycle on
    repeat (2) @(posedge core_clk);
    watching = 1'b1;
    repeat (4) @(posedge adc_clk);
    #1 adc_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (200) @(posedge core_clk);

    // each reset alone, in the same run
    #1 adc_rst_n = 1'b0;
    repeat (3) @(posedge adc_clk);
    #1 adc_rst_n = 1'b1;
    repeat (100) @(posedge core_clk);
    #1 core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    repeat (200) @(posedge core_clk);

    foreach (unknown_cycles[name]) begin
      $display("RESET_X output %s unknown in %0d cycles, from %0.3f ns to %0.3f ns", name, unknown_cycles[name],
               first_unknown[name], last_unknown[name]);
    end
    $display("RESET_X checked %0d cycles, %0d outputs unknown", checked, unknown_cycles.num());
    $finish;
  end
endmodule
