// Clock gate by its enable

// Stand in for the kit's gate in the proof and the lint
// The gate is modelled by its enable, which its latch passes on to the next edge, so two copies whose enables agree
// at every step of the proof pass the same edges.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  /* verilator lint_off UNUSEDSIGNAL */
  input CLK;
  /* verilator lint_on UNUSEDSIGNAL */

  assign GCLK = ENA | SE;
endmodule
