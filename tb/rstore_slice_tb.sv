// Slice testbench

module rstore_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 16384;
  localparam int MAX_ERRORS = 10;
  localparam int BIST_TIMEOUT = 100000;

  // March C- makes ten accesses to each of the 256 words of a bank, one a cycle, so a shorter test skipped some.
  localparam int BIST_MIN_CYCLES = 2560;
  localparam int QUIET_CYCLES = 4;
  localparam int LATENCY_LIMIT = 10;

  // Case line fields, shared with model/gen_slice_cases.py
  localparam int IN_VALID = 0;
  localparam int OP_LOW = 1;
  localparam int WORD_LOW = 3;
  localparam int MASK_LOW = 13;
  localparam int TAG_LOW = 21;
  localparam int RESET = 27;
  localparam int SEED_VALID = 28;
  localparam int BIST_START = 29;
  localparam int ISOLATED = 30;
  localparam int LAST = 31;
  localparam int DONE_VALID = 32;
  localparam int DONE_TAG_LOW = 33;
  localparam int EVT_PARK = 39;
  localparam int OUT_VALID = 40;
  localparam int OUT_WORD_LOW = 41;
  localparam int IGNORE_DONE = 51;
  localparam int IGNORE_PARK = 52;
  localparam int IGNORE_OUT = 53;
  localparam int IGNORE_OUT_DATA = 54;
  localparam int BUSY_REQUIRED = 55;
  localparam int IGNORE_BUSY = 56;
  localparam int SEED_LOW = 64;
  localparam int OUT_DATA_LOW = 96;
  localparam int DATA_LOW = 224;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic in_valid = 1'b0;
  logic [1:0] in_op = '0;
  logic [9:0] in_word = '0;
  logic [7:0] in_mask = '0;
  logic [255:0] in_data = '0;
  logic [5:0] in_tag = '0;
  logic cfg_seed_valid = 1'b0;
  logic [31:0] cfg_seed = '0;
  logic out_valid;
  logic [9:0] out_word;
  logic [127:0] out_data;
  logic done_valid;
  logic [5:0] done_tag;
  logic evt_group;
  logic evt_park;
  logic bist_start = 1'b0;
  logic bist_done;
  logic bist_fail;
  logic [3:0] bist_fail_ram;
  logic busy;

  rstore_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_op(in_op),
    .in_word(in_word),
    .in_mask(in_mask),
    .in_data(in_data),
    .in_tag(in_tag),
    .cfg_seed_valid(cfg_seed_valid),
    .cfg_seed(cfg_seed),
    .out_valid(out_valid),
    .out_word(out_word),
    .out_data(out_data),
    .done_valid(done_valid),
    .done_tag(done_tag),
    .evt_group(evt_group),
    .evt_park(evt_park),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_ram(bist_fail_ram),
    .busy(busy)
  );

  logic [479:0] lines [DEPTH];
  real period_ns = 0.8333;
  string test = "";
  int cycle = -1;
  bit failed = 1'b0;
  int errors = 0;
  int quiet = 0;
  int groups = 0;
  int parks = 0;
  int reads = 0;
  int isolated_sent = 0;
  int isolated_done = 0;
  int latency_max = 0;
  int isolated_cycle [64];
  bit isolated_pending [64];

  // Generate the clock from +period_ns
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Stop a hung run
  initial begin
    #1;
    #(period_ns * (DEPTH + BIST_TIMEOUT + 1000));
    finish_fail("watchdog expired");
  end

  // Print one verdict and stop
  // The calling process runs on to its next wait after $finish, so every later print checks failed.
  task automatic finish_fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s", reason);
    failed = 1'b1;
    $finish;
  endtask

  task automatic report(input string message);
    if (failed)
      return;
    errors++;
    $display("ERROR %s cycle %0d: %s", test, cycle, message);
    if (errors >= MAX_ERRORS)
      finish_fail($sformatf("%0d mismatches in %s, first at the top of this log", errors, test));
  endtask

  // Compare the outputs of one cycle with its line
  task automatic check_line(input logic [479:0] line, input int index);
    logic [127:0] expected_data;
    expected_data = line[OUT_DATA_LOW +: 128];

    // Skip reset cycles
    if (line[RESET]) begin
      quiet = 0;
      return;
    end

    // Check write-back and its tag
    if (!line[IGNORE_DONE]) begin
      if (done_valid !== line[DONE_VALID])
        report($sformatf("line %0d done_valid expected %0b got %b", index, line[DONE_VALID], done_valid));
      else if (line[DONE_VALID] && done_tag !== line[DONE_TAG_LOW +: 6])
        report($sformatf("line %0d done_tag expected %0d got %0d", index, line[DONE_TAG_LOW +: 6], done_tag));
      if (evt_group !== line[DONE_VALID])
        report($sformatf("line %0d evt_group expected %0b got %b", index, line[DONE_VALID], evt_group));
      if (done_valid === 1'b1)
        groups++;
    end

    // Check park events
    if (!line[IGNORE_PARK]) begin
      if (evt_park !== line[EVT_PARK])
        report($sformatf("line %0d evt_park expected %0b got %b", index, line[EVT_PARK], evt_park));
      if (evt_park === 1'b1)
        parks++;
    end

    // Check drain reads
    if (!line[IGNORE_OUT]) begin
      if (out_valid !== line[OUT_VALID])
        report($sformatf("line %0d out_valid expected %0b got %b", index, line[OUT_VALID], out_valid));
      else if (line[OUT_VALID]) begin
        if (out_word !== line[OUT_WORD_LOW +: 10])
          report($sformatf("line %0d out_word expected %0d got %0d", index, line[OUT_WORD_LOW +: 10], out_word));
        else if (!line[IGNORE_OUT_DATA] && out_data !== expected_data)
          report($sformatf("line %0d word %0d out_data expected %h got %h", index, out_word, expected_data,
                           out_data));
        reads++;
      end
    end

    // Check busy against the items inside
    // Allow busy to fall two cycles after the slice empties, because it is registered from registered state.
    if (line[IGNORE_BUSY]) begin
      quiet = 0;
    end else begin
      if (line[BUSY_REQUIRED] && busy !== 1'b1)
        report($sformatf("line %0d busy is %b while an item is inside", index, busy));
      quiet = line[BUSY_REQUIRED] ? 0 : quiet + 1;
      if (quiet >= QUIET_CYCLES && busy !== 1'b0)
        report($sformatf("line %0d busy is %b with the slice empty for %0d cycles", index, busy, quiet));
    end

    // Check for a stray BIST report
    if (bist_done !== 1'b0)
      report($sformatf("line %0d bist_done is %b without a BIST", index, bist_done));

    // Measure isolated groups
    if (done_valid === 1'b1 && isolated_pending[done_tag]) begin
      isolated_pending[done_tag] = 1'b0;
      isolated_done++;
      if (cycle - isolated_cycle[done_tag] > latency_max)
        latency_max = cycle - isolated_cycle[done_tag];
    end
  endtask

  task automatic drive_line(input logic [479:0] line);
    rst_n = !line[RESET];
    in_valid = line[IN_VALID];
    in_op = line[OP_LOW +: 2];
    in_word = line[WORD_LOW +: 10];
    in_mask = line[MASK_LOW +: 8];
    in_tag = line[TAG_LOW +: 6];
    in_data = line[DATA_LOW +: 256];
    cfg_seed_valid = line[SEED_VALID];
    cfg_seed = line[SEED_LOW +: 32];
    bist_start = line[BIST_START];
    if (line[ISOLATED] && line[IN_VALID]) begin
      isolated_cycle[line[TAG_LOW +: 6]] = cycle;
      isolated_pending[line[TAG_LOW +: 6]] = 1'b1;
      isolated_sent++;
    end
  endtask

  task automatic drive_idle();
    in_valid = 1'b0;
    cfg_seed_valid = 1'b0;
    bist_start = 1'b0;
  endtask

  // Hold the ports idle until the BIST reports
  // Busy must stay high for the whole test because the top gates the slice clock with it. A fail_ram of -1
  // expects a pass, any other value a failure that names that SRAM.
  task automatic wait_bist(input int fail_ram);
    int waited;
    waited = 0;
    $display("%s: BIST started at cycle %0d", test, cycle);
    while (!failed) begin
      @(negedge clk);
      cycle++;
      drive_idle();
      waited++;
      if (busy !== 1'b1)
        report($sformatf("busy is %b during the BIST", busy));
      if (done_valid !== 1'b0 || out_valid !== 1'b0 || evt_park !== 1'b0)
        report("done_valid, out_valid or evt_park raised during the BIST");
      if (bist_done === 1'b1) begin
        if (fail_ram < 0 && bist_fail !== 1'b0)
          report($sformatf("bist_fail is %b, bist_fail_ram %0d", bist_fail, bist_fail_ram));
        if (fail_ram >= 0 && (bist_fail !== 1'b1 || bist_fail_ram !== 4'(fail_ram)))
          report($sformatf("bist_fail is %b, bist_fail_ram %0d, expected a failure of SRAM %0d", bist_fail,
                           bist_fail_ram, fail_ram));
        if (waited < BIST_MIN_CYCLES)
          report($sformatf("BIST done after %0d cycles, a full March C- takes at least %0d", waited, BIST_MIN_CYCLES));
        $display("%s: BIST done after %0d cycles, fail %b, SRAM %0d", test, waited, bist_fail, bist_fail_ram);
        quiet = 0;
        return;
      end
      if (waited > BIST_TIMEOUT)
        finish_fail("BIST did not finish");
    end
  endtask

  // Run a BIST after the case that must name a failing SRAM
  // The stuck cell comes from +ram_fault in the SRAM models. In bank 3 its default place is word 1023, which no case
  // but workload writes, so the case itself still passes.
  task automatic fault_bist(input int fail_ram);
    int waited;

    // Wait for the slice to empty
    $display("%s: BIST after the case, SRAM %0d must fail", test, fail_ram);
    waited = 0;
    quiet = 0;
    while (!failed && quiet < QUIET_CYCLES) begin
      @(negedge clk);
      cycle++;
      drive_idle();
      quiet = (busy === 1'b0) ? quiet + 1 : 0;
      waited++;
      if (waited > 1000)
        finish_fail("busy stayed high after the last line of the case");
    end

    // Start the test and judge its report
    @(negedge clk);
    cycle++;
    bist_start = 1'b1;
    wait_bist(fail_ram);

    // Check that the report is a single pulse and that busy falls
    for (int n = 0; n < QUIET_CYCLES && !failed; n++) begin
      @(negedge clk);
      cycle++;
      drive_idle();
      if (bist_done !== 1'b0)
        report($sformatf("bist_done is %b %0d cycles after the report", bist_done, n + 1));
    end
    if (busy !== 1'b0)
      report($sformatf("busy is %b %0d cycles after the BIST report", busy, QUIET_CYCLES));
  endtask

  // Report the latency figure and the verdict
  task automatic finish_run();
    if (failed)
      return;
    if (isolated_sent > 0) begin
      if (isolated_done != isolated_sent) begin
        finish_fail($sformatf("%0d of %0d isolated groups completed", isolated_done, isolated_sent));
        return;
      end
      $display("FIGURE group_latency_cycles %0d", latency_max);
      if (latency_max > LATENCY_LIMIT)
        finish_fail($sformatf("group latency %0d above %0d", latency_max, LATENCY_LIMIT));
    end
    $display("%s: %0d cycles, %0d groups, %0d parks, %0d reads checked, %0d mismatches", test, cycle, groups, parks,
             reads, errors);
    if (errors != 0)
      finish_fail($sformatf("%0d mismatches in %s", errors, test));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    string path;
    int count;
    int index;
    int fail_ram;
    logic [479:0] line;

    // Load the case chosen by +test
    if (!$value$plusargs("test=%s", test))
      finish_fail("no +test=NAME given");
    path = {"tests/cases/slice_", test, ".hex"};
    for (int entry = 0; entry < DEPTH; entry++)
      lines[entry] = '0;
    for (int tag = 0; tag < 64; tag++)
      isolated_pending[tag] = 1'b0;
    count = 0;
    if (!failed) begin
      $readmemh(path, lines);
      for (int entry = 0; entry < DEPTH; entry++)
        if (lines[entry][LAST] && count == 0)
          count = entry + 1;
      if (count == 0)
        finish_fail({"case file ", path, " is missing or has no last line"});
      else
        $display("%s: %0d cycles from %s, clock %0.4f ns", test, count, path, period_ns);
    end

    // Drive every line and check the cycle's outputs
    for (index = 0; index < count && !failed; index++) begin
      @(negedge clk);
      cycle++;
      line = lines[index];
      check_line(line, index);
      drive_line(line);
      if (line[BIST_START])
        wait_bist(-1);
      if (index % 1000 == 999)
        $display("%s: line %0d, %0d groups, %0d parks, %0d reads", test, index + 1, groups, parks, reads);
    end

    // Close with a BIST on a faulty SRAM if one is expected
    if (!failed && $value$plusargs("bist_fail_ram=%d", fail_ram))
      fault_bist(fail_ram);

    finish_run();
  end

endmodule
