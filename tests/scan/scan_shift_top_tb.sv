// Top scan shift testbench

module scan_shift_top_tb;

  localparam int CHAINS = 40;
  localparam int MAX_CYCLES = 4096;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Hold the functional clocks and resets
  // The clock muxes pass scan_clk while test_mode is 1, so clk and axi_clk stay low. The resets reach the chain
  // flops only through D, which scan_en bypasses, and they stay released.
  rstore dut (
    .clk(1'b0),
    .rst_n(1'b1),
    .axi_clk(1'b0),
    .axi_rst_n(1'b1),
    .ing_valid(1'b0),
    .ing_addr(32'd0),
    .ing_mask(16'd0),
    .ing_data(512'd0),
    .crd_return(),
    .drn_valid(),
    .drn_ready(1'b0),
    .drn_data(),
    .drn_last(),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr(12'd0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_clk(scan_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Scan clock at 200 MHz
  always #2.5 scan_clk = ~scan_clk;

  int length [CHAINS];
  int value;
  int longest;
  int extra;
  int cycles;
  int swap_a;
  int swap_b;
  logic [31:0] state [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic [CHAINS-1:0] drive;
  int checked [CHAINS];
  int mismatches [CHAINS];
  int failures;

  // Name a chain by its level
  function automatic string chain_name(input int k);
    if (k < 8) return $sformatf("top chain %0d", k);
    return $sformatf("u_slice%0d chain %0d", k / 8 - 1, k % 8);
  endfunction

  // Step a chain's pattern generator
  function automatic logic [31:0] xorshift(input logic [31:0] x);
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  task automatic shift_and_check();
    failures = 0;
    longest = 0;

    // Read the chain lengths
    // Each value passes through a scalar, because under Verilator 5.046 a plusarg read straight into an element of
    // this 40-entry array returns nothing.
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value) || value < 1) begin
        $display("FAIL no length for scan_in[%0d] (+length%0d=N)", k, k);
        return;
      end
      length[k] = value;
      if (length[k] > longest) longest = length[k];
    end
    if (!$value$plusargs("extra=%d", extra)) extra = 100;
    cycles = longest + extra;
    if (cycles >= MAX_CYCLES) begin
      $display("FAIL %0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES - 1);
      return;
    end

    // Cross two scan inputs on request
    // This stands for a netlist with two chains swapped, and the run must fail.
    if (!$value$plusargs("swap_a=%d", swap_a)) swap_a = -1;
    if (!$value$plusargs("swap_b=%d", swap_b)) swap_b = -1;
    if ((swap_a >= 0 || swap_b >= 0)
        && (swap_a < 0 || swap_a >= CHAINS || swap_b < 0 || swap_b >= CHAINS || swap_a == swap_b)) begin
      $display("FAIL +swap_a=%0d +swap_b=%0d do not name two chains", swap_a, swap_b);
      return;
    end
    if (swap_a >= 0)
      $display("scan: driving the pattern of scan_in[%0d] into scan_in[%0d] and back", swap_a, swap_b);

    // Seed each chain differently to catch swapped chains
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h9E3779B9 * (k + 1);
      checked[k] = 0;
      mismatches[k] = 0;
    end
    $display("scan: shifting %0d cycles through %0d chains of up to %0d flops", cycles, CHAINS, longest);

    // Shift and compare after every edge
    // Each SDFH stage inverts, so a chain of odd length returns its input inverted.
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int k = 0; k < CHAINS; k++) begin
        sent[k][edge_count] = state[k][0];
        drive[k] = state[k][0];
        state[k] = xorshift(state[k]);
      end
      if (swap_a >= 0) begin
        drive[swap_a] = sent[swap_b][edge_count];
        drive[swap_b] = sent[swap_a][edge_count];
      end
      scan_in = drive;
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (edge_count >= length[k]) begin
          logic expected;
          expected = sent[k][edge_count - length[k] + 1] ^ length[k][0];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (mismatches[k] <= 4)
              $display("scan: %s cycle %0d scan_out[%0d] %b, expected %b",
                       chain_name(k), edge_count, k, scan_out[k], expected);
          end
        end
      end
      if (edge_count % 200 == 0) $display("scan: %0d cycles shifted", edge_count);
    end

    // Report each chain
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan: scan_in[%0d] %s length %0d, %0d bits checked, %0d mismatches",
               k, chain_name(k), length[k], checked[k], mismatches[k]);
      if (mismatches[k] != 0 || checked[k] == 0) failures++;
    end
    if (failures == 0) $display("PASS every chain of the top shifts its pattern");
    else $display("FAIL %0d chains broken", failures);
  endtask

  initial begin
    shift_and_check();
    $finish;
  end

endmodule
