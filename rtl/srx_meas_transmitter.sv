module srx_meas_transmitter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       rpt_valid,
  input  logic [3:0][31:0] rpt_data,
  input  logic [3:0]       rpt_last,
  output logic [3:0]       rpt_ready,
  output logic [31:0]      meas_tdata,
  output logic             meas_tlast,
  output logic             meas_tvalid,
  input  logic             meas_tready,
  input  logic             status_valid,
  input  logic [3:0][31:0] status_words,
  output logic             status_taken,
  output logic             status_sent,
  input  logic             engine_status_clear,
  output logic [3:0]       engine_status_seen
);

  import srx_pkg::*;

  // report buffers, eight words each, filled without a handshake
  logic [3:0]       buffer_ready;
  logic [3:0][32:0] buffer_head;
  logic [3:0]       buffer_pop;
  logic [3:0]       word_arrived;
  logic [3:0]       ready_change;

  // The buffer pointers and ready registers run only when a word arrives or leaves, when a
  // ready register has yet to follow its pointers, or in reset.
  logic pointer_clk;

  srx_clock_gate u_pointer_gate (
    .clk(clk),
    .enable((|word_arrived) | (|buffer_pop) | (|ready_change) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(pointer_clk)
  );

  for (genvar engine = 0; engine < 4; engine++) begin : g_engine
    logic            word_valid;
    logic            word_clk;
    logic [32:0]     word;
    logic [3:0]      write_pointer;
    logic [3:0]      read_pointer;
    logic [3:0]      used;
    logic [7:0][32:0] entries;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_valid <= 1'b0;
      end else begin
        word_valid <= rpt_valid[engine];
      end
    end

    srx_clock_gate u_word_gate (
      .clk(clk),
      .enable(rpt_valid[engine]),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= {rpt_last[engine], rpt_data[engine]};
    end

    for (genvar entry = 0; entry < REPORT_BUFFER_DEPTH; entry++) begin : g_entry
      logic entry_clk;
      logic [32:0] stored;

      srx_clock_gate u_gate (
        .clk(clk),
        .enable(word_valid && write_pointer[2:0] == 3'(entry)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= word;
      end

      assign entries[entry] = stored;
    end

    assign used = write_pointer - read_pointer;
    assign word_arrived[engine] = word_valid;
    assign ready_change[engine] = rpt_ready[engine] != (used <= 4'(REPORT_BUFFER_DEPTH - REPORT_CREDIT_FREE));

    // ready in cycle c only if five entries were free in cycle c-1
    always_ff @(posedge pointer_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        rpt_ready[engine] <= 1'b0;
      end else begin
        rpt_ready[engine] <= used <= 4'(REPORT_BUFFER_DEPTH - REPORT_CREDIT_FREE);
        if (word_valid) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (buffer_pop[engine]) begin
          read_pointer <= read_pointer + 1'b1;
        end
      end
    end

    assign buffer_ready[engine] = used != 4'd0;
    assign buffer_head[engine] = entries[read_pointer[2:0]];

    buffer_never_overflows : assert property (@(posedge clk) disable iff (!rst_n) word_valid |-> used < 4'(REPORT_BUFFER_DEPTH))
      else $error("report buffer of engine %0d overflows", engine);
  end

  // record selection, the period status record first and engines in turn
  typedef enum logic [1:0] {
    IDLE,
    ENGINE,
    STATUS
  } owner_t;

  owner_t      owner;
  logic [1:0]  engine;
  logic [1:0]  status_word;
  logic        record_first;
  logic        engine_status_record;
  logic        skid_valid;
  logic        upstream_valid;
  logic [32:0] upstream_word;
  logic        upstream_status_last;
  logic        upstream_accept;
  logic [1:0]  next_engine;
  logic        any_ready;

  always_comb begin
    any_ready = 1'b0;
    next_engine = engine;
    for (int step = 4; step >= 1; step--) begin
      if (buffer_ready[2'(engine + 2'(step))]) begin
        any_ready = 1'b1;
        next_engine = 2'(engine + 2'(step));
      end
    end
  end

  always_comb begin
    upstream_valid = 1'b0;
    upstream_word = buffer_head[engine];
    upstream_status_last = 1'b0;
    if (owner == ENGINE) begin
      upstream_valid = buffer_ready[engine];
      // the partitions leave the engine field of a record's first word to the top
      if (record_first) begin
        upstream_word[27:26] = engine;
      end
    end else if (owner == STATUS) begin
      upstream_valid = 1'b1;
      upstream_word = {status_word == 2'd3, status_words[status_word]};
      upstream_status_last = status_word == 2'd3;
    end
  end

  assign upstream_accept = upstream_valid & ~skid_valid;
  assign buffer_pop = {3'd0, upstream_accept && owner == ENGINE} << engine;

  // The record selection and the output registers run while a record is chosen or sent, while
  // a word waits at the port, for the cycle after each strobe, and in reset.
  logic record_clk;

  srx_clock_gate u_record_gate (
    .clk(clk),
    .enable(owner != IDLE || status_valid || any_ready || status_taken || engine_status_clear ||
            meas_tvalid || skid_valid || status_sent || !rst_n),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= IDLE;
      engine <= 2'd3;
      status_word <= '0;
      record_first <= 1'b1;
      engine_status_record <= 1'b0;
      engine_status_seen <= '0;
      status_taken <= 1'b0;
    end else begin
      status_taken <= 1'b0;
      if (engine_status_clear) begin
        engine_status_seen <= '0;
      end
      case (owner)
        IDLE: begin
          if (status_valid) begin
            owner <= STATUS;
            status_word <= '0;
            status_taken <= 1'b1;
          end else if (any_ready) begin
            owner <= ENGINE;
            engine <= next_engine;
            record_first <= 1'b1;
          end
        end
        ENGINE: begin
          if (upstream_accept) begin
            record_first <= 1'b0;
            if (record_first) begin
              engine_status_record <= upstream_word[31:28] == REC_ENGINE_STATUS;
            end
            if (upstream_word[32]) begin
              owner <= IDLE;
              if (record_first ? upstream_word[31:28] == REC_ENGINE_STATUS : engine_status_record) begin
                engine_status_seen[engine] <= 1'b1;
              end
            end
          end
        end
        default: begin
          if (upstream_accept) begin
            status_word <= status_word + 1'b1;
            if (status_word == 2'd3) begin
              owner <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // port registers and one skid word, so that meas_tready reaches only their
  // load enables
  logic        transfer;
  logic        out_load;
  logic        out_status_last;
  logic        out_clk;
  logic [32:0] skid_word;
  logic        skid_status_last;
  logic        skid_clk;

  assign transfer = meas_tvalid & meas_tready;
  assign out_load = ~meas_tvalid | meas_tready;

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_tvalid <= 1'b0;
      meas_tlast <= 1'b0;
      skid_valid <= 1'b0;
      out_status_last <= 1'b0;
      status_sent <= 1'b0;
    end else begin
      status_sent <= transfer & out_status_last;
      if (out_load) begin
        meas_tvalid <= skid_valid | upstream_accept;
        meas_tlast <= skid_valid ? skid_word[32] : upstream_accept & upstream_word[32];
        out_status_last <= skid_valid ? skid_status_last : upstream_accept & upstream_status_last;
        skid_valid <= 1'b0;
      end else if (upstream_accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  srx_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load & (skid_valid | upstream_accept)),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    meas_tdata <= skid_valid ? skid_word[31:0] : upstream_word[31:0];
  end

  srx_clock_gate u_skid_gate (
    .clk(clk),
    .enable(~out_load & upstream_accept),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= upstream_word;
    skid_status_last <= upstream_status_last;
  end

endmodule
