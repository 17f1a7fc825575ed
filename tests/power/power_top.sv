// Power activity capture

`timescale 1ns / 1ps

module power_top;

  rstore_tb bench ();

  string saif;
  real stop_ns;

  // Trace and stop on request
  // A SAIF trace counts toggles from the start of the run, so a window is taken as the difference of two runs that
  // stop at its two edges.
  initial begin
    if ($value$plusargs("saif=%s", saif)) begin
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
    end
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("power_top: stopped at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
