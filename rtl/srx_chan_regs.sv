module srx_chan_regs
  import srx_pkg::*;
(
  input  logic        core_clk,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic        reg_valid,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_period,
  input  logic        rpt_ready,
  input  logic        bist_en,
  input  logic        engine_busy,
  output logic        engine_enable,
  output logic        start_strobe,
  output logic        register_strobe,
  output logic        period_strobe,
  output logic        ready_strobe,
  output logic        bist_strobe,
  output logic        loop_closed,
  output logic [3:0]  code_phase_gain,
  output logic [4:0]  code_rate_gain,
  output logic [3:0]  carrier_phase_gain,
  output logic [4:0]  carrier_rate_gain,
  output logic [31:0] frame_start,
  output logic [15:0] period_number,
  output logic [3:0]  pass_count,
  output logic        slot_write,
  output logic [2:0]  slot_index,
  output logic [2:0]  slot_field,
  output logic [31:0] slot_data
);

  // strobe registers on the ungated clock
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_strobe <= 1'b0;
      register_strobe <= 1'b0;
      period_strobe <= 1'b0;
      ready_strobe <= 1'b0;
      bist_strobe <= 1'b0;
    end else begin
      start_strobe <= pass_start;
      register_strobe <= reg_valid;
      period_strobe <= reg_period;
      ready_strobe <= rpt_ready;
      bist_strobe <= bist_en;
    end
  end

  // register port, captured one cycle after its strobe and written the cycle after
  logic        port_clk;
  logic [11:0] address;
  logic [31:0] data;
  logic        write;

  assign engine_enable = start_strobe || register_strobe || period_strobe || bist_strobe || write || engine_busy;

  srx_clock_gate u_port_gate (
    .clk(clk),
    .enable(register_strobe),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    address <= reg_addr;
    data <= reg_wdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= register_strobe;
    end
  end

  // decode
  logic write_loop;
  logic write_frame_start;
  logic write_period;

  assign write_loop = write && (address == REG_LOOP);
  assign write_frame_start = write && (address == REG_FRAME_START);
  assign write_period = write && (address == REG_PERIOD);
  assign slot_write = write && (address[11:7] == REG_SLOT_BASE[11:7]) && (address[3:0] <= SLOT_CARR_RATE);
  assign slot_index = address[6:4];
  assign slot_field = address[2:0];
  assign slot_data = data;

  // engine registers
  logic loop_clk;
  logic frame_clk;
  logic period_clk;

  srx_clock_gate u_loop_gate (
    .clk(clk),
    .enable(write_loop),
    .test_enable(scan_en),
    .gated_clk(loop_clk)
  );

  srx_clock_gate u_frame_gate (
    .clk(clk),
    .enable(write_frame_start),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  srx_clock_gate u_period_gate (
    .clk(clk),
    .enable(write_period),
    .test_enable(scan_en),
    .gated_clk(period_clk)
  );

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_closed <= 1'b0;
      carrier_rate_gain <= '0;
      carrier_phase_gain <= '0;
      code_rate_gain <= '0;
      code_phase_gain <= '0;
    end else begin
      loop_closed <= data[31];
      carrier_rate_gain <= data[20:16];
      carrier_phase_gain <= data[15:12];
      code_rate_gain <= data[8:4];
      code_phase_gain <= data[3:0];
    end
  end


  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= '0;
    end else begin
      frame_start <= data;
    end
  end

  always_ff @(posedge period_clk or negedge rst_n) begin
    if (!rst_n) begin
      period_number <= '0;
      pass_count <= '0;
    end else begin
      period_number <= data[15:0];
      pass_count <= data[19:16];
    end
  end

endmodule
