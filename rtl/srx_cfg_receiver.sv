module srx_cfg_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] cfg_tdata,
  input  logic [3:0]  cfg_tkeep,
  input  logic        cfg_tlast,
  input  logic        cfg_tvalid,
  output logic        cfg_tready,
  input  logic        apply_start,
  output logic        apply_busy,
  output logic        apply_valid,
  output logic [3:0]  apply_target,
  output logic [11:0] apply_index,
  output logic [31:0] apply_data,
  output logic        event_malformed
);

  import srx_pkg::*;

  typedef enum logic [1:0] {
    HEADER,
    DATA,
    SKIP
  } state_t;

  // port registers
  logic        accept;
  logic        beat_valid;
  logic        beat_clk;
  logic [31:0] beat_data;
  logic [3:0]  beat_keep;
  logic        beat_last;

  assign accept = cfg_tvalid & cfg_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  srx_clock_gate u_beat_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= cfg_tdata;
    beat_keep <= cfg_tkeep;
    beat_last <= cfg_tlast;
  end

  // packet parser
  state_t      state;
  logic [3:0]  target;
  logic [11:0] index;
  logic [4:0]  beats_left;
  logic        packet_bad;
  logic [5:0]  write_pointer;
  logic [5:0]  commit_pointer;
  logic [5:0]  head_pointer;
  logic [5:0]  apply_limit;

  logic header_good;
  logic keep_good;
  logic final_beat;
  logic store;
  logic commit;
  logic rollback;
  logic [5:0] used;

  // Ready is tested against the free entries only ahead of a header. Within a packet it stays
  // 1 up to its TLAST, and the header's test leaves room for every beat that a packet can store.
  // The test counts the beats that are still on their way to the queue.
  logic packet_open;
  logic [5:0] used_ahead;
  logic fits;
  logic fits_after_beat;

  assign used_ahead = used + {5'd0, store};
  assign fits = used_ahead <= 6'(CFG_QUEUE_DEPTH - CFG_MAX_BEATS);
  assign fits_after_beat = used_ahead < 6'(CFG_QUEUE_DEPTH - CFG_MAX_BEATS);

  assign keep_good = beat_keep == 4'hf;
  assign header_good = beat_data[31:24] == CFG_PACKET_TYPE && beat_data[15:12] == 4'd0 &&
                       (beat_data[23:20] <= CFG_TARGET_TOP || beat_data[23:20] == CFG_TARGET_ALL) && keep_good;
  assign final_beat = beats_left == 5'd1;
  assign store = beat_valid && state == DATA;
  assign commit = store && beat_last && final_beat && keep_good && !packet_bad;
  assign rollback = store && (beat_last || final_beat) && !commit;
  assign used = write_pointer - head_pointer;

  // The parser and the queue pointers run for a beat, a transfer, an apply, the cycle after a
  // malformed packet, a ready register that has yet to follow the queue, and in reset.
  logic ready_change;
  logic control_clk;

  assign ready_change = cfg_tready != (packet_open || fits);

  srx_clock_gate u_control_gate (
    .clk(clk),
    .enable(beat_valid || accept || event_malformed || ready_change || apply_start || apply_busy || apply_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      packet_bad <= 1'b0;
      beats_left <= '0;
      write_pointer <= '0;
      commit_pointer <= '0;
      event_malformed <= 1'b0;
      cfg_tready <= 1'b0;
      packet_open <= 1'b0;
    end else begin
      event_malformed <= 1'b0;
      if (accept) begin
        packet_open <= !cfg_tlast;
        cfg_tready <= !cfg_tlast || fits_after_beat;
      end else begin
        cfg_tready <= packet_open || fits;
      end

      if (beat_valid) begin
        case (state)
          HEADER: begin
            if (!header_good || beat_last) begin
              event_malformed <= 1'b1;
              state <= beat_last ? HEADER : SKIP;
            end else begin
              packet_bad <= 1'b0;
              beats_left <= {1'b0, beat_data[19:16]} + 1'b1;
              state <= DATA;
            end
          end
          DATA: begin
            write_pointer <= write_pointer + 1'b1;
            beats_left <= beats_left - 1'b1;
            packet_bad <= packet_bad | !keep_good;
            if (commit) begin
              commit_pointer <= write_pointer + 1'b1;
              state <= HEADER;
            end else if (rollback) begin
              write_pointer <= commit_pointer;
              event_malformed <= 1'b1;
              state <= beat_last ? HEADER : SKIP;
            end
          end
          default: begin
            if (beat_last) begin
              state <= HEADER;
            end
          end
        endcase
      end
    end
  end

  // header fields
  logic header_clk;

  srx_clock_gate u_header_gate (
    .clk(clk),
    .enable(beat_valid),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (state == HEADER) begin
      target <= beat_data[23:20];
      index <= beat_data[11:0];
    end else begin
      index <= index + 1'b1;
    end
  end

  // staging queue of target, index and data
  logic [31:0][47:0] queue;

  for (genvar entry = 0; entry < CFG_QUEUE_DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [47:0] word;

    srx_clock_gate u_gate (
      .clk(clk),
      .enable(store && write_pointer[4:0] == 5'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {target, index, beat_data};
    end

    assign queue[entry] = word;
  end

  // applying complete packets at a period start
  logic pop;
  logic apply_clk;

  assign pop = apply_busy && head_pointer != apply_limit;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_busy <= 1'b0;
      apply_valid <= 1'b0;
      apply_limit <= '0;
      head_pointer <= '0;
    end else begin
      apply_valid <= pop;
      if (apply_start) begin
        apply_busy <= 1'b1;
        apply_limit <= commit_pointer;
      end else if (!pop) begin
        apply_busy <= 1'b0;
      end
      if (pop) begin
        head_pointer <= head_pointer + 1'b1;
      end
    end
  end

  srx_clock_gate u_apply_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(apply_clk)
  );

  always_ff @(posedge apply_clk) begin
    {apply_target, apply_index, apply_data} <= queue[head_pointer[4:0]];
  end

  queue_never_overflows : assert property (@(posedge clk) disable iff (!rst_n) store |-> used < 6'd32)
    else $error("configuration queue overflow");

endmodule
