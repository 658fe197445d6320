module srx_canceller
  import srx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              hub_active,
  input  logic              source_raw,
  input  logic              corrected_valid,
  input  logic              corrected_pad,
  input  logic              replica_expected,
  input  logic [63:0]       raw_word,
  input  logic [95:0]       residual_word,
  input  logic [3:0]        replica_valid,
  input  logic [3:0][63:0]  replica_data,
  output logic [95:0]       corrected_word,
  output logic [3:0]        corr_valid,
  output logic [3:0][95:0]  corr_data
);

  logic hub_clk;

  srx_clock_gate u_hub_gate (
    .clk(clk),
    .enable(hub_active),
    .test_enable(scan_en),
    .gated_clk(hub_clk)
  );

  // replica port registers
  logic [3:0]       replica_valid_q;
  logic [3:0][63:0] replica_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replica_valid_q <= '0;
    end else begin
      replica_valid_q <= replica_valid;
    end
  end

  always_ff @(posedge hub_clk) begin
    replica_q <= replica_data;
  end

  // adder tree, west pair and east pair first
  logic [7:0][8:0] west_sum;
  logic [7:0][8:0] east_sum;
  logic [7:0][9:0] replica_sum;

  always_ff @(posedge hub_clk) begin
    for (int field = 0; field < 8; field++) begin
      west_sum[field] <= 9'($signed(replica_q[0][REPL_BITS*field+:REPL_BITS])) + 9'($signed(replica_q[1][REPL_BITS*field+:REPL_BITS]));
      east_sum[field] <= 9'($signed(replica_q[2][REPL_BITS*field+:REPL_BITS])) + 9'($signed(replica_q[3][REPL_BITS*field+:REPL_BITS]));
      replica_sum[field] <= 10'($signed(west_sum[field])) + 10'($signed(east_sum[field]));
    end
  end

  // the engines send replica word k eight cycles ahead of corrected word k at their
  // pins, so the sum waits three cycles for the residual word
  logic [2:0][79:0] sum_delay;

  always_ff @(posedge hub_clk) begin
    sum_delay[0] <= replica_sum;
    sum_delay[1] <= sum_delay[0];
    sum_delay[2] <= sum_delay[1];
  end

  // residual word at the hub, raw samples widened to 12 bits
  logic [95:0] residual;
  logic [95:0] widened;

  always_comb begin
    for (int field = 0; field < 8; field++) begin
      widened[RES_BITS*field+:RES_BITS] = RES_BITS'($signed(raw_word[RAW_BITS*field+:RAW_BITS]));
    end
  end

  always_ff @(posedge hub_clk) begin
    residual <= source_raw ? widened : residual_word;
  end

  // subtract and saturate
  function automatic logic [11:0] corrected_field(input logic [11:0] sample, input logic [9:0] sum);
    logic [12:0] difference;
    difference = 13'($signed(sample)) - 13'($signed(sum));
    if (difference[12] != difference[11]) begin
      corrected_field = difference[12] ? 12'h800 : 12'h7ff;
    end else begin
      corrected_field = difference[11:0];
    end
  endfunction

  logic [95:0] difference_word;

  always_comb begin
    for (int field = 0; field < 8; field++) begin
      difference_word[12*field+:12] = corrected_field(residual[12*field+:12], sum_delay[2][10*field+:10]);
    end
    if (corrected_pad) begin
      difference_word[95:48] = '0;
    end
  end

  always_ff @(posedge hub_clk) begin
    corrected_word <= difference_word;
  end

  // engine port registers
  logic valid_out;
  logic pad_out;
  logic out_clk;
  logic strobe_clk;

  srx_clock_gate u_strobe_gate (
    .clk(clk),
    .enable(corrected_valid | valid_out | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(strobe_clk)
  );

  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid <= '0;
      valid_out <= 1'b0;
      pad_out <= 1'b0;
    end else begin
      corr_valid <= {4{corrected_valid}};
      valid_out <= corrected_valid;
      pad_out <= corrected_valid & corrected_pad;
    end
  end

  srx_clock_gate u_out_gate (
    .clk(clk),
    .enable(valid_out),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    corr_data <= {4{corrected_word}};
  end

  // fixed pass timing, judged once reset has acted
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_check
    replica_on_time : assert property (@(posedge clk) checking |-> replica_valid_q[engine] == replica_expected)
      else $error("replica word from engine %0d outside its window", engine);
  end

  pad_samples_zero : assert property (@(posedge clk) checking && pad_out |-> corrected_word[95:48] == '0)
    else $error("pad samples of a corrected word not zero");

endmodule
