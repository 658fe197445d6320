module srx_pass_control
  import srx_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start_strobe,
  input  logic       period_strobe,
  input  logic       register_strobe,
  input  logic [2:0] pass_index,
  input  logic       pass_corr_valid,
  input  logic [3:0] pass_count,
  input  logic       despread_enable,
  input  logic [2:0] despread_slot,
  input  logic       update_done,
  input  logic       symbols_done,
  input  logic       profile_done,
  output logic [9:0] pass_cycle,
  output logic       corr_valid,
  output logic       replay_allowed,
  output logic       jump_start,
  output logic       despread_code_load,
  output logic       despread_carrier_load,
  output logic       prepare_start,
  output logic [2:0] prepare_slot,
  output logic       post_start,
  output logic [1:0] read_segment,
  output logic       segment_valid,
  output logic [1:0] segment_index,
  output logic       record_ready,
  output logic       status_ready,
  output logic [7:0] despread_mask,
  output logic       busy
);

  // cycles counted from the pass_start pin, T + 2 onwards
  localparam logic [9:0] JUMP_CYCLE = 10'd34;
  localparam logic [9:0] CODE_LOAD_CYCLE = 10'd46;
  localparam logic [9:0] CARRIER_LOAD_CYCLE = 10'd47;
  localparam logic [9:0] PREPARE_CYCLE = 10'd48;
  localparam logic [9:0] CORR_FIRST_CYCLE = 10'd48;
  localparam logic [9:0] CORR_LAST_CYCLE = 10'd559;
  localparam logic [9:0] POST_CYCLE = 10'd563;
  localparam logic [9:0] LAST_CYCLE = 10'd575;
  localparam logic [9:0] NEXT_START_CYCLE = 10'd571;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_cycle <= '0;
    end else if (start_strobe) begin
      pass_cycle <= 10'd2;
    end else if (pass_cycle == LAST_CYCLE) begin
      pass_cycle <= '0;
    end else if (pass_cycle != 10'd0) begin
      pass_cycle <= pass_cycle + 10'd1;
    end
  end

  // pass index port register, one cycle after the strobe
  logic       index_clk;
  logic [2:0] index;

  srx_clock_gate u_index_gate (
    .clk(clk),
    .enable(start_strobe),
    .test_enable(scan_en),
    .gated_clk(index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
    end else begin
      index <= pass_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= pass_corr_valid;
    end
  end

  // pass events
  logic [3:0] passes;
  logic [3:0] next_pass;

  assign passes = (pass_count > 4'd8) ? 4'd8 : pass_count;
  assign next_pass = {1'b0, index} + 4'd1;

  assign replay_allowed = (index != 3'd0);
  assign jump_start = (pass_cycle == JUMP_CYCLE);
  assign despread_code_load = (pass_cycle == CODE_LOAD_CYCLE);
  assign despread_carrier_load = (pass_cycle == CARRIER_LOAD_CYCLE);
  assign post_start = (pass_cycle == POST_CYCLE);
  assign prepare_start = period_strobe || ((pass_cycle == PREPARE_CYCLE) && (next_pass < passes));
  assign prepare_slot = period_strobe ? 3'd0 : next_pass[2:0];

  // segments read back after the last word, through the correlator's read register
  logic read_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_segment <= '0;
      segment_valid <= 1'b0;
      segment_index <= '0;
    end else begin
      if (post_start) begin
        read_valid <= 1'b1;
        read_segment <= '0;
      end else if (read_valid) begin
        read_valid <= (read_segment != 2'd2);
        read_segment <= read_segment + 2'd1;
      end
      segment_valid <= read_valid;
      segment_index <= read_segment;
    end
  end

  // records after the tracker, the demodulator and the tap profile finish
  logic post_pending;
  logic post_last;
  logic post_enable;
  logic update_seen;
  logic symbols_seen;
  logic profile_seen;
  logic post_finished;

  assign post_finished = post_pending && (update_seen || update_done) && (symbols_seen || symbols_done) && (profile_seen || profile_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_pending <= 1'b0;
      post_last <= 1'b0;
      post_enable <= 1'b0;
      update_seen <= 1'b0;
      symbols_seen <= 1'b0;
      profile_seen <= 1'b0;
      record_ready <= 1'b0;
      status_ready <= 1'b0;
      despread_mask <= '0;
    end else begin
      record_ready <= post_finished && post_enable;
      status_ready <= post_finished && post_last;
      if (period_strobe) begin
        despread_mask <= '0;
      end else if (post_start && despread_enable) begin
        despread_mask[despread_slot] <= 1'b1;
      end
      if (post_start) begin
        post_pending <= 1'b1;
        post_last <= (next_pass >= passes);
        post_enable <= despread_enable;
        update_seen <= 1'b0;
        symbols_seen <= 1'b0;
        profile_seen <= 1'b0;
      end else if (post_finished) begin
        post_pending <= 1'b0;
      end else begin
        update_seen <= update_seen || update_done;
        symbols_seen <= symbols_seen || symbols_done;
        profile_seen <= profile_seen || profile_done;
      end
    end
  end

  assign busy = start_strobe || (pass_cycle != 10'd0) || read_valid || segment_valid || post_pending || record_ready || status_ready;

  // timing the engine relies on
  pass_spacing : assert property (
    @(posedge clk) disable iff (!rst_n)
    start_strobe |-> ((pass_cycle == 10'd0) || (pass_cycle >= NEXT_START_CYCLE))
  ) else $error("pass_start less than %0d cycles after the previous one", PASS_SPACING);

  corrected_word_timing : assert property (
    @(posedge clk) disable iff (!rst_n)
    corr_valid == ((pass_cycle >= CORR_FIRST_CYCLE) && (pass_cycle <= CORR_LAST_CYCLE))
  ) else $error("pass_corr_valid not in cycles T+47 to T+558");

  // the reporter takes the slot number of a record before the next despread replaces it
  records_before_next_slot : assert property (
    @(posedge clk) disable iff (!rst_n)
    despread_code_load |-> !post_pending
  ) else $error("records of the previous pass not queued before the next slot is loaded");

  register_outside_pass : assert property (
    @(posedge clk) disable iff (!rst_n)
    register_strobe |-> (pass_cycle == 10'd0)
  ) else $error("reg_valid during a pass");

endmodule
