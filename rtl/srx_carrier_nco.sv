module srx_carrier_nco (
  input  logic        clk,
  input  logic        load,
  input  logic [31:0] load_phase,
  input  logic [31:0] load_rate,
  output logic [15:0] index
);

  logic [31:0] phase;
  logic [31:0] rate;

  // phase of the four samples of a word
  logic [31:0] lane_phase [4];

  assign lane_phase[0] = phase;
  assign lane_phase[1] = phase + rate;
  assign lane_phase[2] = phase + {rate[30:0], 1'b0};
  assign lane_phase[3] = phase + rate + {rate[30:0], 1'b0};

  always_ff @(posedge clk) begin
    if (load) begin
      phase <= load_phase;
      rate <= load_rate;
    end else begin
      phase <= phase + {rate[29:0], 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      index[4*j +: 4] <= lane_phase[j][31:28];
    end
  end

endmodule
