module srx_bist_port
  import srx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             bist_en,
  input  logic [3:0]       bist_sel,
  input  logic [7:0]       bist_addr,
  input  logic [63:0]      bist_din,
  input  logic [63:0]      bist_bm,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  output logic [63:0]      bist_dout,
  output logic             bist_mode,
  output logic             bist_guard,
  output logic             bist_active,
  output logic             request,
  output logic             request_write,
  output logic             request_read,
  output logic [3:0]       request_select,
  output logic [7:0]       request_address,
  output logic [63:0]      request_data,
  output logic [63:0]      request_mask,
  input  logic [63:0]      raw_read_data,
  input  logic [47:0]      residual_read_data,
  output logic [3:0]       part_bist_en,
  output logic [3:0]       part_bist_men,
  output logic [3:0]       part_bist_wen,
  output logic [3:0]       part_bist_ren,
  output logic [3:0][7:0]  part_bist_addr,
  output logic [3:0][31:0] part_bist_din,
  output logic [3:0][31:0] part_bist_bm,
  input  logic [3:0][31:0] part_bist_dout
);

  // port registers
  logic enable_q;
  logic enable_seen;
  logic memory_enable;
  logic request_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      memory_enable <= 1'b0;
      request_write <= 1'b0;
      request_read <= 1'b0;
    end else begin
      enable_q <= bist_en;
      memory_enable <= bist_men;
      request_write <= bist_wen;
      request_read <= bist_ren;
    end
  end

  // The mode, partition strobe and read stage registers run while bist is on or a read is
  // still on its way, and in reset.
  logic control_clk;
  logic reads_pending;

  srx_clock_gate u_control_gate (
    .clk(clk),
    .enable(bist_active | reads_pending | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
      bist_mode <= 1'b0;
    end else begin
      enable_seen <= enable_q;
      bist_mode <= enable_seen;
    end
  end

  srx_clock_gate u_request_gate (
    .clk(clk),
    .enable(bist_men),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_select <= bist_sel;
    request_address <= bist_addr;
    request_data <= bist_din;
    request_mask <= bist_bm;
  end

  // the macros' A_BIST_EN follows bist_en two cycles after its port register, and
  // every memory enable is held low for the cycle before and after that change
  assign bist_guard = (enable_q != enable_seen) | (enable_seen != bist_mode);
  assign bist_active = enable_q | enable_seen | bist_mode;
  assign request = memory_enable & enable_q;

  // partition ports
  logic gates_clk;

  srx_clock_gate u_partition_gate (
    .clk(clk),
    .enable(bist_active),
    .test_enable(scan_en),
    .gated_clk(gates_clk)
  );

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    logic selected;

    assign selected = request && request_select == 4'(12 + engine);

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        part_bist_en[engine] <= 1'b0;
        part_bist_men[engine] <= 1'b0;
        part_bist_wen[engine] <= 1'b0;
        part_bist_ren[engine] <= 1'b0;
      end else begin
        part_bist_en[engine] <= enable_q;
        part_bist_men[engine] <= selected;
        part_bist_wen[engine] <= selected & request_write;
        part_bist_ren[engine] <= selected & request_read;
      end
    end

    always_ff @(posedge gates_clk) begin
      if (selected) begin
        part_bist_addr[engine] <= request_address;
        part_bist_din[engine] <= request_data[31:0];
        part_bist_bm[engine] <= request_mask[31:0];
      end
    end
  end

  // read data pipeline
  // with the request at the pins in cycle R, the top's macros are accessed in R+2
  // and their buffer registers hold the word in R+5, while the partitions see the
  // request in R+2 and return the word at their pins in R+5
  // the stages load in every cycle of bist, and read_stage marks the word to keep
  localparam int RETURN_STAGE = 2 + PART_BIST_READ_LATENCY;
  localparam int LAST_STAGE = BIST_READ_LATENCY - 1;

  logic [LAST_STAGE:2]        read_stage;
  logic [LAST_STAGE-1:2][3:0] select_stage;
  logic                       from_top;
  logic [63:0]                top_word;
  logic [3:0][31:0]           part_word;
  logic [63:0]                merged_word;

  assign reads_pending = |read_stage;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[LAST_STAGE-1:2], request & request_read};
    end
  end

  always_ff @(posedge gates_clk) begin
    select_stage <= {select_stage[LAST_STAGE-2:2], request_select};
    top_word <= select_stage[RETURN_STAGE] < 4'd4 ? raw_read_data : {16'd0, residual_read_data};
    part_word <= part_bist_dout;
    merged_word <= from_top ? top_word : {32'd0, part_word[select_stage[LAST_STAGE-1][1:0]]};
  end

  assign from_top = select_stage[LAST_STAGE-1] < 4'd12;

  logic dout_clk;

  srx_clock_gate u_dout_gate (
    .clk(clk),
    .enable(read_stage[LAST_STAGE]),
    .test_enable(scan_en),
    .gated_clk(dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    bist_dout <= merged_word;
  end

endmodule
