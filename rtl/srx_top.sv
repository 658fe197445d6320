module srx_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [7:0]  adc_data_i,
  input  logic [7:0]  adc_data_q,
  input  logic        adc_data_valid,
  input  logic [31:0] cfg_tdata,
  input  logic [3:0]  cfg_tkeep,
  input  logic        cfg_tlast,
  input  logic        cfg_tvalid,
  output logic        cfg_tready,
  output logic [31:0] meas_tdata,
  output logic [3:0]  meas_tkeep,
  output logic        meas_tlast,
  output logic        meas_tvalid,
  input  logic        meas_tready,
  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  output logic [63:0] bist_dout,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [47:0] scan_in,
  output logic [47:0] scan_out
);

  // resets
  logic core_rst_sync_n;
  logic adc_from_core_rst_n;
  logic adc_from_adc_rst_n;
  logic adc_side_rst_n;
  logic adc_running;
  logic adc_clear;

  srx_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  srx_reset_sync u_adc_core_reset (
    .clk(adc_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(adc_from_core_rst_n)
  );

  srx_reset_sync u_adc_reset (
    .clk(adc_clk),
    .rst_n(adc_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(adc_from_adc_rst_n)
  );

  assign adc_side_rst_n = adc_from_core_rst_n & adc_from_adc_rst_n;

  // the adc side reads as held in reset until it is seen running after a core
  // reset, so only a later adc reset raises the adc reset flag
  srx_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_adc_state_sync (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .d(adc_from_adc_rst_n),
    .q(adc_running)
  );

  assign adc_clear = ~adc_running;

  // capture
  logic        bist_active;
  logic [10:0] epoch_offset;
  logic        spectrum_invert;
  logic        bank_take;
  logic        take_bank;
  logic        bank_release;
  logic        frame_ready;
  logic        frame_bank;
  logic [31:0] frame_first_sample;
  logic [15:0] frame_period;
  logic        capture_write_valid;
  logic        capture_write_bank;
  logic [8:0]  capture_write_word;
  logic [63:0] capture_write_data;
  logic        event_overrun;
  logic        event_bist_loss;
  logic        event_frame_lost;
  logic        event_adc_reset;

  srx_adc_capture u_capture (
    .adc_clk(adc_clk),
    .adc_side_rst_n(adc_side_rst_n),
    .adc_data_i(adc_data_i),
    .adc_data_q(adc_data_q),
    .adc_data_valid(adc_data_valid),
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .adc_clear(adc_clear),
    .scan_en(scan_en),
    .bist_active(bist_active),
    .epoch_offset(epoch_offset),
    .spectrum_invert(spectrum_invert),
    .bank_take(bank_take),
    .take_bank(take_bank),
    .bank_release(bank_release),
    .frame_ready(frame_ready),
    .frame_bank(frame_bank),
    .frame_first_sample(frame_first_sample),
    .frame_period(frame_period),
    .write_valid(capture_write_valid),
    .write_bank(capture_write_bank),
    .write_word(capture_write_word),
    .write_data(capture_write_data),
    .event_overrun(event_overrun),
    .event_bist_loss(event_bist_loss),
    .event_frame_lost(event_frame_lost),
    .event_adc_reset(event_adc_reset)
  );

  // bist port
  logic        bist_mode;
  logic        bist_guard;
  logic        bist_request;
  logic        bist_request_write;
  logic        bist_request_read;
  logic [3:0]  bist_request_select;
  logic [7:0]  bist_request_address;
  logic [63:0] bist_request_data;
  logic [63:0] bist_request_mask;
  logic [63:0] raw_bist_data;
  logic [47:0] residual_bist_data;
  logic [3:0]       part_bist_en;
  logic [3:0]       part_bist_men;
  logic [3:0]       part_bist_wen;
  logic [3:0]       part_bist_ren;
  logic [3:0][7:0]  part_bist_addr;
  logic [3:0][31:0] part_bist_din;
  logic [3:0][31:0] part_bist_bm;
  logic [3:0][31:0] part_bist_dout;

  srx_bist_port u_bist (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_dout(bist_dout),
    .bist_mode(bist_mode),
    .bist_guard(bist_guard),
    .bist_active(bist_active),
    .request(bist_request),
    .request_write(bist_request_write),
    .request_read(bist_request_read),
    .request_select(bist_request_select),
    .request_address(bist_request_address),
    .request_data(bist_request_data),
    .request_mask(bist_request_mask),
    .raw_read_data(raw_bist_data),
    .residual_read_data(residual_bist_data),
    .part_bist_en(part_bist_en),
    .part_bist_men(part_bist_men),
    .part_bist_wen(part_bist_wen),
    .part_bist_ren(part_bist_ren),
    .part_bist_addr(part_bist_addr),
    .part_bist_din(part_bist_din),
    .part_bist_bm(part_bist_bm),
    .part_bist_dout(part_bist_dout)
  );

  // configuration
  logic        apply_start;
  logic        apply_busy;
  logic        apply_valid;
  logic [3:0]  apply_target;
  logic [11:0] apply_index;
  logic [31:0] apply_data;
  logic        event_malformed;

  srx_cfg_receiver u_cfg (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .cfg_tdata(cfg_tdata),
    .cfg_tkeep(cfg_tkeep),
    .cfg_tlast(cfg_tlast),
    .cfg_tvalid(cfg_tvalid),
    .cfg_tready(cfg_tready),
    .apply_start(apply_start),
    .apply_busy(apply_busy),
    .apply_valid(apply_valid),
    .apply_target(apply_target),
    .apply_index(apply_index),
    .apply_data(apply_data),
    .event_malformed(event_malformed)
  );

  // sequencer
  logic [3:0]       reg_valid;
  logic [3:0][11:0] reg_addr;
  logic [3:0][31:0] reg_wdata;
  logic [3:0]       reg_period;
  logic [3:0]       pass_start;
  logic [3:0][2:0]  pass_index;
  logic             raw_read_valid;
  logic             raw_read_bank;
  logic             res_read_valid;
  logic             res_read_bank;
  logic [8:0]       read_word;
  logic             res_write_valid;
  logic             res_write_bank;
  logic [8:0]       res_write_word;
  logic             hub_active;
  logic             source_raw;
  logic             corrected_valid;
  logic             corrected_pad;
  logic             replica_expected;
  logic [3:0]       engine_status_seen;
  logic             engine_status_clear;
  logic             status_valid;
  logic [3:0][31:0] status_words;
  logic             status_taken;
  logic             status_sent;

  srx_pass_sequencer u_sequencer (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .frame_ready(frame_ready),
    .frame_bank(frame_bank),
    .frame_first_sample(frame_first_sample),
    .frame_period(frame_period),
    .bank_take(bank_take),
    .take_bank(take_bank),
    .bank_release(bank_release),
    .bist_active(bist_active),
    .event_overrun(event_overrun),
    .event_bist_loss(event_bist_loss),
    .event_frame_lost(event_frame_lost),
    .event_adc_reset(event_adc_reset),
    .event_malformed(event_malformed),
    .apply_start(apply_start),
    .apply_busy(apply_busy),
    .apply_valid(apply_valid),
    .apply_target(apply_target),
    .apply_index(apply_index),
    .apply_data(apply_data),
    .epoch_offset(epoch_offset),
    .spectrum_invert(spectrum_invert),
    .reg_valid(reg_valid),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_period(reg_period),
    .pass_start(pass_start),
    .pass_index(pass_index),
    .raw_read_valid(raw_read_valid),
    .raw_read_bank(raw_read_bank),
    .res_read_valid(res_read_valid),
    .res_read_bank(res_read_bank),
    .read_word(read_word),
    .res_write_valid(res_write_valid),
    .res_write_bank(res_write_bank),
    .res_write_word(res_write_word),
    .hub_active(hub_active),
    .source_raw(source_raw),
    .corrected_valid(corrected_valid),
    .corrected_pad(corrected_pad),
    .replica_expected(replica_expected),
    .engine_status_seen(engine_status_seen),
    .engine_status_clear(engine_status_clear),
    .status_valid(status_valid),
    .status_words(status_words),
    .status_taken(status_taken),
    .status_sent(status_sent)
  );

  // raw slot buffer
  logic [63:0] raw_word;

  srx_raw_buffer u_raw (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .write_valid(capture_write_valid),
    .write_bank(capture_write_bank),
    .write_word(capture_write_word),
    .write_data(capture_write_data),
    .read_valid(raw_read_valid),
    .read_bank(raw_read_bank),
    .read_word(read_word),
    .read_data(raw_word),
    .bist_mode(bist_mode),
    .bist_guard(bist_guard),
    .bist_gates_open(bist_active),
    .bist_request(bist_request),
    .bist_write(bist_request_write),
    .bist_read(bist_request_read),
    .bist_select(bist_request_select),
    .bist_address(bist_request_address),
    .bist_data(bist_request_data),
    .bist_mask(bist_request_mask),
    .bist_read_data(raw_bist_data)
  );

  // residual buffer
  logic [95:0] residual_word;
  logic [95:0] corrected_word;

  srx_residual_buffer u_residual (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .write_valid(res_write_valid),
    .write_bank(res_write_bank),
    .write_word(res_write_word),
    .write_data(corrected_word),
    .read_valid(res_read_valid),
    .read_bank(res_read_bank),
    .read_word(read_word),
    .read_data(residual_word),
    .bist_mode(bist_mode),
    .bist_guard(bist_guard),
    .bist_gates_open(bist_active),
    .bist_request(bist_request),
    .bist_write(bist_request_write),
    .bist_read(bist_request_read),
    .bist_select(bist_request_select),
    .bist_address(bist_request_address),
    .bist_data(bist_request_data[47:0]),
    .bist_mask(bist_request_mask[47:0]),
    .bist_read_data(residual_bist_data)
  );

  // canceller
  logic [3:0]       pass_repl_valid;
  logic [3:0][63:0] pass_repl_data;
  logic [3:0]       pass_corr_valid;
  logic [3:0][95:0] pass_corr_data;

  srx_canceller u_canceller (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .hub_active(hub_active),
    .source_raw(source_raw),
    .corrected_valid(corrected_valid),
    .corrected_pad(corrected_pad),
    .replica_expected(replica_expected),
    .raw_word(raw_word),
    .residual_word(residual_word),
    .replica_valid(pass_repl_valid),
    .replica_data(pass_repl_data),
    .corrected_word(corrected_word),
    .corr_valid(pass_corr_valid),
    .corr_data(pass_corr_data)
  );

  // measurement stream
  logic [3:0]       rpt_valid;
  logic [3:0][31:0] rpt_data;
  logic [3:0]       rpt_last;
  logic [3:0]       rpt_ready;

  srx_meas_transmitter u_meas (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .rpt_ready(rpt_ready),
    .meas_tdata(meas_tdata),
    .meas_tlast(meas_tlast),
    .meas_tvalid(meas_tvalid),
    .meas_tready(meas_tready),
    .status_valid(status_valid),
    .status_words(status_words),
    .status_taken(status_taken),
    .status_sent(status_sent),
    .engine_status_clear(engine_status_clear),
    .engine_status_seen(engine_status_seen)
  );

  assign meas_tkeep = 4'hf;

  // channel partitions
  srx_chan u_chan0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .pass_start(pass_start[0]),
    .pass_index(pass_index[0]),
    .pass_corr_valid(pass_corr_valid[0]),
    .pass_corr_data(pass_corr_data[0]),
    .pass_repl_valid(pass_repl_valid[0]),
    .pass_repl_data(pass_repl_data[0]),
    .reg_valid(reg_valid[0]),
    .reg_addr(reg_addr[0]),
    .reg_wdata(reg_wdata[0]),
    .reg_period(reg_period[0]),
    .rpt_valid(rpt_valid[0]),
    .rpt_data(rpt_data[0]),
    .rpt_last(rpt_last[0]),
    .rpt_ready(rpt_ready[0]),
    .bist_en(part_bist_en[0]),
    .bist_addr(part_bist_addr[0]),
    .bist_din(part_bist_din[0]),
    .bist_bm(part_bist_bm[0]),
    .bist_men(part_bist_men[0]),
    .bist_wen(part_bist_wen[0]),
    .bist_ren(part_bist_ren[0]),
    .bist_dout(part_bist_dout[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0])
  );

  srx_chan u_chan1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .pass_start(pass_start[1]),
    .pass_index(pass_index[1]),
    .pass_corr_valid(pass_corr_valid[1]),
    .pass_corr_data(pass_corr_data[1]),
    .pass_repl_valid(pass_repl_valid[1]),
    .pass_repl_data(pass_repl_data[1]),
    .reg_valid(reg_valid[1]),
    .reg_addr(reg_addr[1]),
    .reg_wdata(reg_wdata[1]),
    .reg_period(reg_period[1]),
    .rpt_valid(rpt_valid[1]),
    .rpt_data(rpt_data[1]),
    .rpt_last(rpt_last[1]),
    .rpt_ready(rpt_ready[1]),
    .bist_en(part_bist_en[1]),
    .bist_addr(part_bist_addr[1]),
    .bist_din(part_bist_din[1]),
    .bist_bm(part_bist_bm[1]),
    .bist_men(part_bist_men[1]),
    .bist_wen(part_bist_wen[1]),
    .bist_ren(part_bist_ren[1]),
    .bist_dout(part_bist_dout[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  srx_chan u_chan2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .pass_start(pass_start[2]),
    .pass_index(pass_index[2]),
    .pass_corr_valid(pass_corr_valid[2]),
    .pass_corr_data(pass_corr_data[2]),
    .pass_repl_valid(pass_repl_valid[2]),
    .pass_repl_data(pass_repl_data[2]),
    .reg_valid(reg_valid[2]),
    .reg_addr(reg_addr[2]),
    .reg_wdata(reg_wdata[2]),
    .reg_period(reg_period[2]),
    .rpt_valid(rpt_valid[2]),
    .rpt_data(rpt_data[2]),
    .rpt_last(rpt_last[2]),
    .rpt_ready(rpt_ready[2]),
    .bist_en(part_bist_en[2]),
    .bist_addr(part_bist_addr[2]),
    .bist_din(part_bist_din[2]),
    .bist_bm(part_bist_bm[2]),
    .bist_men(part_bist_men[2]),
    .bist_wen(part_bist_wen[2]),
    .bist_ren(part_bist_ren[2]),
    .bist_dout(part_bist_dout[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  srx_chan u_chan3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .pass_start(pass_start[3]),
    .pass_index(pass_index[3]),
    .pass_corr_valid(pass_corr_valid[3]),
    .pass_corr_data(pass_corr_data[3]),
    .pass_repl_valid(pass_repl_valid[3]),
    .pass_repl_data(pass_repl_data[3]),
    .reg_valid(reg_valid[3]),
    .reg_addr(reg_addr[3]),
    .reg_wdata(reg_wdata[3]),
    .reg_period(reg_period[3]),
    .rpt_valid(rpt_valid[3]),
    .rpt_data(rpt_data[3]),
    .rpt_last(rpt_last[3]),
    .rpt_ready(rpt_ready[3]),
    .bist_en(part_bist_en[3]),
    .bist_addr(part_bist_addr[3]),
    .bist_din(part_bist_din[3]),
    .bist_bm(part_bist_bm[3]),
    .bist_men(part_bist_men[3]),
    .bist_wen(part_bist_wen[3]),
    .bist_ren(part_bist_ren[3]),
    .bist_dout(part_bist_dout[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  // the top's own chains are stitched by the flow
  logic scan_unused;

  assign scan_unused = ^scan_in[srx_pkg::TOP_CHAINS-1:srx_pkg::ENGINES*srx_pkg::PART_CHAINS];
  assign scan_out[srx_pkg::TOP_CHAINS-1:srx_pkg::ENGINES*srx_pkg::PART_CHAINS] = '0;

endmodule
