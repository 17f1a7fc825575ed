// Slice four-state testbench

module rstore_slice_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 0.8333;
  localparam int RESET_CYCLES = 8;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int BIST_TIMEOUT = 10000;
  localparam int CONTROLS = 8;
  localparam int REPORT_LIMIT = 20;

  localparam logic [1:0] OP_ADD = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_READ_CLEAR = 2'd2;

  logic clk = 1'b0;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic in_valid;
  logic [1:0] in_op;
  logic [9:0] in_word;
  logic [7:0] in_mask;
  logic [255:0] in_data;
  logic [5:0] in_tag;
  logic cfg_seed_valid;
  logic [31:0] cfg_seed;
  logic out_valid;
  logic [9:0] out_word;
  logic [127:0] out_data;
  logic done_valid;
  logic [5:0] done_tag;
  logic evt_group;
  logic evt_park;
  logic bist_start;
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

  bit no_reset;
  int cycle = 0;
  int reset_edges = 0;
  bit checking = 1'b0;
  int checked_cycles = 0;
  int unknown_total = 0;
  int data_errors = 0;
  int reports = 0;
  int first_checked = -1;
  int groups = 0;
  int parks = 0;
  int reads = 0;
  int unknown_reads = 0;
  bit word_defined [1024];
  bit clear_pending [1024];
  string control_name [CONTROLS];
  int unknown_count [CONTROLS];
  int unknown_first [CONTROLS];
  int unknown_last [CONTROLS];

  // Run the slice clock
  always #(PERIOD_NS / 2.0) clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Count reset edges
  // The slice registers rst_n, so its synchronous reset reaches the other flops on the second edge that samples
  // rst_n low. Every later cycle is checked, through reset and after its release. Without a reset (+no_reset) the
  // check starts where the reset would have ended.
  always @(posedge clk) begin
    if (rst_n === 1'b0)
      reset_edges = reset_edges + 1;
    if (reset_edges >= 2 || cycle >= 2 * RESET_CYCLES)
      checking = 1'b1;
  end

  task automatic note(input string text);
    $display("[cycle %0d] slice: %s", cycle, text);
  endtask

  // Stop early once the log has enough to go on
  task automatic report(input string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    reports++;
    if (reports >= REPORT_LIMIT) begin
      $display("ERROR %0d errors, stopping", reports);
      finish_run();
    end
  endtask

  // Check one control output
  // Icarus misjudges $isunknown of an expression, so the masked value is taken into a variable first.
  task automatic check_control(input int index, input logic [7:0] value, input int width);
    logic [7:0] masked;
    masked = value & 8'((1 << width) - 1);
    if ($isunknown(masked)) begin
      if (unknown_count[index] == 0) begin
        unknown_first[index] = cycle;
        if (width == 1)
          report($sformatf("%s is %b", control_name[index], masked[0]));
        else
          report($sformatf("%s is %b", control_name[index], masked[3:0]));
      end
      unknown_count[index]++;
      unknown_last[index] = cycle;
      unknown_total++;
    end
  endtask

  // Check the outputs of every cycle
  // Sampling at three quarters of the cycle sees the registered outputs and the inputs driven at the falling edge.
  // out_word, out_data and done_tag are data, defined only with their valid. out_data is defined also only for a
  // word written since power-up, because the bank SRAMs start unknown. bist_fail_ram is defined with bist_done.
  // scan_out carries scan data and is not a control output.
  always @(negedge clk) begin
    #(PERIOD_NS / 4.0);
    if (checking) begin
      if (checked_cycles == 0)
        first_checked = cycle;
      checked_cycles++;
      check_control(0, out_valid, 1);
      check_control(1, done_valid, 1);
      check_control(2, evt_group, 1);
      check_control(3, evt_park, 1);
      check_control(4, bist_done, 1);
      check_control(5, bist_fail, 1);
      check_control(6, busy, 1);
      check_control(7, (bist_done === 1'b1) ? bist_fail_ram : 4'd0, 4);

      // Check data with its valid
      if (done_valid === 1'b1) begin
        groups++;
        if ($isunknown(done_tag)) begin
          report($sformatf("done_tag is %b with done_valid", done_tag));
          data_errors++;
        end
      end
      if (evt_park === 1'b1)
        parks++;
      if (out_valid === 1'b1) begin
        reads++;
        if ($isunknown(out_word)) begin
          report($sformatf("out_word is %b with out_valid", out_word));
          data_errors++;
        end else if (clear_pending[out_word]) begin
          clear_pending[out_word] = 1'b0;
          word_defined[out_word] = 1'b1;
        end else if (word_defined[out_word] && $isunknown(out_data)) begin
          report($sformatf("out_data of written word %0d is unknown: %h", out_word, out_data));
          data_errors++;
        end else if (!word_defined[out_word] && $isunknown(out_data)) begin
          unknown_reads++;
        end
      end
    end
  end

  // Drive the ports idle
  // Payloads stay unknown while their valid is low, as the top's band registers hold them.
  task automatic drive_idle();
    in_valid = 1'b0;
    in_op = 'x;
    in_word = 'x;
    in_mask = 'x;
    in_data = 'x;
    in_tag = 'x;
    cfg_seed_valid = 1'b0;
    cfg_seed = 'x;
    bist_start = 1'b0;
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      @(negedge clk);
      drive_idle();
    end
  endtask

  // Send one op in the next cycle
  // A drain op carries whatever payload the FIFO output holds, so its mask, data and tag stay unknown.
  task automatic send(input logic [1:0] op, input int word, input logic [7:0] mask, input int tag);
    @(negedge clk);
    drive_idle();
    in_valid = 1'b1;
    in_op = op;
    in_word = 10'(word);
    if (op == OP_ADD) begin
      in_mask = mask;
      in_tag = 6'(tag);
      for (int e = 0; e < 8; e++)
        in_data[32 * e +: 32] = 32'h3F80_0000 + 32'(word * 8 + e) * 32'h0001_0000;
    end
    if (op == OP_READ_CLEAR)
      clear_pending[word] = 1'b1;
  endtask

  task automatic wait_bist();
    int waited;
    waited = 0;
    while (bist_done !== 1'b1 && waited < BIST_TIMEOUT) begin
      @(negedge clk);
      drive_idle();
      waited++;
    end
    if (bist_done !== 1'b1)
      report($sformatf("no bist_done within %0d cycles", BIST_TIMEOUT));
    else if (bist_fail !== 1'b0)
      report($sformatf("BIST done after %0d cycles with bist_fail %b, bist_fail_ram %0d", waited, bist_fail,
                       bist_fail_ram));
    else
      note($sformatf("BIST done after %0d cycles, bist_fail %b", waited, bist_fail));
  endtask

  // Print the verdict
  task automatic finish_run();
    note($sformatf("%0d groups done, %0d parks, %0d reads, %0d of them unknown from unwritten words", groups, parks,
                   reads, unknown_reads));
    for (int i = 0; i < CONTROLS; i++)
      if (unknown_count[i] != 0)
        $display("slice: %s unknown in %0d cycles, first %0d, last %0d", control_name[i],
                 unknown_count[i], unknown_first[i], unknown_last[i]);
    if (unknown_total == 0 && data_errors == 0 && reports == 0 && groups == 6 && parks >= 1 && reads == 9)
      $display("FOUR-STATE rstore_slice PASS: %0d cycles checked from cycle %0d, every control output known",
               checked_cycles, first_checked);
    else
      $display("FOUR-STATE rstore_slice FAIL: %0d unknown control samples, %0d data errors, %0d groups, %0d reads",
               unknown_total, data_errors, groups, reads);
    $finish;
  endtask

  // Stop a hung run
  initial begin
    #(PERIOD_NS * WATCHDOG_CYCLES);
    $display("ERROR watchdog expired at cycle %0d", cycle);
    $display("FOUR-STATE rstore_slice FAIL: watchdog expired");
    $finish;
  end

  initial begin
    control_name = '{"out_valid", "done_valid", "evt_group", "evt_park", "bist_done", "bist_fail", "busy",
                     "bist_fail_ram"};
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_count[i] = 0;
      unknown_first[i] = -1;
      unknown_last[i] = -1;
    end
    for (int w = 0; w < 1024; w++) begin
      word_defined[w] = 1'b0;
      clear_pending[w] = 1'b0;
    end
    no_reset = $test$plusargs("no_reset");

    // Power up
    // rst_n and the valids start unknown for two cycles, as the top's reset flops do before their first edges.
    rst_n = 1'bx;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    drive_idle();
    in_valid = 1'bx;
    cfg_seed_valid = 1'bx;
    bist_start = 1'bx;
    note("powering up with rst_n and the valids unknown");
    repeat (2) @(negedge clk);

    // Hold the reset
    if (no_reset) begin
      note("leaving rst_n unasserted (+no_reset)");
      rst_n = 1'b1;
    end else begin
      note($sformatf("holding rst_n low for %0d cycles", RESET_CYCLES));
      rst_n = 1'b0;
    end
    drive_idle();
    idle(RESET_CYCLES);
    rst_n = 1'b1;
    note("released rst_n");
    idle(12);

    // Load a seed
    note("loading a seed");
    @(negedge clk);
    drive_idle();
    cfg_seed_valid = 1'b1;
    cfg_seed = 32'h1357_9BDF;
    idle(2);

    // Clear one word in each bank
    note("clearing words 0 to 3 with OP_READ_CLEAR");
    for (int w = 0; w < 4; w++)
      send(OP_READ_CLEAR, w, 'x, 0);
    idle(12);

    // Accumulate groups, two of them on one word so that the second parks
    note("sending groups, word 0 twice back to back");
    send(OP_ADD, 0, 8'hFF, 1);
    send(OP_ADD, 0, 8'h0F, 2);
    send(OP_ADD, 1, 8'hFF, 3);
    send(OP_ADD, 2, 8'hA5, 4);
    send(OP_ADD, 3, 8'hFF, 5);
    send(OP_ADD, 100, 8'hFF, 6);
    idle(20);

    // Read the words back
    note("reading words 0 to 3 and the unwritten word 100");
    for (int w = 0; w < 4; w++)
      send(OP_READ, w, 'x, 0);
    send(OP_READ, 100, 'x, 0);
    idle(20);

    // Run the memory test
    // The March C- writes each word before reading it, so its verdict must be known although the SRAMs start unknown.
    note("running the BIST");
    @(negedge clk);
    drive_idle();
    bist_start = 1'b1;
    wait_bist();
    for (int w = 0; w < 1024; w++)
      word_defined[w] = 1'b0;
    idle(20);

    finish_run();
  end

endmodule
