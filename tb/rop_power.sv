module rop_power;

  rop_tb bench ();

  // The simulator's SAIF counts from time zero to the end of the run, so a window is taken as
  // the difference of two runs that stop at its two ends.
  string  saif_file;
  longint stop_ns;

  initial begin
    if ($value$plusargs("saif=%s", saif_file)) begin
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
    end
  end

  initial begin
    if ($value$plusargs("stop_ns=%d", stop_ns)) begin
      #(stop_ns * 1ns);
      $display("POWER stop_ns %0d", stop_ns);
      $finish;
    end
  end

endmodule
