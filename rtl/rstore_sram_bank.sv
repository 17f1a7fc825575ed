// Data bank wrapper

module rstore_sram_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_fail
);

  logic rst;
  (* keep *) logic bist_sel_q;
  logic bist_last;
  logic bist_read;
  logic bist_write;
  logic [7:0] bist_addr;
  logic [127:0] bist_wdata;
  logic macro_ce;
  logic macro_we;
  logic [7:0] macro_addr;
  logic [127:0] macro_wdata;
  logic macro_clock;

  assign rst = !rst_n;

  // Hold the test select
  always_ff @(posedge clk) begin
    if (rst)
      bist_sel_q <= 1'b0;
    else
      bist_sel_q <= bist_start || (bist_sel_q && !bist_last);
  end

  assign bist_busy = bist_sel_q;

  rstore_bist #(
    .ADDR_BITS(8),
    .DATA_BITS(128)
  ) u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .start(bist_start),
    .run(bist_sel_q),
    .last(bist_last),
    .mem_read(bist_read),
    .mem_write(bist_write),
    .mem_addr(bist_addr),
    .mem_wdata(bist_wdata),
    .mem_rdata(rdata),
    .done(bist_done),
    .fail(bist_fail)
  );

  // Steer the macro inputs
  assign macro_ce = bist_sel_q ? (bist_read || bist_write) : ce;
  assign macro_we = bist_sel_q ? bist_write : we;
  assign macro_addr = bist_sel_q ? bist_addr : addr;
  assign macro_wdata = bist_sel_q ? bist_wdata : wdata;

  // Clock the macro only when it is accessed
  rstore_clock_gate u_gate (
    .clk(clk),
    .enable(macro_ce),
    .test_enable(test_mode),
    .gclk(macro_clock)
  );

  fakeram_256x128 u_macro (
    .clk(macro_clock),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(rdata)
  );

  // Start the checks at the first reset
  // The core reset reaches a slice through plain retiming flops two clock edges after power-up, and the unit's
  // state and its clock gates' latches are arbitrary until then.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // Check the gated clock
  // Ticks alternate between the two edges of the wrapper's clock, so a rising edge is always followed by the falling
  // edge of the same pulse. The enable is sampled just before the rising edge and the gated clock in the high phase
  // after it.
  a_clocked: assert property (@(edge clk) disable iff (!rst_n || !reset_seen || test_mode)
    !clk |=> (macro_clock == $past(macro_ce)));

  // Check that the test select changes only while the unit leaves the macro idle
  // The select's own path through the steering muxes is timed in mbist, where the engine's first write follows it.
  a_select_idle: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (bist_sel_q != $past(bist_sel_q)) |-> !ce);

endmodule
