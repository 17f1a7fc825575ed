// Register file wrapper

module rstore_sram_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        read_clock_enable,
  input  logic        write_clock_enable,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_fail
);

  logic rst;
  (* keep *) logic bist_sel_q;
  logic bist_last;
  logic bist_read;
  logic bist_write;
  logic [5:0] bist_addr;
  logic [63:0] bist_wdata;
  logic macro_ren;
  logic [5:0] macro_raddr;
  logic macro_wen;
  logic [5:0] macro_waddr;
  logic [63:0] macro_wdata;
  logic read_gate_enable;
  logic write_gate_enable;
  logic read_clock;
  logic write_clock;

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
    .ADDR_BITS(6),
    .DATA_BITS(64)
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
  assign macro_ren = bist_sel_q ? bist_read : ren;
  assign macro_raddr = bist_sel_q ? bist_addr : raddr;
  assign macro_wen = bist_sel_q ? bist_write : wen;
  assign macro_waddr = bist_sel_q ? bist_addr : waddr;
  assign macro_wdata = bist_sel_q ? bist_wdata : wdata;

  // Clock each port only when it is accessed
  // The unit's clock enables may open a port in more cycles than it is accessed, when the access itself is decided
  // too late in the cycle for the gate.
  assign read_gate_enable = bist_sel_q ? bist_read : read_clock_enable;
  assign write_gate_enable = bist_sel_q ? bist_write : write_clock_enable;

  rstore_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_gate_enable),
    .test_enable(test_mode),
    .gclk(read_clock)
  );

  rstore_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_gate_enable),
    .test_enable(test_mode),
    .gclk(write_clock)
  );

  fakeregfile_64x64 u_macro (
    .rclk(read_clock),
    .ren_in(macro_ren),
    .raddr_in(macro_raddr),
    .rdata_out(rdata),
    .wclk(write_clock),
    .wen_in(macro_wen),
    .waddr_in(macro_waddr),
    .wdata_in(macro_wdata),
    .wmask_in({64{1'b1}})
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

  // Check the gated clocks
  // Ticks alternate between the two edges of the wrapper's clock, which may itself be gated, so a rising edge is
  // always followed by the falling edge of the same pulse. The enable is sampled just before the rising edge and the
  // gated clock in the high phase after it.
  a_read_clocked: assert property (@(edge clk) disable iff (!rst_n || !reset_seen || test_mode)
    (!clk && macro_ren) |=> read_clock);
  a_read_gated: assert property (@(edge clk) disable iff (!rst_n || !reset_seen || test_mode)
    (!clk && !read_gate_enable) |=> !read_clock);
  a_write_clocked: assert property (@(edge clk) disable iff (!rst_n || !reset_seen || test_mode)
    (!clk && macro_wen) |=> write_clock);
  a_write_gated: assert property (@(edge clk) disable iff (!rst_n || !reset_seen || test_mode)
    (!clk && !write_gate_enable) |=> !write_clock);

  // Check that the two ports never meet on one word
  // The ports have clock gates of their own, so the order of their edges is not fixed.
  a_ports_apart: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(macro_ren && macro_wen && (macro_raddr == macro_waddr)));

  // Check that the test select changes only while the unit leaves the macro idle
  // The select's own path through the steering muxes is timed in mbist, where the engine's first write follows it.
  a_select_idle: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (bist_sel_q != $past(bist_sel_q)) |-> (!read_clock_enable && !write_clock_enable && !ren && !wen));

endmodule
