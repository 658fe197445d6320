module srx_divider
  import srx_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic [ACC_BITS-1:0] dividend,
  input  logic [10:0]         divisor,
  output logic                done,
  output logic [7:0]          quotient
);

  // quotient bits 7 to 0, one per cycle, where bit 7 only detects saturation
  logic [ACC_BITS-1:0] remainder;
  logic [10:0]         divisor_held;
  logic                negative;
  logic [2:0]          bit_index;
  logic [7:0]          magnitude;
  logic                busy;

  logic [ACC_BITS:0]   trial;
  logic [ACC_BITS-1:0] shifted_divisor;

  assign shifted_divisor = ACC_BITS'({divisor_held, 7'd0} >> (3'd7 - bit_index));
  assign trial = {1'b0, remainder} - {1'b0, shifted_divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && (bit_index == 3'd0);
      if (start) begin
        busy <= 1'b1;
      end else if (busy && (bit_index == 3'd0)) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= dividend[ACC_BITS-1] ? ACC_BITS'(-dividend) : dividend;
      negative <= dividend[ACC_BITS-1];
      divisor_held <= divisor;
      bit_index <= 3'd7;
      magnitude <= '0;
    end else if (busy) begin
      if (!trial[ACC_BITS]) begin
        remainder <= trial[ACC_BITS-1:0];
        magnitude[bit_index] <= 1'b1;
      end
      bit_index <= bit_index - 3'd1;
    end
  end

  // truncated toward zero and saturated, and zero for an empty segment
  always_comb begin
    if (divisor_held == 11'd0) begin
      quotient = '0;
    end else if (magnitude[7]) begin
      quotient = negative ? 8'h80 : 8'h7f;
    end else if (negative) begin
      quotient = 8'(-magnitude);
    end else begin
      quotient = magnitude;
    end
  end

endmodule
