module srx_powerup_tb;

  timeunit 1ps;
  timeprecision 100fs;

  srx_tb bench ();

  // The core reset synchronizer powers up asserted, so core_rst_n of the partitions never
  // falls. REF_SAMPLE of engine 0, slot 0 powers up with the value that a random start of the
  // top's gate simulation gave it, and the workload never writes it.
  initial begin
    bench.dut.u_core_reset.u_sync.stage1 = 1'b0;
    bench.dut.u_core_reset.u_sync.q = 1'b0;
    bench.dut.u_chan0.u_tracker.g_slot[0].reference = 32'hc8fe_f6f9;
  end

endmodule
