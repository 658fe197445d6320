module srx_wipeoff (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        corr_valid,
  input  logic [95:0] pass_corr_data,
  input  logic [15:0] carrier_index,
  output logic [55:0] wiped_i,
  output logic [55:0] wiped_q
);

  // corrected word port register
  logic        corr_clk;
  logic [95:0] corr_word;

  srx_clock_gate u_corr_gate (
    .clk(clk),
    .enable(corr_valid),
    .test_enable(scan_en),
    .gated_clk(corr_clk)
  );

  always_ff @(posedge corr_clk) begin
    corr_word <= pass_corr_data;
  end

  // carrier wipe-off, four samples
  logic [17:0] rotated_i [4];
  logic [17:0] rotated_q [4];

  for (genvar m = 0; m < 4; m++) begin : g_lane
    srx_rotator #(
      .WIDTH(12)
    ) u_rotator (
      .x(corr_word[24*m +: 12]),
      .y(corr_word[24*m + 12 +: 12]),
      .index(carrier_index[4*m +: 4]),
      .rotated_x(rotated_i[m]),
      .rotated_y(rotated_q[m])
    );
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      wiped_i[14*m +: 14] <= 14'($signed(rotated_i[m]) >>> 3);
      wiped_q[14*m +: 14] <= 14'($signed(rotated_q[m]) >>> 3);
    end
  end

endmodule
