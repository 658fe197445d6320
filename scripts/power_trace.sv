`timescale 1ns/1ps
module power_trace;
  srx_tb bench ();

  // value changes of the design over one window of a bench run; the run ends with the window
  initial begin
    real from_ns;
    real to_ns;
    string file;
    if ($value$plusargs("trace_from_ns=%f", from_ns) && $value$plusargs("trace_to_ns=%f", to_ns)
        && $value$plusargs("trace_file=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("TRACE %0.0f ns to %0.0f ns in %s", from_ns, to_ns, file);
      $finish;
    end
  end
endmodule
