// Top four-state testbench

module rstore_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 0.8333;
  localparam int RESET_CYCLES = 24;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int AXI_TIMEOUT = 400;
  localparam int WAIT_TIMEOUT = 2000;
  localparam int CONTROLS = 10;
  localparam int REPORT_LIMIT = 20;
  localparam int CREDITS = 64;

  // Start checking at this clk edge after both resets fall
  // The AXI logic is in reset from the fourth axi_clk edge, clk edge 8 at the latest, and its response registers
  // clear on the next axi_clk edge, clk edge 10. The core logic, and the slices behind the root gates that the reset
  // term opens, hold their reset values before that.
  localparam int CHECK_FROM_EDGE = 10;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_DRAIN_FIRST = 12'h020;
  localparam logic [11:0] ADDR_DRAIN_COUNT = 12'h024;
  localparam logic [11:0] ADDR_DRAIN_CTRL = 12'h028;
  localparam logic [11:0] ADDR_CNT_PACKETS = 12'h040;
  localparam logic [11:0] ADDR_CNT_GROUPS = 12'h044;
  localparam logic [11:0] ADDR_CNT_DROPPED = 12'h04C;
  localparam logic [31:0] ID_VALUE = 32'h5253_0100;
  localparam logic [1:0] RESP_OKAY = 2'b00;

  logic clk;
  logic rst_n;
  logic axi_clk;
  logic axi_rst_n;
  logic ing_valid;
  logic [31:0] ing_addr;
  logic [15:0] ing_mask;
  logic [511:0] ing_data;
  logic crd_return;
  logic drn_valid;
  logic drn_ready;
  logic [255:0] drn_data;
  logic drn_last;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic test_mode;
  logic scan_en;
  logic scan_clk;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  rstore dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .ing_valid(ing_valid),
    .ing_addr(ing_addr),
    .ing_mask(ing_mask),
    .ing_data(ing_data),
    .crd_return(crd_return),
    .drn_valid(drn_valid),
    .drn_ready(drn_ready),
    .drn_data(drn_data),
    .drn_last(drn_last),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_clk(scan_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit no_core_reset;
  bit no_axi_reset;
  int edges = 0;
  int checked_cycles = 0;
  int unknown_total = 0;
  int data_errors = 0;
  int reports = 0;
  int credits = 0;
  int packets = 0;
  int lines = 0;
  int lines_last = 0;
  bit lines_defined = 1'b0;
  bit ready_pattern = 1'b0;
  string control_name [CONTROLS];
  int unknown_count [CONTROLS];
  int unknown_first [CONTROLS];
  int unknown_last [CONTROLS];

  // Run the clocks
  // axi_clk toggles on every rising edge of clk, so each of its rising edges lands on one of clk.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #2.5;
      scan_clk = !scan_clk;
    end
  end

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  task automatic note(input string text);
    $display("[cycle %0d] top: %s", edges, text);
  endtask

  // Stop early once the log has enough to go on
  task automatic report(input string text);
    $display("ERROR cycle %0d: %s", edges, text);
    reports++;
    if (reports >= REPORT_LIMIT) begin
      $display("ERROR %0d errors, stopping", reports);
      finish_run();
    end
  endtask

  // Check one control output
  // Icarus misjudges $isunknown of an expression, so the masked value is taken into a variable first.
  task automatic check_control(input int index, input logic [1:0] value, input int width);
    logic [1:0] masked;
    masked = value & 2'((1 << width) - 1);
    if ($isunknown(masked)) begin
      if (unknown_count[index] == 0) begin
        unknown_first[index] = edges;
        if (width == 1)
          report($sformatf("%s is %b", control_name[index], masked[0]));
        else
          report($sformatf("%s is %b", control_name[index], masked));
      end
      unknown_count[index]++;
      unknown_last[index] = edges;
      unknown_total++;
    end
  endtask

  // Check the outputs of every clk cycle
  // Sampling at three quarters of the cycle sees the registered outputs and the inputs driven at the falling edge.
  // drn_data is data, defined only with drn_valid and only for lines written since power-up, because the bank SRAMs
  // start unknown. s_axi_rdata is data, defined with s_axi_rvalid. scan_out carries scan data and is not a control
  // output.
  always @(negedge clk) begin
    #(PERIOD_NS / 4.0);
    if (edges >= CHECK_FROM_EDGE) begin
      checked_cycles++;
      check_control(0, crd_return, 1);
      check_control(1, drn_valid, 1);
      check_control(2, drn_last, 1);
      check_control(3, s_axi_awready, 1);
      check_control(4, s_axi_wready, 1);
      check_control(5, s_axi_bvalid, 1);
      check_control(6, s_axi_bresp, 2);
      check_control(7, s_axi_arready, 1);
      check_control(8, s_axi_rvalid, 1);
      check_control(9, s_axi_rresp, 2);

      // Count credits and take drain lines
      if (crd_return === 1'b1)
        credits++;
      if (drn_valid === 1'b1 && drn_ready === 1'b1) begin
        lines++;
        if (drn_last === 1'b1)
          lines_last++;
        if (lines_defined && $isunknown(drn_data)) begin
          report($sformatf("drn_data of a written line is unknown: %h", drn_data));
          data_errors++;
        end
      end
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) begin
        report($sformatf("s_axi_rdata is %h with s_axi_rvalid", s_axi_rdata));
        data_errors++;
      end
    end
  end

  // Stall the drain every other cycle once the DMA is out of reset
  always @(negedge clk) begin
    drn_ready = ready_pattern ? edges[0] : 1'b0;
  end

  // Step the AXI clock
  // Each AXI cycle is driven and sampled at the falling edge of clk in its second half.
  task automatic axi_tick();
    @(negedge clk);
    while (axi_clk)
      @(negedge clk);
  endtask

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    bit aw_done;
    bit w_done;
    int waited;
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    forever begin
      axi_tick();
      s_axi_awvalid = !aw_done;
      s_axi_awaddr = aw_done ? 'x : addr;
      s_axi_wvalid = !w_done;
      s_axi_wdata = w_done ? 'x : data;
      s_axi_wstrb = w_done ? 'x : 4'hF;
      s_axi_bready = 1'b1;
      #0.01;
      if (s_axi_bvalid === 1'b1) begin
        if (s_axi_bresp !== RESP_OKAY)
          report($sformatf("write of %08h to 0x%03h: BRESP %b", data, addr, s_axi_bresp));
        break;
      end
      if (s_axi_awready === 1'b1)
        aw_done = 1'b1;
      if (s_axi_wready === 1'b1)
        w_done = 1'b1;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        report($sformatf("write to 0x%03h timed out", addr));
        break;
      end
    end
    axi_tick();
    axi_idle();
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    bit ar_done;
    int waited;
    ar_done = 1'b0;
    waited = 0;
    data = 'x;
    forever begin
      axi_tick();
      s_axi_arvalid = !ar_done;
      s_axi_araddr = ar_done ? 'x : addr;
      s_axi_rready = 1'b1;
      #0.01;
      if (s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        if (s_axi_rresp !== RESP_OKAY)
          report($sformatf("read of 0x%03h: RRESP %b", addr, s_axi_rresp));
        break;
      end
      if (s_axi_arready === 1'b1)
        ar_done = 1'b1;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        report($sformatf("read of 0x%03h timed out", addr));
        break;
      end
    end
    axi_tick();
    axi_idle();
  endtask

  task automatic read_register(input string name, input logic [11:0] addr);
    logic [31:0] data;
    axi_read(addr, data);
    note($sformatf("%s reads %h", name, data));
  endtask

  // Send one packet on a credit
  // The payload is unknown outside the packet's cycle, as a sender may leave it.
  task automatic send(input logic [31:0] addr, input logic [15:0] mask);
    int waited;
    waited = 0;
    while (credits == 0 && waited < WAIT_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (credits == 0) begin
      report("no credit to send a packet");
      return;
    end
    @(negedge clk);
    credits--;
    packets++;
    ing_valid = 1'b1;
    ing_addr = addr;
    ing_mask = mask;
    for (int e = 0; e < 16; e++)
      ing_data[32 * e +: 32] = 32'h3F80_0000 + 32'(e) * 32'h0002_0000;
    @(negedge clk);
    ing_valid = 1'b0;
    ing_addr = 'x;
    ing_mask = 'x;
    ing_data = 'x;
  endtask

  // Wait until every packet has returned its credit
  task automatic wait_credits();
    int waited;
    waited = 0;
    while (credits != CREDITS && waited < WAIT_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (credits != CREDITS)
      report($sformatf("%0d credits held after %0d cycles, expected %0d", credits, waited, CREDITS));
  endtask

  // Run a drain and wait for its last line
  task automatic drain(input int first, input int count, input bit clear);
    int waited;
    int target;
    target = lines_last + 1;
    axi_write(ADDR_DRAIN_FIRST, 32'(first));
    axi_write(ADDR_DRAIN_COUNT, 32'(count));
    axi_write(ADDR_DRAIN_CTRL, clear ? 32'h3 : 32'h1);
    waited = 0;
    while (lines_last < target && waited < WAIT_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (lines_last < target)
      report($sformatf("no drn_last within %0d cycles of the drain start", WAIT_TIMEOUT));
  endtask

  // Print the verdict
  task automatic finish_run();
    for (int i = 0; i < CONTROLS; i++)
      if (unknown_count[i] != 0)
        $display("top: %s unknown in %0d cycles, first %0d, last %0d", control_name[i],
                 unknown_count[i], unknown_first[i], unknown_last[i]);
    if (unknown_total == 0 && reports == 0 && lines == 4 && lines_last == 2 && packets == 5)
      $display("FOUR-STATE rstore PASS: %0d cycles checked from cycle %0d, every control output known",
               checked_cycles, CHECK_FROM_EDGE);
    else
      $display("FOUR-STATE rstore FAIL: %0d unknown control samples, %0d data errors, %0d errors in all",
               unknown_total, data_errors, reports);
    $finish;
  endtask

  // Stop a hung run
  initial begin
    #(PERIOD_NS * WATCHDOG_CYCLES);
    $display("ERROR watchdog expired at cycle %0d", edges);
    $display("FOUR-STATE rstore FAIL: watchdog expired");
    $finish;
  end

  initial begin
    logic [31:0] data;
    control_name = '{"crd_return", "drn_valid", "drn_last", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                     "s_axi_bresp", "s_axi_arready", "s_axi_rvalid", "s_axi_rresp"};
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_count[i] = 0;
      unknown_first[i] = -1;
      unknown_last[i] = -1;
    end
    no_core_reset = $test$plusargs("no_core_reset");
    no_axi_reset = $test$plusargs("no_axi_reset");

    // Power up with both resets asserted and every sender idle
    rst_n = no_core_reset ? 1'b1 : 1'b0;
    axi_rst_n = no_axi_reset ? 1'b1 : 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    ing_valid = 1'b0;
    ing_addr = 'x;
    ing_mask = 'x;
    ing_data = 'x;
    axi_idle();
    if (no_core_reset)
      note("leaving rst_n unasserted (+no_core_reset)");
    if (no_axi_reset)
      note("leaving axi_rst_n unasserted (+no_axi_reset)");
    note($sformatf("holding the resets for %0d cycles", RESET_CYCLES));
    repeat (RESET_CYCLES) @(negedge clk);

    // Release both resets in mid-cycle
    #(PERIOD_NS * 0.4);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    ready_pattern = 1'b1;
    note("released rst_n and axi_rst_n");
    repeat (20) @(negedge clk);

    // Read registers on both sides of the crossing
    axi_read(ADDR_ID, data);
    if (data !== ID_VALUE)
      report($sformatf("ID reads %h, expected %h", data, ID_VALUE));
    note($sformatf("ID reads %h", data));
    read_register("STATUS", ADDR_STATUS);
    wait_credits();
    note($sformatf("%0d credits after reset", credits));

    // Stop without the reset credits, because no packet can be sent
    if (credits != CREDITS)
      finish_run();

    // Clear lines 0 and 1, which hold groups 0 to 3
    note("draining lines 0 and 1 with clear");
    drain(0, 2, 1'b1);
    note($sformatf("%0d lines taken, %0d with drn_last", lines, lines_last));

    // Send packets, one to a cleared word twice, one out of range and one partly masked
    note("sending packets");
    send(32'd0, 16'hFFFF);
    send(32'd2, 16'hFFFF);
    send(32'd0, 16'hFFFF);
    send(32'd5000, 16'hFFFF);
    send(32'd400, 16'h00F0);
    wait_credits();
    note($sformatf("%0d packets sent, %0d credits back", packets, credits));
    read_register("CNT_PACKETS", ADDR_CNT_PACKETS);
    read_register("CNT_GROUPS", ADDR_CNT_GROUPS);
    read_register("CNT_DROPPED", ADDR_CNT_DROPPED);

    // Read the accumulated lines back
    note("draining lines 0 and 1 without clear");
    lines_defined = 1'b1;
    drain(0, 2, 1'b0);
    lines_defined = 1'b0;
    note($sformatf("%0d lines taken, %0d with drn_last", lines, lines_last));
    repeat (20) @(negedge clk);

    finish_run();
  end

endmodule
