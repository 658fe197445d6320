module srx_chan
  import srx_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pass_start,
  input  logic [2:0]  pass_index,
  input  logic        pass_corr_valid,
  input  logic [95:0] pass_corr_data,
  output logic        pass_repl_valid,
  output logic [63:0] pass_repl_data,
  input  logic        reg_valid,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_period,
  output logic        rpt_valid,
  output logic [31:0] rpt_data,
  output logic        rpt_last,
  input  logic        rpt_ready,
  input  logic        bist_en,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  output logic [31:0] bist_dout,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // scan chains are stitched after synthesis, and scan_mode only acts at the top's reset synchronizer
  logic unused_scan;

  assign unused_scan = ^{scan_mode, scan_in};
  assign scan_out = '0;

  // Every clock gate is held open while the reset is asserted. The top's reset synchronizer
  // can power up low, so core_rst_n need not fall, and a gated register then sees the reset
  // only at a clock edge.
  logic gates_open;

  assign gates_open = scan_en | ~core_rst_n;

  // root clock gate of the engine
  logic engine_clk;
  logic engine_enable;
  logic engine_busy;

  srx_clock_gate u_engine_gate (
    .clk(core_clk),
    .enable(engine_enable),
    .test_enable(gates_open),
    .gated_clk(engine_clk)
  );

  // strobes and registers
  logic        start_strobe;
  logic        register_strobe;
  logic        period_strobe;
  logic        ready_strobe;
  logic        bist_strobe;
  logic        loop_closed;
  logic [3:0]  code_phase_gain;
  logic [4:0]  code_rate_gain;
  logic [3:0]  carrier_phase_gain;
  logic [4:0]  carrier_rate_gain;
  logic [31:0] frame_start;
  logic [15:0] period_number;
  logic [3:0]  pass_count;
  logic        slot_write;
  logic [2:0]  slot_index;
  logic [2:0]  slot_field;
  logic [31:0] slot_data;

  srx_chan_regs u_regs (
    .core_clk(core_clk),
    .clk(engine_clk),
    .rst_n(core_rst_n),
    .scan_en(gates_open),
    .pass_start(pass_start),
    .reg_valid(reg_valid),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_period(reg_period),
    .rpt_ready(rpt_ready),
    .bist_en(bist_en),
    .engine_busy(engine_busy),
    .engine_enable(engine_enable),
    .start_strobe(start_strobe),
    .register_strobe(register_strobe),
    .period_strobe(period_strobe),
    .ready_strobe(ready_strobe),
    .bist_strobe(bist_strobe),
    .loop_closed(loop_closed),
    .code_phase_gain(code_phase_gain),
    .code_rate_gain(code_rate_gain),
    .carrier_phase_gain(carrier_phase_gain),
    .carrier_rate_gain(carrier_rate_gain),
    .frame_start(frame_start),
    .period_number(period_number),
    .pass_count(pass_count),
    .slot_write(slot_write),
    .slot_index(slot_index),
    .slot_field(slot_field),
    .slot_data(slot_data)
  );

  // pass sequence
  logic [9:0] pass_cycle;
  logic       corr_valid;
  logic       replay_allowed;
  logic       jump_start;
  logic       despread_code_load;
  logic       despread_carrier_load;
  logic       prepare_start;
  logic [2:0] prepare_slot;
  logic       post_start;
  logic [1:0] read_segment;
  logic       segment_valid;
  logic [1:0] segment_index;
  logic       record_ready;
  logic       status_ready;
  logic [7:0] despread_mask;
  logic       pass_busy;
  logic       update_done;
  logic       symbols_done;
  logic       profile_done;
  logic       replay_enable;
  logic [2:0] replay_slot;

  srx_pass_control u_pass (
    .clk(engine_clk),
    .rst_n(core_rst_n),
    .scan_en(gates_open),
    .start_strobe(start_strobe),
    .period_strobe(period_strobe),
    .register_strobe(register_strobe),
    .pass_index(pass_index),
    .pass_corr_valid(pass_corr_valid),
    .pass_count(pass_count),
    .despread_enable(replay_enable),
    .despread_slot(replay_slot),
    .update_done(update_done),
    .symbols_done(symbols_done),
    .profile_done(profile_done),
    .pass_cycle(pass_cycle),
    .corr_valid(corr_valid),
    .replay_allowed(replay_allowed),
    .jump_start(jump_start),
    .despread_code_load(despread_code_load),
    .despread_carrier_load(despread_carrier_load),
    .prepare_start(prepare_start),
    .prepare_slot(prepare_slot),
    .post_start(post_start),
    .read_segment(read_segment),
    .segment_valid(segment_valid),
    .segment_index(segment_index),
    .record_ready(record_ready),
    .status_ready(status_ready),
    .despread_mask(despread_mask),
    .busy(pass_busy)
  );

  // slots, start states and loop update
  logic [9:0]          prepared_chip;
  logic [31:0]         prepared_frac;
  logic [9:0]          prepared_g2_index;
  logic [31:0]         prepared_code_rate;
  logic [31:0]         prepared_carrier_phase;
  logic [31:0]         prepared_carrier_rate;
  logic [9:0]          despread_g1;
  logic [9:0]          despread_g2;
  logic                replay_contiguous;
  logic [9:0]          replay_chip;
  logic [31:0]         replay_frac;
  logic [9:0]          replay_g1;
  logic [9:0]          replay_g2;
  logic [31:0]         replay_code_rate;
  logic [31:0]         replay_carrier_phase;
  logic [31:0]         replay_carrier_rate;
  logic [ACC_BITS-1:0] early_i;
  logic [ACC_BITS-1:0] early_q;
  logic [ACC_BITS-1:0] prompt_i;
  logic [ACC_BITS-1:0] prompt_q;
  logic [ACC_BITS-1:0] late_i;
  logic [ACC_BITS-1:0] late_q;
  logic [15:0]         magnitude_report;
  logic [15:0]         discriminator_report;
  logic                field_request;
  logic [2:0]          field_slot;
  logic [2:0]          field_select;
  logic                field_grant;
  logic [31:0]         field_data;
  logic                tracker_busy;

  srx_tracker u_tracker (
    .clk(engine_clk),
    .rst_n(core_rst_n),
    .scan_en(gates_open),
    .host_write(slot_write),
    .host_slot(slot_index),
    .host_field(slot_field),
    .host_data(slot_data),
    .frame_start(frame_start),
    .loop_closed(loop_closed),
    .code_phase_gain(code_phase_gain),
    .code_rate_gain(code_rate_gain),
    .carrier_phase_gain(carrier_phase_gain),
    .carrier_rate_gain(carrier_rate_gain),
    .prepare_start(prepare_start),
    .prepare_slot(prepare_slot),
    .prepared_chip(prepared_chip),
    .prepared_frac(prepared_frac),
    .prepared_g2_index(prepared_g2_index),
    .prepared_code_rate(prepared_code_rate),
    .prepared_carrier_phase(prepared_carrier_phase),
    .prepared_carrier_rate(prepared_carrier_rate),
    .despread_capture(despread_code_load),
    .despread_g1(despread_g1),
    .despread_g2(despread_g2),
    .replay_enable(replay_enable),
    .replay_slot(replay_slot),
    .replay_contiguous(replay_contiguous),
    .replay_chip(replay_chip),
    .replay_frac(replay_frac),
    .replay_g1(replay_g1),
    .replay_g2(replay_g2),
    .replay_code_rate(replay_code_rate),
    .replay_carrier_phase(replay_carrier_phase),
    .replay_carrier_rate(replay_carrier_rate),
    .segment_valid(segment_valid),
    .segment_index(segment_index),
    .early_i(early_i),
    .early_q(early_q),
    .prompt_i(prompt_i),
    .prompt_q(prompt_q),
    .late_i(late_i),
    .late_q(late_q),
    .update_done(update_done),
    .magnitude_report(magnitude_report),
    .discriminator_report(discriminator_report),
    .read_request(field_request),
    .read_slot(field_slot),
    .read_field(field_select),
    .read_grant(field_grant),
    .read_data(field_data),
    .busy(tracker_busy)
  );

  // despreading
  logic [3:0]  despread_chips;
  logic [3:0]  despread_epochs;
  logic [15:0] despread_carrier_index;
  logic [55:0] wiped_i;
  logic [55:0] wiped_q;

  srx_code_nco #(
    .HAS_JUMP(1'b1)
  ) u_code_nco (
    .clk(engine_clk),
    .rst_n(core_rst_n),
    .jump_start(jump_start),
    .jump_g1_index(prepared_chip),
    .jump_g2_index(prepared_g2_index),
    .load(despread_code_load),
    .load_lfsr(1'b0),
    .load_chip(prepared_chip),
    .load_frac(prepared_frac),
    .load_rate(prepared_code_rate),
    .load_g1(10'd0),
    .load_g2(10'd0),
    .g1_state(despread_g1),
    .g2_state(despread_g2),
    .chips(despread_chips),
    .epochs(despread_epochs)
  );

  srx_carrier_nco u_carrier_nco (
    .clk(engine_clk),
    .load(despread_carrier_load),
    .load_phase(prepared_carrier_phase),
    .load_rate(prepared_carrier_rate),
    .index(despread_carrier_index)
  );

  srx_wipeoff u_wipeoff (
    .clk(engine_clk),
    .scan_en(gates_open),
    .corr_valid(corr_valid),
    .pass_corr_data(pass_corr_data),
    .carrier_index(despread_carrier_index),
    .wiped_i(wiped_i),
    .wiped_q(wiped_q)
  );

  logic [1:0]          amplitude_segment;
  logic [ACC_BITS-1:0] amplitude_i;
  logic [ACC_BITS-1:0] amplitude_q;
  logic [1:0]          epoch_count;
  logic [10:0]         segment_length [3];
  logic                profile_valid;
  logic [23:0]         profile_sum;

  srx_correlator u_correlator (
    .clk(engine_clk),
    .rst_n(core_rst_n),
    .pass_cycle(pass_cycle),
    .wiped_i(wiped_i),
    .wiped_q(wiped_q),
    .chips(despread_chips),
    .epochs(despread_epochs),
    .read_segment(read_segment),
    .early_i(early_i),
    .early_q(early_q),
    .prompt_i(prompt_i),
    .prompt_q(prompt_q),
    .late_i(late_i),
    .late_q(late_q),
    .amplitude_segment(amplitude_segment),
    .amplitude_i(amplitude_i),
    .amplitude_q(amplitude_q),
    .epoch_count(epoch_count),
    .segment_length(segment_length),
    .profile_start(post_start),
    .profile_valid(profile_valid),
    .profile_sum(profile_sum),
    .profile_done(profile_done)
  );

  // replica of the previous pass's tower
  logic regenerator_busy;

  srx_regenerator u_regenerator (
    .clk(engine_clk),
    .rst_n(core_rst_n),
    .pass_cycle(pass_cycle),
    .replay_enable(replay_enable && replay_allowed),
    .replay_chip(replay_chip),
    .replay_frac(replay_frac),
    .replay_code_rate(replay_code_rate),
    .replay_g1(replay_g1),
    .replay_g2(replay_g2),
    .replay_carrier_phase(replay_carrier_phase),
    .replay_carrier_rate(replay_carrier_rate),
    .divide_start(post_start),
    .amplitude_segment(amplitude_segment),
    .amplitude_i(amplitude_i),
    .amplitude_q(amplitude_q),
    .segment_length(segment_length),
    .busy(regenerator_busy),
    .pass_repl_valid(pass_repl_valid),
    .pass_repl_data(pass_repl_data)
  );

  // soft symbols
  logic        block_ready;
  logic [4:0]  block_position;
  logic [15:0] block_sequence;
  logic        memory_request;
  logic [7:0]  memory_address;
  logic        memory_last;
  logic        memory_grant;
  logic        memory_valid;
  logic [31:0] memory_data;
  logic        demodulator_busy;

  srx_demodulator u_demodulator (
    .clk(engine_clk),
    .rst_n(core_rst_n),
    .scan_en(gates_open),
    .restart(slot_write && (slot_field == SLOT_CTRL[2:0])),
    .restart_slot(slot_index),
    .restart_position(slot_data[20:16]),
    .segment_valid(segment_valid),
    .segment_index(segment_index),
    .prompt_i(prompt_i),
    .prompt_q(prompt_q),
    .slot_enable(replay_enable),
    .slot(replay_slot),
    .contiguous(replay_contiguous),
    .epoch_count(epoch_count),
    .symbols_done(symbols_done),
    .block_ready(block_ready),
    .block_position(block_position),
    .block_sequence(block_sequence),
    .read_request(memory_request),
    .read_address(memory_address),
    .read_last(memory_last),
    .read_grant(memory_grant),
    .read_valid(memory_valid),
    .read_data(memory_data),
    .bist_strobe(bist_strobe),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_dout(bist_dout),
    .busy(demodulator_busy)
  );

  // records
  logic reporter_busy;

  srx_reporter u_reporter (
    .clk(engine_clk),
    .rst_n(core_rst_n),
    .scan_en(gates_open),
    .ready_strobe(ready_strobe),
    .period_number(period_number),
    .record_ready(record_ready),
    .record_slot(replay_slot),
    .record_epochs(epoch_count),
    .record_magnitude(magnitude_report),
    .record_discriminator(discriminator_report),
    .profile_load(profile_valid && replay_enable),
    .profile_sum(profile_sum),
    .record_block(block_ready),
    .record_position(block_position),
    .record_sequence(block_sequence),
    .status_ready(status_ready),
    .despread_mask(despread_mask),
    .field_request(field_request),
    .field_slot(field_slot),
    .field_select(field_select),
    .field_grant(field_grant),
    .field_data(field_data),
    .memory_request(memory_request),
    .memory_address(memory_address),
    .memory_last(memory_last),
    .memory_grant(memory_grant),
    .memory_valid(memory_valid),
    .memory_data(memory_data),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .busy(reporter_busy)
  );

  assign engine_busy = pass_busy || tracker_busy || regenerator_busy || demodulator_busy || reporter_busy;

endmodule
