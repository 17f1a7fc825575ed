// SRAM wrapper and clocking cell testbench

`timescale 1ns / 1ps

module sram_tb;

  logic clk;
  logic rst_n = 1'b1;
  int errors = 0;

  // Register file wrapper
  logic rf_ren = 1'b0;
  logic [5:0] rf_raddr = '0;
  logic [63:0] rf_rdata;
  logic rf_wen = 1'b0;
  logic [5:0] rf_waddr = '0;
  logic [63:0] rf_wdata = '0;
  logic rf_bist_start = 1'b0;
  logic rf_bist_busy;
  logic rf_bist_done;
  logic rf_bist_fail;

  // Bank wrapper
  logic bank_ce = 1'b0;
  logic bank_we = 1'b0;
  logic [7:0] bank_addr = '0;
  logic [127:0] bank_wdata = '0;
  logic [127:0] bank_rdata;
  logic bank_bist_start = 1'b0;
  logic bank_bist_busy;
  logic bank_bist_done;
  logic bank_bist_fail;

  // Clocking cells
  logic async_rst_n = 1'b0;
  logic sync_rst_n;
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gated_clk;
  logic mux_clk_b = 1'b0;
  logic mux_select = 1'b0;
  logic mux_clk;

  // Fault injection
  logic rf_stuck_low = 1'b0;
  logic bank_stuck_high = 1'b0;

  initial clk = 1'b0;

  always #0.5 clk = !clk;

  rstore_sram_regfile u_regfile (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .read_clock_enable(rf_ren),
    .write_clock_enable(rf_wen),
    .ren(rf_ren),
    .raddr(rf_raddr),
    .rdata(rf_rdata),
    .wen(rf_wen),
    .waddr(rf_waddr),
    .wdata(rf_wdata),
    .bist_start(rf_bist_start),
    .bist_busy(rf_bist_busy),
    .bist_done(rf_bist_done),
    .bist_fail(rf_bist_fail)
  );

  rstore_sram_bank u_bank (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .ce(bank_ce),
    .we(bank_we),
    .addr(bank_addr),
    .wdata(bank_wdata),
    .rdata(bank_rdata),
    .bist_start(bank_bist_start),
    .bist_busy(bank_bist_busy),
    .bist_done(bank_bist_done),
    .bist_fail(bank_bist_fail)
  );

  rstore_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(async_rst_n),
    .rst_n_out(sync_rst_n)
  );

  rstore_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(gate_test),
    .gclk(gated_clk)
  );

  rstore_clock_mux u_clock_mux (
    .clk_a(clk),
    .clk_b(mux_clk_b),
    .select(mux_select),
    .clk_out(mux_clk)
  );

  // Hold one cell of each macro at a fixed value
  // The cells are set between clock edges, so a write on the rising edge is undone before the next read.
  always @(negedge clk) begin
    if (rf_stuck_low)
      u_regfile.u_macro.mem[37][60] = 1'b0;
    if (bank_stuck_high)
      u_bank.u_macro.mem[200][5] = 1'b1;
  end

  function automatic logic [63:0] rf_pattern(input int index);
    return {32'(index * 32'h9E3779B9), 32'(~index)};
  endfunction

  function automatic logic [127:0] bank_pattern(input int index);
    return {rf_pattern(index + 7), rf_pattern(index * 3)};
  endfunction

  task automatic check(input string what, input logic ok);
    if (!ok) begin
      errors++;
      $display("  mismatch: %s", what);
    end
  endtask

  // Stimulus changes on the falling edge, away from the sampling edge
  task automatic cycle();
    @(negedge clk);
  endtask

  task automatic rf_idle();
    rf_ren = 1'b0;
    rf_wen = 1'b0;
  endtask

  task automatic bank_idle();
    bank_ce = 1'b0;
    bank_we = 1'b0;
  endtask

  task automatic test_regfile();
    $display("regfile: write 64 words, read back");
    for (int i = 0; i < 64; i++) begin
      rf_wen = 1'b1;
      rf_waddr = 6'(i);
      rf_wdata = rf_pattern(i);
      cycle();
    end
    rf_idle();
    for (int i = 0; i < 64; i++) begin
      rf_ren = 1'b1;
      rf_raddr = 6'(63 - i);
      cycle();
      check($sformatf("regfile word %0d", 63 - i), rf_rdata === rf_pattern(63 - i));
    end
    rf_idle();

    $display("regfile: read holds until the next read");
    rf_wen = 1'b1;
    rf_waddr = 6'd0;
    rf_wdata = '1;
    cycle();
    rf_idle();
    repeat (3) cycle();
    check("regfile hold", rf_rdata === rf_pattern(0));

    // The two ports never meet on one word (a_ports_apart), so a read and a write in one cycle take two words.
    $display("regfile: read and write of two words in one cycle");
    rf_ren = 1'b1;
    rf_raddr = 6'd12;
    rf_wen = 1'b1;
    rf_waddr = 6'd13;
    rf_wdata = 64'h0123_4567_89AB_CDEF;
    cycle();
    check("regfile read beside a write", rf_rdata === rf_pattern(12));
    rf_wen = 1'b0;
    rf_raddr = 6'd13;
    cycle();
    check("regfile new data", rf_rdata === 64'h0123_4567_89AB_CDEF);
    rf_idle();
    cycle();
  endtask

  task automatic test_bank();
    $display("bank: write 256 words, read back");
    for (int i = 0; i < 256; i++) begin
      bank_ce = 1'b1;
      bank_we = 1'b1;
      bank_addr = 8'(i);
      bank_wdata = bank_pattern(i);
      cycle();
    end
    bank_idle();
    for (int i = 0; i < 256; i++) begin
      bank_ce = 1'b1;
      bank_addr = 8'(i ^ 'hA5);
      cycle();
      check($sformatf("bank word %0d", i ^ 'hA5), bank_rdata === bank_pattern(i ^ 'hA5));
    end
    bank_idle();

    $display("bank: a write leaves the last read data");
    bank_ce = 1'b1;
    bank_we = 1'b1;
    bank_addr = 8'd3;
    bank_wdata = '0;
    cycle();
    bank_idle();
    repeat (2) cycle();
    check("bank hold over write", bank_rdata === bank_pattern('hFF ^ 'hA5));
    bank_ce = 1'b1;
    bank_addr = 8'd3;
    cycle();
    check("bank overwrite", bank_rdata === '0);
    bank_idle();
    cycle();
  endtask

  // Keep the functional ports busy to show that the test ignores them
  task automatic run_bist(input string name, input logic expect_fail);
    int cycles;
    logic busy_seen;
    logic done_seen;
    logic fail_seen;
    logic busy;
    logic was_busy;
    cycles = 0;
    busy_seen = 1'b1;
    done_seen = 1'b0;
    fail_seen = 1'b0;
    $display("%s: BIST, expecting %s", name, expect_fail ? "fail" : "pass");
    if (name == "regfile")
      rf_bist_start = 1'b1;
    else
      bank_bist_start = 1'b1;
    cycle();
    rf_bist_start = 1'b0;
    bank_bist_start = 1'b0;
    was_busy = 1'b0;
    while (!done_seen && cycles < 4000) begin
      // Keep the ports idle while the unit's select changes, as the slice does
      busy = name == "regfile" ? rf_bist_busy : bank_bist_busy;
      if (!(busy && was_busy)) begin
        rf_idle();
        bank_idle();
        was_busy = busy;
        cycle();
        cycles++;
        done_seen = name == "regfile" ? rf_bist_done : bank_bist_done;
        continue;
      end
      rf_ren = 1'($urandom);
      rf_raddr = 6'($urandom);
      rf_wen = 1'($urandom);
      rf_waddr = rf_raddr ^ 6'(1 + $urandom % 63);
      rf_wdata = {$urandom, $urandom};
      bank_ce = 1'($urandom);
      bank_we = 1'($urandom);
      bank_addr = 8'($urandom);
      bank_wdata = {4{$urandom}};
      cycle();
      cycles++;
      if (name == "regfile") begin
        done_seen = rf_bist_done;
        fail_seen = rf_bist_fail;
        if (!rf_bist_done && !rf_bist_busy)
          busy_seen = 1'b0;
      end else begin
        done_seen = bank_bist_done;
        fail_seen = bank_bist_fail;
        if (!bank_bist_done && !bank_bist_busy)
          busy_seen = 1'b0;
      end
    end
    rf_idle();
    bank_idle();
    $display("%s: done after %0d cycles, fail %0b", name, cycles, fail_seen);
    check({name, " BIST done"}, done_seen);
    check({name, " busy while running"}, busy_seen);
    check({name, " BIST verdict"}, fail_seen === expect_fail);
    cycle();
    check({name, " done is one cycle"}, (name == "regfile" ? rf_bist_done : bank_bist_done) === 1'b0);
    check({name, " fail holds"}, (name == "regfile" ? rf_bist_fail : bank_bist_fail) === expect_fail);
  endtask

  task automatic test_clocking();
    int edges;

    $display("reset sync: assertion and release take effect on clock edges");
    async_rst_n = 1'b0;
    repeat (4) cycle();
    check("reset sync asserted", sync_rst_n === 1'b0);
    async_rst_n = 1'b1;
    for (int i = 0; i < 3; i++) begin
      cycle();
      check($sformatf("reset sync held %0d", i), sync_rst_n === 1'b0);
    end
    cycle();
    check("reset sync released after four edges", sync_rst_n === 1'b1);
    #0.2;
    async_rst_n = 1'b0;
    #0.01;
    check("first stage clears at once", u_reset_sync.sync_q === 2'b00);
    check("output waits for an edge", sync_rst_n === 1'b1);
    cycle();
    check("output still high after one edge", sync_rst_n === 1'b1);
    cycle();
    check("output low after two edges", sync_rst_n === 1'b0);
    async_rst_n = 1'b1;

    $display("clock gate: enable, disable, test enable");
    gate_enable = 1'b1;
    edges = 0;
    repeat (4) begin
      @(posedge clk);
      #0.1;
      edges += int'(gated_clk);
    end
    check("gate passes the clock", edges == 4);
    @(negedge clk);
    gate_enable = 1'b0;
    edges = 0;
    repeat (4) begin
      @(posedge clk);
      #0.1;
      edges += int'(gated_clk);
    end
    check("gate stops the clock", edges == 0);
    @(negedge clk);
    gate_test = 1'b1;
    edges = 0;
    repeat (4) begin
      @(posedge clk);
      #0.1;
      edges += int'(gated_clk);
    end
    check("test enable opens the gate", edges == 4);
    @(negedge clk);
    gate_test = 1'b0;

    $display("clock mux: both inputs");
    mux_clk_b = 1'b1;
    #0.01;
    check("mux selects clk_a", mux_clk === clk);
    mux_select = 1'b1;
    #0.01;
    check("mux selects clk_b", mux_clk === 1'b1);
    mux_clk_b = 1'b0;
    #0.01;
    check("mux follows clk_b", mux_clk === 1'b0);
    mux_select = 1'b0;
  endtask

  initial begin
    // Start both tests with the ports busy before the first reset
    // A unit's state is arbitrary until its first reset, so its select may change under a port access then.
    $display("power-up: test starts and port accesses before the first reset");
    rf_bist_start = 1'b1;
    bank_bist_start = 1'b1;
    rf_ren = 1'b1;
    bank_ce = 1'b1;
    repeat (3) cycle();
    rf_bist_start = 1'b0;
    bank_bist_start = 1'b0;
    rf_idle();
    bank_idle();
    rst_n = 1'b0;

    $display("reset");
    repeat (3) cycle();
    check("regfile BIST idle in reset", rf_bist_busy === 1'b0 && rf_bist_fail === 1'b0);
    check("bank BIST idle in reset", bank_bist_busy === 1'b0 && bank_bist_fail === 1'b0);
    rst_n = 1'b1;
    cycle();

    test_regfile();
    test_bank();

    run_bist("regfile", 1'b0);
    run_bist("bank", 1'b0);

    // Start the register file's test under a read, which a_select_idle must stop
    if ($test$plusargs("select_violation")) begin
      $display("regfile: test start under a read, expecting a_select_idle to fail");
      rf_bist_start = 1'b1;
      rf_ren = 1'b1;
      cycle();
      rf_bist_start = 1'b0;
      repeat (2) cycle();
      rf_idle();
      $display("BENCH FAIL: a_select_idle did not stop the run");
      $finish;
    end

    $display("inject a stuck-at-0 cell in the register file and a stuck-at-1 cell in the bank");
    rf_stuck_low = 1'b1;
    bank_stuck_high = 1'b1;
    run_bist("regfile", 1'b1);
    run_bist("bank", 1'b1);

    $display("inject a stuck read data bit in the bank");
    bank_stuck_high = 1'b0;
    force u_bank.u_macro.rd_out[77] = 1'b0;
    run_bist("bank", 1'b1);
    release u_bank.u_macro.rd_out[77];

    $display("remove the faults, the verdict clears on the next start");
    rf_stuck_low = 1'b0;
    run_bist("regfile", 1'b0);
    run_bist("bank", 1'b0);

    $display("write and read back after the test");
    test_regfile();
    test_bank();

    test_clocking();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #100000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
