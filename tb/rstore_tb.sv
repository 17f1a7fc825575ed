// Reduction store top testbench

`timescale 1ns / 1ps

module rstore_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_BASE = 12'h008;
  localparam logic [11:0] ADDR_SEED0 = 12'h010;
  localparam logic [11:0] ADDR_DRAIN_FIRST = 12'h020;
  localparam logic [11:0] ADDR_DRAIN_COUNT = 12'h024;
  localparam logic [11:0] ADDR_DRAIN_CTRL = 12'h028;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h030;
  localparam logic [11:0] ADDR_CNT_PACKETS = 12'h040;
  localparam logic [11:0] ADDR_CNT_GROUPS = 12'h044;
  localparam logic [11:0] ADDR_CNT_PARKED = 12'h048;
  localparam logic [11:0] ADDR_CNT_DROPPED = 12'h04C;
  localparam logic [11:0] ADDR_CNT_REFUSED = 12'h050;

  localparam logic [31:0] ID_VALUE = 32'h5253_0100;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int CREDITS = 64;
  localparam int LINES = 2048;
  localparam int GROUPS = 4096;
  localparam logic [31:0] GOLDEN = 32'h9E37_79B9;
  localparam int ISOLATED_CREDIT_CYCLES = 19;

  // STATUS bits
  localparam int STATUS_DRAIN = 0;
  localparam int STATUS_BIST = 1;
  localparam int STATUS_DONE = 2;
  localparam int STATUS_FAIL = 3;
  localparam int STATUS_OUTSTANDING = 4;

  // Data kinds of generated packets
  localparam int DATA_EXACT = 0;
  localparam int DATA_RANDOM = 1;
  localparam int DATA_SPECIAL = 2;
  localparam int DATA_GRADIENT = 3;

  // Drain ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_HELD = 3;

  // Ports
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

  // Run options
  string test_name;
  real period_ns;
  int unsigned seed;

  // Core and AXI clocks
  // Toggle axi_clk on every rising edge of clk, so that each of its rising edges lands on one of clk.
  initial begin
    period_ns = 0.8333;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    axi_clk = 1'b0;
    #(period_ns);
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Scan clock
  initial begin
    scan_clk = 1'b0;
    forever begin
      #2.5;
      scan_clk = !scan_clk;
    end
  end

  // Cycle count
  longint cycle;
  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Error reporting
  int errors;
  initial errors = 0;

  function automatic void report_error(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns (%s): %s", $realtime, test_name, message);
  endfunction

  // Report a repeated protocol error three times, then only count it
  int ready_errors;
  initial ready_errors = 0;

  function automatic void report_ready(string message);
    ready_errors++;
    if (ready_errors <= 3)
      report_error(message);
    else
      errors++;
  endfunction

  // Bench random numbers
  // Keep an own xorshift generator so that data does not depend on the simulator's random seeding.
  logic [31:0] rng;

  function automatic logic [31:0] xorshift32(logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  function automatic logic [31:0] random32();
    rng = xorshift32(rng);
    return rng;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // FP32 reference
  function automatic logic is_nan32(logic [31:0] x);
    return (x[30:23] == 8'hFF) && (x[22:0] != 0);
  endfunction

  function automatic logic is_inf32(logic [31:0] x);
    return (x[30:23] == 8'hFF) && (x[22:0] == 0);
  endfunction

  function automatic logic [31:0] flush32(logic [31:0] x);
    if (x[30:23] == 8'h00)
      return {x[31], 31'b0};
    return x;
  endfunction

  // Add exactly on a 2^-149 grid, then round to nearest even
  function automatic logic [31:0] fp32_add(logic [31:0] a_in, logic [31:0] b_in);
    logic [31:0] a;
    logic [31:0] b;
    logic [299:0] ma;
    logic [299:0] mb;
    logic [299:0] sum;
    logic [299:0] keep;
    logic [299:0] rest;
    logic [299:0] half;
    logic sign;
    int top;
    int shift;
    int exponent;
    a = flush32(a_in);
    b = flush32(b_in);

    // Specials
    if (is_nan32(a) || is_nan32(b))
      return 32'h7FC0_0000;
    if (is_inf32(a) && is_inf32(b) && (a[31] != b[31]))
      return 32'h7FC0_0000;
    if (is_inf32(a))
      return a;
    if (is_inf32(b))
      return b;
    if ((a[30:0] == 0) && (b[30:0] == 0))
      return {a[31] & b[31], 31'b0};

    // Signed magnitudes
    ma = '0;
    mb = '0;
    if (a[30:0] != 0)
      ma = {276'b0, 1'b1, a[22:0]} << (a[30:23] - 1);
    if (b[30:0] != 0)
      mb = {276'b0, 1'b1, b[22:0]} << (b[30:23] - 1);
    if (a[31] == b[31]) begin
      sum = ma + mb;
      sign = a[31];
    end else if (ma >= mb) begin
      sum = ma - mb;
      sign = a[31];
    end else begin
      sum = mb - ma;
      sign = b[31];
    end
    if (sum == 0)
      return 32'h0000_0000;

    // Normalise and round
    top = 0;
    for (int i = 0; i < 300; i++)
      if (sum[i])
        top = i;
    if (top < 23)
      return {sign, 31'b0};
    keep = sum;
    if (top > 23) begin
      shift = top - 23;
      keep = sum >> shift;
      rest = sum & ((300'b1 << shift) - 1);
      half = 300'b1 << (shift - 1);
      if ((rest > half) || ((rest == half) && keep[0]))
        keep = keep + 1;
      if (keep[24]) begin
        keep = keep >> 1;
        top = top + 1;
      end
    end
    exponent = top - 22;
    if (exponent >= 255)
      return {sign, 8'hFF, 23'b0};
    return {sign, exponent[7:0], keep[22:0]};
  endfunction

  // Stochastic rounding to BF16
  function automatic logic [15:0] round_bf16(logic [31:0] s, logic [31:0] state);
    logic [31:0] total;
    if (is_nan32(s))
      return 16'h7FC0;
    if (is_inf32(s) || (s[30:0] == 0))
      return s[31:16];
    total = s + {16'b0, state[15:0]};
    if (total[30:23] == 8'h00)
      return {total[31], 15'b0};
    return total[31:16];
  endfunction

  function automatic logic [31:0] lane_seed(logic [31:0] value, int lane);
    logic [31:0] spread;
    spread = GOLDEN * (lane + 1);
    if ((value ^ spread) == 0)
      return spread;
    return value ^ spread;
  endfunction

  // Exact value k * 2^e as FP32
  function automatic logic [31:0] scaled_fp32(int k, int e);
    int magnitude;
    int top;
    logic [31:0] mantissa;
    logic [7:0] biased;
    if (k == 0)
      return 32'h0;
    magnitude = (k < 0) ? -k : k;
    top = 0;
    for (int i = 0; i < 8; i++)
      if (magnitude[i])
        top = i;
    mantissa = (magnitude << (23 - top)) & 32'h007F_FFFF;
    biased = 8'(e + top + 127);
    return {(k < 0), biased, mantissa[22:0]};
  endfunction

  // Buffer model, indexed by local group
  logic [15:0] model_value [GROUPS][8];
  bit model_known [GROUPS];
  bit model_exact [GROUPS];
  int model_budget [GROUPS][8];
  logic [31:0] model_state [4][8];
  logic [31:0] base_reg;
  longint exp_packets;
  longint exp_groups;
  longint exp_dropped;
  longint exp_refused;

  function automatic void model_forget();
    for (int g = 0; g < GROUPS; g++)
      model_known[g] = 1'b0;
  endfunction

  function automatic void model_zero(int g);
    model_known[g] = 1'b1;
    model_exact[g] = 1'b1;
    for (int e = 0; e < 8; e++) begin
      model_value[g][e] = 16'h0000;
      model_budget[g][e] = 0;
    end
  endfunction

  function automatic void model_seed(int slice, logic [31:0] value);
    for (int lane = 0; lane < 8; lane++)
      model_state[slice][lane] = lane_seed(value, lane);
  endfunction

  // Bring the model to the state after a core reset
  function automatic void model_core_reset();
    model_forget();
    for (int s = 0; s < 4; s++)
      model_seed(s, 32'h0);
    base_reg = 32'h0;
    exp_packets = 0;
    exp_groups = 0;
    exp_dropped = 0;
    exp_refused = 0;
    model_flush();
  endfunction

  function automatic int scale_exponent(int g, int element);
    return ((g * 5 + element * 3) % 29) - 14;
  endfunction

  // Partial whose sums stay exact in BF16 in any order
  // Every element keeps its own scale, and the sum of magnitudes stays below 2^8.
  function automatic logic [31:0] exact_partial(int g, int element);
    int k;
    int magnitude;
    if (!model_exact[g])
      return 32'h0;
    k = random_below(31) - 15;
    magnitude = (k < 0) ? -k : k;
    if (model_budget[g][element] + magnitude > 240)
      return 32'h0;
    model_budget[g][element] += magnitude;
    return scaled_fp32(k, scale_exponent(g, element));
  endfunction

  function automatic logic [31:0] random_normal();
    logic [31:0] x;
    x = random32();
    return {x[31], 8'(124 + (x[30:23] % 7)), x[22:0]};
  endfunction

  // Gradient partial sum
  // Exponents run evenly from 2^-14 to 2^1, about five decades around the 2^-10 to 2^0 where most gradient
  // partials fall, so that the lanes see both small and large alignment shifts and cancellation of either sign.
  function automatic logic [31:0] random_gradient();
    logic [31:0] x;
    x = random32();
    return {x[31], 8'(113 + x[26:23]), x[22:0]};
  endfunction

  // Pick from zeros, subnormals, extremes, infinities and NaNs
  function automatic logic [31:0] random_special();
    logic [31:0] x;
    logic sign;
    x = random32();
    sign = x[31];
    case (random_below(12))
      0: return {sign, 31'b0};
      1: return {sign, 8'h00, x[22:0] | 23'h1};
      2: return {sign, 8'h01, 23'h0};
      3: return {sign, 8'h01, x[22:0]};
      4: return {sign, 8'hFE, 23'h7F_FFFF};
      5: return {sign, 8'hFE, x[22:16], 16'h0};
      6: return {sign, 8'hFF, 23'h0};
      7: return {sign, 8'hFF, x[22:0] | 23'h1};
      8: return {sign, 8'h7F, 23'h0};
      9: return {sign, 8'(1 + (x[7:0] % 4)), x[22:0]};
      10: return {sign, 8'(250 + (x[7:0] % 5)), x[22:0]};
      default: return random_normal();
    endcase
  endfunction

  // Slice issue model
  // Packets leave the FIFO model one per cycle and their groups issue by the slice's rules, so that random data can
  // be checked wherever the arrival pattern at the slices is known. That holds while the distribution never waits,
  // because the path from the pins to a slice then has a fixed length.
  typedef struct {
    bit valid;
    int g;
    logic [7:0] mask;
    logic [255:0] data;
  } group_t;

  typedef struct {
    group_t low;
    group_t high;
  } split_t;

  split_t model_fifo[$];
  bit model_hold;
  group_t parked_group [4][64];
  int parked_count [4];
  group_t flight_group [4][7];
  longint exp_parked;
  bit parked_known;

  function automatic void model_flush();
    model_fifo.delete();
    for (int s = 0; s < 4; s++) begin
      parked_count[s] = 0;
      for (int k = 0; k < 7; k++)
        flight_group[s][k].valid = 1'b0;
    end
    exp_parked = 0;
    parked_known = 1'b1;
  endfunction

  // Add one issued group to the buffer model
  function automatic void model_add(group_t group);
    logic [31:0] partial;
    logic [31:0] sum;
    int slice;
    slice = group.g % 4;
    for (int e = 0; e < 8; e++) begin
      if (!group.mask[e])
        continue;
      partial = group.data[32 * e +: 32];
      sum = fp32_add({model_value[group.g][e], 16'h0}, partial);
      model_value[group.g][e] = round_bf16(sum, model_state[slice][e]);
      model_state[slice][e] = xorshift32(model_state[slice][e]);
    end
  endfunction

  function automatic bit word_in_flight(int slice, int word);
    for (int k = 1; k <= 6; k++)
      if (flight_group[slice][k].valid && ((flight_group[slice][k].g >> 2) == word))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void park_group(int slice, group_t group);
    if (parked_count[slice] == 64) begin
      report_error($sformatf("model: parked table of slice %0d overflows", slice));
      return;
    end
    parked_group[slice][parked_count[slice]] = group;
    parked_count[slice]++;
    exp_parked++;
  endfunction

  // Run one S1 cycle of a slice
  // flight_group[s][k] holds the group issued k cycles ago, so k = 1 to 6 are S2 to S7.
  function automatic void slice_cycle(int slice, group_t arriving);
    group_t issued;
    bit write_valid;
    int write_bank;
    int pick;
    int word;
    bit head;
    bit waiting;
    issued.valid = 1'b0;
    write_valid = flight_group[slice][6].valid;
    write_bank = (flight_group[slice][6].g >> 2) % 4;

    // Pick the oldest eligible parked group
    pick = -1;
    for (int i = 0; (i < parked_count[slice]) && (pick < 0); i++) begin
      word = parked_group[slice][i].g >> 2;
      head = 1'b1;
      for (int j = 0; j < i; j++)
        if ((parked_group[slice][j].g >> 2) == word)
          head = 1'b0;
      if (head && !word_in_flight(slice, word) && !(write_valid && ((word % 4) == write_bank)))
        pick = i;
    end

    // Issue the pick or the new group, park the other
    if (pick >= 0) begin
      issued = parked_group[slice][pick];
      for (int i = pick; i < parked_count[slice] - 1; i++)
        parked_group[slice][i] = parked_group[slice][i + 1];
      parked_count[slice]--;
      if (arriving.valid)
        park_group(slice, arriving);
    end else if (arriving.valid) begin
      word = arriving.g >> 2;
      waiting = 1'b0;
      for (int i = 0; i < parked_count[slice]; i++)
        if ((parked_group[slice][i].g >> 2) == word)
          waiting = 1'b1;
      if (waiting || word_in_flight(slice, word) || (write_valid && ((word % 4) == write_bank)))
        park_group(slice, arriving);
      else
        issued = arriving;
    end

    // Advance the pipeline
    for (int k = 6; k > 1; k--)
      flight_group[slice][k] = flight_group[slice][k - 1];
    flight_group[slice][1] = issued;
    if (issued.valid)
      model_add(issued);
  endfunction

  // Run one cycle of the distribution and the slices
  function automatic void model_cycle();
    group_t arriving [4];
    split_t packet;
    for (int s = 0; s < 4; s++)
      arriving[s].valid = 1'b0;
    if (!model_hold && (model_fifo.size() != 0)) begin
      packet = model_fifo.pop_front();
      if (packet.low.valid)
        arriving[packet.low.g % 4] = packet.low;
      if (packet.high.valid)
        arriving[packet.high.g % 4] = packet.high;
    end
    for (int s = 0; s < 4; s++)
      slice_cycle(s, arriving[s]);
  endfunction

  // Count an accepted packet and queue its groups
  // A packet that waits behind a drain leaves the FIFO at a time that the bench only estimates, so the parked
  // count is no longer predicted after it.
  function automatic void model_accept(logic [31:0] addr, logic [15:0] mask, logic [511:0] data);
    logic [31:0] g;
    group_t group;
    split_t packet;
    exp_packets++;
    packet.low.valid = 1'b0;
    packet.high.valid = 1'b0;
    for (int half = 0; half < 2; half++) begin
      g = addr + half - base_reg;
      group.valid = 1'b0;
      group.g = int'(g[11:0]);
      group.mask = mask[8 * half +: 8];
      group.data = data[256 * half +: 256];
      if (group.mask == 0)
        continue;
      if (g >= GROUPS) begin
        exp_dropped++;
        continue;
      end
      exp_groups++;
      group.valid = 1'b1;
      if (half == 0)
        packet.low = group;
      else
        packet.high = group;
    end
    if (model_hold || (model_fifo.size() != 0))
      parked_known = 1'b0;
    model_fifo.push_back(packet);
  endfunction

  // Packets
  typedef struct {
    logic [31:0] addr;
    logic [15:0] mask;
    logic [511:0] data;
    int gap;
  } packet_t;

  function automatic packet_t make_packet(logic [31:0] addr, logic [15:0] mask, int kind, int gap);
    packet_t p;
    logic [31:0] g;
    int index;
    p.addr = addr;
    p.mask = mask;
    p.gap = gap;
    for (int half = 0; half < 2; half++) begin
      g = addr + half - base_reg;
      if ((g < GROUPS) && (kind != DATA_EXACT) && (mask[8 * half +: 8] != 0))
        model_exact[g] = 1'b0;
      for (int e = 0; e < 8; e++) begin
        index = 8 * half + e;
        if ((g >= GROUPS) || !mask[index])
          p.data[32 * index +: 32] = random32();
        else if (kind == DATA_EXACT)
          p.data[32 * index +: 32] = exact_partial(int'(g), e);
        else if (kind == DATA_RANDOM)
          p.data[32 * index +: 32] = random_normal();
        else if (kind == DATA_GRADIENT)
          p.data[32 * index +: 32] = random_gradient();
        else
          p.data[32 * index +: 32] = random_special();
      end
    end
    return p;
  endfunction

  // Mostly full lane masks, never an empty group
  function automatic logic [15:0] workload_mask();
    logic [15:0] mask;
    if (random_below(10) != 0)
      return 16'hFFFF;
    mask = 16'(random32());
    if (mask[7:0] == 0)
      mask[0] = 1'b1;
    if (mask[15:8] == 0)
      mask[8] = 1'b1;
    return mask;
  endfunction

  // Lines that the DMA expects
  typedef struct {
    int line;
    bit clear;
    bit check;
  } line_t;

  line_t drain_expect[$];

  // Sender
  // A core reset clears the sender's credits and queue, because the sender belongs to the core reset domain.
  packet_t send_queue[$];
  longint accept_cycle[$];
  int credits;
  int credits_lost;
  int since_send;
  longint sent_total;
  bit refuse_mode;
  int offer_left;
  bit reset_seen;
  int reset_edges;
  int release_edges;
  bit scan_mode;
  int reset_credits;
  int least_credits;
  longint last_accept_cycle;
  longint last_credit_cycle;

  initial begin
    ing_valid = 1'b0;
    ing_addr = '0;
    ing_mask = '0;
    ing_data = '0;
    credits = 0;
    credits_lost = 0;
    since_send = 1000;
    sent_total = 0;
    refuse_mode = 1'b0;
    offer_left = 0;
    reset_seen = 1'b0;
    reset_edges = 0;
    release_edges = 0;
    scan_mode = 1'b0;
    reset_credits = 0;
    least_credits = 0;
    last_accept_cycle = 0;
    last_credit_cycle = 0;
  end

  // Drive in the middle of a cycle, then sample the block's outputs of that cycle
  // Driving at the falling edge keeps the bench clear of any ordering between its processes and the block's clock tree.
  // The scan clock check drives the pins itself, so this process stands aside while it runs.
  always @(negedge clk) begin
    if (!scan_mode) begin
      if (!rst_n) begin
        reset_seen = 1'b1;
        reset_edges++;
        credits = 0;
        credits_lost = 0;
        send_queue.delete();
        since_send = 1000;
        release_edges = 0;
        reset_credits = 0;
      end else begin
        reset_edges = 0;
        if (release_edges < 1000)
          release_edges++;
      end

      // Send or offer in this cycle
      since_send++;
      if (offer_left > 0) begin
        offer_left--;
        ing_valid = 1'b1;
        ing_addr = random32();
        ing_mask = 16'hFFFF;
        ing_data = {16{random32()}};
      end else if (rst_n && reset_seen && (send_queue.size() > 0) && (credits > 0)
                   && (since_send >= send_queue[0].gap)) begin
        packet_t p;
        p = send_queue.pop_front();
        credits--;
        if (credits < least_credits)
          least_credits = credits;
        since_send = 0;
        sent_total++;
        accept_cycle.push_back(cycle);
        last_accept_cycle = cycle;
        ing_valid = 1'b1;
        ing_addr = p.addr;
        ing_mask = p.mask;
        ing_data = p.data;
        if (refuse_mode) begin
          credits_lost++;
          exp_refused++;
        end else begin
          model_accept(p.addr, p.mask, p.data);
        end
      end else begin
        ing_valid = 1'b0;
      end

      // Count a credit returned in this cycle
      #0.01;
      if (!rst_n) begin
        if ((reset_edges >= 6) && (crd_return !== 1'b0))
          report_error("crd_return is not low while the core is in reset");
      end else if (reset_seen) begin
        if ((release_edges <= 7) && (crd_return === 1'b1))
          report_error($sformatf("credit returned %0d edges after the core reset was released, inside the reset term",
                                 release_edges));
        if ((crd_return !== 1'b1) && (reset_credits > 0) && (reset_credits < CREDITS))
          report_error($sformatf("credits after the core reset stopped after %0d", reset_credits));
        if (crd_return === 1'b1) begin
          credits++;
          if (reset_credits < CREDITS)
            reset_credits++;
          last_credit_cycle = cycle;
          if (credits + credits_lost > CREDITS)
            report_error($sformatf("sender holds %0d credits (%0d lost to refusal), over 64", credits, credits_lost));
        end else if (crd_return !== 1'b0) begin
          report_error("crd_return is unknown");
        end
      end
    end

    // Step the issue model
    model_hold = (drain_expect.size() != 0);
    model_cycle();
  end

  // Drain receiver
  // A core reset drops the lines that the DMA still expects, because its transfer belongs to the core reset domain.
  int ready_mode;
  int ready_run;
  bit ready_level;
  bit ready_hold;
  longint groups_compared;
  longint line_first_cycle;
  longint line_last_cycle;
  logic previous_valid;
  logic previous_ready;
  logic [255:0] previous_data;
  logic previous_last;

  initial begin
    drn_ready = 1'b0;
    ready_mode = READY_ALWAYS;
    ready_run = 0;
    ready_level = 1'b1;
    ready_hold = 1'b0;
    groups_compared = 0;
    line_first_cycle = 0;
    line_last_cycle = 0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_data = '0;
    previous_last = 1'b0;
  end

  function automatic void check_line(line_t entry, logic [255:0] data, logic last);
    int g;
    logic [15:0] got;
    if (last !== (drain_expect.size() == 0))
      report_error($sformatf("drain line %0d: drn_last %b, expected %b", entry.line, last, drain_expect.size() == 0));
    for (int half = 0; half < 2; half++) begin
      g = 2 * entry.line + half;
      if (entry.check && model_known[g]) begin
        groups_compared++;
        for (int e = 0; e < 8; e++) begin
          got = data[128 * half + 16 * e +: 16];
          if (got !== model_value[g][e])
            report_error($sformatf("drain line %0d group %0d element %0d: expected %04h, got %04h",
                                   entry.line, g, e, model_value[g][e], got));
        end
      end
      if (entry.clear)
        model_zero(g);
    end
  endfunction

  always @(negedge clk) begin
    if (scan_mode) begin
      drn_ready = 1'b0;
    end else if (!rst_n) begin
      drn_ready = 1'b0;
      drain_expect.delete();
      previous_valid = 1'b0;
      previous_ready = 1'b0;
      #0.01;
      if ((reset_edges >= 6) && (drn_valid !== 1'b0))
        report_error("drn_valid is not low while the core is in reset");
    end else if (reset_seen) begin

      // Choose ready for this cycle
      case (ready_mode)
        READY_ALWAYS: drn_ready = 1'b1;
        READY_RANDOM: drn_ready = random32() >= 32'h8000_0000;
        READY_BURSTS: begin
          if (ready_run == 0) begin
            ready_level = !ready_level;
            ready_run = ready_level ? 1 + random_below(12) : random_below(40);
          end
          if (ready_run > 0)
            ready_run--;
          drn_ready = ready_level;
        end
        default: drn_ready = !ready_hold;
      endcase
      #0.01;

      // Hold a stalled line
      if (previous_valid && !previous_ready) begin
        if (drn_valid !== 1'b1)
          report_error("drn_valid fell before the line was taken");
        else if ((drn_data !== previous_data) || (drn_last !== previous_last))
          report_error("drn_data or drn_last changed while the line was stalled");
      end

      // Take and check a line
      if ((release_edges <= 5) && (drn_valid === 1'b1))
        report_error($sformatf("drn_valid high %0d edges after the core reset was released", release_edges));
      if ((drn_valid === 1'b1) && (drain_expect.size() == 0)) begin
        report_error($sformatf("drain line offered while no drain runs (drn_last %b)", drn_last));
      end else if ((drn_valid === 1'b1) && drn_ready) begin
        line_t entry;
        entry = drain_expect.pop_front();
        line_last_cycle = cycle;
        check_line(entry, drn_data, drn_last);
      end else if (drn_valid !== 1'b0 && drn_valid !== 1'b1) begin
        report_error("drn_valid is unknown");
      end
      previous_valid = drn_valid;
      previous_ready = drn_ready;
      previous_data = drn_data;
      previous_last = drn_last;
    end
  end


  // AXI4-Lite master
  // Each AXI cycle is driven and sampled at the falling edge of clk in its second half.
  int core_accesses;
  int write_order;
  bit axi_write_open;
  bit axi_read_open;
  int axi_reset_edges;

  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    core_accesses = 0;
    write_order = 0;
    axi_write_open = 1'b0;
    axi_read_open = 1'b0;
    axi_reset_edges = 0;
  end

  task automatic axi_tick();
    @(negedge clk);
    while (axi_clk)
      @(negedge clk);
  endtask

  // Watch the slave, in reset and out of it
  always begin
    axi_tick();
    #0.005;
    if (scan_mode) begin
      axi_reset_edges = 0;
    end else if (!axi_rst_n) begin
      axi_reset_edges++;
      if ((axi_reset_edges >= 6) && reset_seen
          && ((s_axi_awready !== 1'b0) || (s_axi_wready !== 1'b0) || (s_axi_arready !== 1'b0)
              || (s_axi_bvalid !== 1'b0) || (s_axi_rvalid !== 1'b0)))
        report_error("an AXI ready or response valid is high while the AXI domain is in reset");
    end else begin
      axi_reset_edges = 0;
      if (reset_seen && (s_axi_bvalid === 1'b1) && !axi_write_open)
        report_error("BVALID without an open write");
      if (reset_seen && (s_axi_rvalid === 1'b1) && !axi_read_open)
        report_error("RVALID without an open read");
    end
  end

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_write_open = 1'b0;
    axi_read_open = 1'b0;
  endtask

  // Spacing of the second write channel and hold-off of BREADY and RREADY, in AXI cycles
  int axi_gap;
  int axi_response_delay;

  initial begin
    axi_gap = 0;
    axi_response_delay = 0;
  end

  // Write with AW and W together (order 0), AW first (1) or W first (2)
  // An AXI reset during the access abandons it and leaves done low.
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, input int order,
                           output logic [1:0] resp, output bit done);
    bit aw_done;
    bit w_done;
    int since_first;
    int held;
    logic [1:0] held_resp;
    int waited;
    done = 1'b0;
    resp = 2'bxx;
    aw_done = 1'b0;
    w_done = 1'b0;
    since_first = 0;
    held = 0;
    held_resp = 2'bxx;
    waited = 0;
    axi_write_open = 1'b1;
    forever begin
      axi_tick();
      if (!axi_rst_n) begin
        axi_idle();
        return;
      end

      // Drive this cycle
      if (aw_done || w_done)
        since_first++;
      s_axi_awvalid = !aw_done && ((order != 2) || (w_done && (since_first > axi_gap)));
      s_axi_awaddr = addr;
      s_axi_wvalid = !w_done && ((order != 1) || (aw_done && (since_first > axi_gap)));
      s_axi_wdata = data;
      s_axi_wstrb = strb;
      s_axi_bready = held >= axi_response_delay;
      #0.01;

      // Take the response, then the address and data handshakes
      if (s_axi_bvalid === 1'b1) begin
        if (!aw_done || !w_done)
          report_error($sformatf("BVALID for 0x%03h before both AW and W were taken", addr));
        if ((held > 0) && (s_axi_bresp !== held_resp))
          report_error($sformatf("BRESP for 0x%03h changed while BREADY was low", addr));
        held_resp = s_axi_bresp;
        if (s_axi_bready) begin
          resp = s_axi_bresp;
          done = 1'b1;
          axi_write_open = 1'b0;
          if (addr != ADDR_ID)
            core_accesses++;
          return;
        end
        held++;
      end else if (held > 0) begin
        report_error($sformatf("BVALID for 0x%03h fell before BREADY", addr));
      end
      if (aw_done && w_done && !axi_read_open
          && ((s_axi_awready === 1'b1) || (s_axi_wready === 1'b1) || (s_axi_arready === 1'b1)))
        report_ready($sformatf("a ready is high while the write to 0x%03h is in progress", addr));
      if (s_axi_awvalid && (s_axi_awready === 1'b1))
        aw_done = 1'b1;
      if (s_axi_wvalid && (s_axi_wready === 1'b1))
        w_done = 1'b1;
      waited++;
      if (waited > 4000) begin
        report_error($sformatf("AXI write to 0x%03h timed out", addr));
        axi_tick();
        axi_idle();
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp, output bit done);
    bit ar_done;
    int held;
    logic [33:0] held_beat;
    int waited;
    done = 1'b0;
    resp = 2'bxx;
    data = 'x;
    ar_done = 1'b0;
    held = 0;
    held_beat = 'x;
    waited = 0;
    axi_read_open = 1'b1;
    forever begin
      axi_tick();
      if (!axi_rst_n) begin
        axi_idle();
        return;
      end
      s_axi_arvalid = !ar_done;
      s_axi_araddr = addr;
      s_axi_rready = held >= axi_response_delay;
      #0.01;
      if (s_axi_rvalid === 1'b1) begin
        if (!ar_done)
          report_error($sformatf("RVALID for 0x%03h before AR was taken", addr));
        if ((held > 0) && ({s_axi_rresp, s_axi_rdata} !== held_beat))
          report_error($sformatf("RDATA or RRESP for 0x%03h changed while RREADY was low", addr));
        held_beat = {s_axi_rresp, s_axi_rdata};
        if (s_axi_rready) begin
          data = s_axi_rdata;
          resp = s_axi_rresp;
          done = 1'b1;
          axi_read_open = 1'b0;
          if (addr != ADDR_ID)
            core_accesses++;
          return;
        end
        held++;
      end else if (held > 0) begin
        report_error($sformatf("RVALID for 0x%03h fell before RREADY", addr));
      end
      if (ar_done && !axi_write_open
          && ((s_axi_awready === 1'b1) || (s_axi_wready === 1'b1) || (s_axi_arready === 1'b1)))
        report_ready($sformatf("a ready is high while the read of 0x%03h is in progress", addr));
      if (s_axi_arvalid && (s_axi_arready === 1'b1))
        ar_done = 1'b1;
      waited++;
      if (waited > 4000) begin
        report_error($sformatf("AXI read of 0x%03h timed out", addr));
        axi_tick();
        axi_idle();
        return;
      end
    end
  endtask

  // Order of a raced read against its write
  localparam int ORDER_READ_FIRST = 0;
  localparam int ORDER_WRITE_FIRST = 1;
  localparam int ORDER_SPLIT = 2;
  localparam int RACE_CYCLES = 200;

  // Order that the AXI cycles of the handshakes give, with -1 for a channel not taken yet
  // A read taken together with AW or W, or after both, comes after the write. A read taken before either half is in
  // progress at once, so it comes first. A read taken between the two halves may come either way.
  function automatic int race_order(int aw_cycle, int w_cycle, int ar_cycle);
    if ((ar_cycle == aw_cycle) || (ar_cycle == w_cycle))
      return ORDER_WRITE_FIRST;
    if ((aw_cycle >= 0) && (aw_cycle < ar_cycle) && (w_cycle >= 0) && (w_cycle < ar_cycle))
      return ORDER_WRITE_FIRST;
    if (((aw_cycle < 0) || (aw_cycle > ar_cycle)) && ((w_cycle < 0) || (w_cycle > ar_cycle)))
      return ORDER_READ_FIRST;
    return ORDER_SPLIT;
  endfunction

  // Race a write and a read of one register
  // Each channel raises its valid in its own AXI cycle after the start and holds it until taken. A port that has not
  // finished both accesses after RACE_CYCLES is reported and left hung for the caller to reset.
  task automatic axi_race(input logic [11:0] addr, input logic [31:0] old_value, input logic [31:0] new_value,
                          input int aw_at, input int w_at, input int ar_at, output int order, output bit hung,
                          output string taken);
    int aw_cycle;
    int w_cycle;
    int ar_cycle;
    int b_cycle;
    int r_cycle;
    int b_held;
    int r_held;
    logic [1:0] held_bresp;
    logic [33:0] held_beat;
    bit write_busy;
    bit read_busy;
    string name;
    string missing;
    string channels [5];
    int cycles_of [5];
    channels = '{"AW", "W", "AR", "B", "R"};
    aw_cycle = -1;
    w_cycle = -1;
    ar_cycle = -1;
    b_cycle = -1;
    r_cycle = -1;
    b_held = 0;
    r_held = 0;
    held_bresp = 2'bxx;
    held_beat = 'x;
    order = ORDER_SPLIT;
    hung = 1'b0;
    name = $sformatf("0x%03h with AW at %0d, W at %0d, AR at %0d", addr, aw_at, w_at, ar_at);
    axi_write_open = 1'b1;
    axi_read_open = 1'b1;
    for (int c = 0; c < RACE_CYCLES; c++) begin
      axi_tick();

      // Drive this cycle
      s_axi_awvalid = (aw_cycle < 0) && (c >= aw_at);
      s_axi_awaddr = addr;
      s_axi_wvalid = (w_cycle < 0) && (c >= w_at);
      s_axi_wdata = new_value;
      s_axi_wstrb = 4'hF;
      s_axi_arvalid = (ar_cycle < 0) && (c >= ar_at);
      s_axi_araddr = addr;
      s_axi_bready = (b_cycle < 0) && (b_held >= axi_response_delay);
      s_axi_rready = (r_cycle < 0) && (r_held >= axi_response_delay);
      #0.01;

      // Keep every ready low while an access is in progress
      write_busy = (aw_cycle >= 0) && (w_cycle >= 0) && (b_cycle < 0);
      read_busy = (ar_cycle >= 0) && (r_cycle < 0)
                  && ((b_cycle >= 0) || (race_order(aw_cycle, w_cycle, ar_cycle) == ORDER_READ_FIRST));
      if ((write_busy || read_busy)
          && ((s_axi_awready === 1'b1) || (s_axi_wready === 1'b1) || (s_axi_arready === 1'b1)))
        report_ready($sformatf("%s: a ready is high in cycle %0d while the %s is in progress", name, c,
                               write_busy ? "write" : "read"));

      // Take the write response
      if (s_axi_bvalid === 1'b1) begin
        if ((aw_cycle < 0) || (w_cycle < 0))
          report_error($sformatf("%s: BVALID in cycle %0d before both AW and W were taken", name, c));
        if ((b_held > 0) && (s_axi_bresp !== held_bresp))
          report_error($sformatf("%s: BRESP changed while BREADY was low", name));
        held_bresp = s_axi_bresp;
        if (s_axi_bready) begin
          b_cycle = c;
          axi_write_open = 1'b0;
          if (s_axi_bresp !== RESP_OKAY)
            report_error($sformatf("%s: BRESP %b, expected OKAY", name, s_axi_bresp));
        end else begin
          b_held++;
        end
      end else if ((b_held > 0) && (b_cycle < 0)) begin
        report_error($sformatf("%s: BVALID fell before BREADY", name));
      end

      // Take the read data, which must follow the write's response when the write goes first
      if (s_axi_rvalid === 1'b1) begin
        if (ar_cycle < 0)
          report_error($sformatf("%s: RVALID in cycle %0d before AR was taken", name, c));
        else if ((race_order(aw_cycle, w_cycle, ar_cycle) == ORDER_WRITE_FIRST) && ((b_cycle < 0) || (b_cycle == c)))
          report_error($sformatf("%s: RVALID in cycle %0d before the write's response was taken", name, c));
        if ((r_held > 0) && ({s_axi_rresp, s_axi_rdata} !== held_beat))
          report_error($sformatf("%s: RDATA or RRESP changed while RREADY was low", name));
        held_beat = {s_axi_rresp, s_axi_rdata};
        if (s_axi_rready && (ar_cycle >= 0)) begin
          r_cycle = c;
          axi_read_open = 1'b0;
          order = race_order(aw_cycle, w_cycle, ar_cycle);
          if (s_axi_rresp !== RESP_OKAY)
            report_error($sformatf("%s: RRESP %b, expected OKAY", name, s_axi_rresp));
          if ((order == ORDER_WRITE_FIRST) && (s_axi_rdata !== new_value))
            report_error($sformatf("%s: the read goes after the write but returns %08h, expected the new value %08h",
                                   name, s_axi_rdata, new_value));
          if ((order == ORDER_READ_FIRST) && (s_axi_rdata !== old_value))
            report_error($sformatf("%s: the read goes first but returns %08h, expected the old value %08h",
                                   name, s_axi_rdata, old_value));
          if ((order == ORDER_SPLIT) && (s_axi_rdata !== old_value) && (s_axi_rdata !== new_value))
            report_error($sformatf("%s: read returns %08h, neither the old value %08h nor the new one %08h", name,
                                   s_axi_rdata, old_value, new_value));
        end else begin
          r_held++;
        end
      end else if ((r_held > 0) && (r_cycle < 0)) begin
        report_error($sformatf("%s: RVALID fell before RREADY", name));
      end

      // Record the handshakes of this cycle
      if (s_axi_awvalid && (s_axi_awready === 1'b1))
        aw_cycle = c;
      if (s_axi_wvalid && (s_axi_wready === 1'b1))
        w_cycle = c;
      if (s_axi_arvalid && (s_axi_arready === 1'b1))
        ar_cycle = c;
      if ((b_cycle >= 0) && (r_cycle >= 0))
        break;
    end
    cycles_of = '{aw_cycle, w_cycle, ar_cycle, b_cycle, r_cycle};

    // List the handshakes, and name what is missing
    taken = "";
    missing = "";
    foreach (cycles_of[n]) begin
      if (cycles_of[n] >= 0)
        taken = {taken, (taken == "") ? "" : ", ", $sformatf("%s in cycle %0d", channels[n], cycles_of[n])};
      else
        missing = {missing, " ", channels[n]};
    end
    if (missing == "")
      return;
    axi_idle();
    report_error($sformatf("%s: port hung, no handshake on%s within %0d AXI cycles (taken: %0s)", name, missing,
                           RACE_CYCLES, (taken == "") ? "none" : taken));
    hung = 1'b1;
  endtask

  // Reset the AXI domain to free a hung port, so that the run goes on
  task automatic axi_recover();
    step("AXI reset to free the hung register port");
    axi_tick();
    #(period_ns * 0.2);
    axi_rst_n = 1'b0;
    axi_cycles(12);
    #(period_ns * 0.3);
    axi_rst_n = 1'b1;
    axi_cycles(8);
    core_accesses = 0;
  endtask


  // Register access with an expected response
  task automatic reg_write_resp(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] resp;
    bit done;
    axi_write(addr, data, 4'hF, write_order, resp, done);
    write_order = (write_order + 1) % 3;
    if (!done)
      report_error($sformatf("write of 0x%03h did not complete", addr));
    else if (resp !== expected)
      report_error($sformatf("write of %08h to 0x%03h: BRESP %b, expected %b", data, addr, resp, expected));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    reg_write_resp(addr, data, RESP_OKAY);
  endtask

  task automatic reg_read_resp(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] expected);
    logic [1:0] resp;
    bit done;
    axi_read(addr, data, resp, done);
    if (!done)
      report_error($sformatf("read of 0x%03h did not complete", addr));
    else if (resp !== expected)
      report_error($sformatf("read of 0x%03h: RRESP %b, expected %b", addr, resp, expected));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    reg_read_resp(addr, data, RESP_OKAY);
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      report_error($sformatf("register 0x%03h reads %08h, expected %08h", addr, data, expected));
  endtask

  // Common steps
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic axi_cycles(input int count);
    repeat (count) axi_tick();
  endtask

  task automatic step(input string text);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
  endtask

  task automatic write_seed(input int slice, input logic [31:0] value);
    reg_write(ADDR_SEED0 + 12'(4 * slice), value);
    model_seed(slice, value);
  endtask

  task automatic write_base(input logic [31:0] value);
    reg_write(ADDR_BASE, value);
    base_reg = value;
    reg_check(ADDR_BASE, value);
  endtask

  // Wait for every credit, that is for every packet to complete
  task automatic wait_quiet(input int limit);
    int waited;
    waited = 0;
    while ((send_queue.size() != 0) || (credits + credits_lost != CREDITS)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("time-out with %0d packets queued and %0d credits back", send_queue.size(), credits));
        return;
      end
    end
    cycles(4);
  endtask

  task automatic wait_sent(input longint count, input int limit);
    int waited;
    waited = 0;
    while (sent_total < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("time-out with %0d of %0d packets sent", sent_total, count));
        return;
      end
    end
  endtask

  // Assert the core reset at a point inside a cycle
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    model_core_reset();
  endtask

  // Wait for the 64 credits after a core reset, then check that no more arrive
  task automatic wait_reset_credits();
    int waited;
    waited = 0;
    while (credits < CREDITS) begin
      @(negedge clk);
      waited++;
      if (waited > 400) begin
        report_error($sformatf("only %0d credits within 400 cycles of the core reset", credits));
        return;
      end
    end
    cycles(20);
    if (credits != CREDITS)
      report_error($sformatf("%0d credits after the core reset, expected 64", credits));
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    model_core_reset();
    cycles(20);
    #(period_ns * 0.4);
    axi_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_reset_credits();
  endtask

  // Run a drain and take its lines
  bit drain_launched;

  task automatic run_drain(input int first, input int count, input bit clear, input bit check, input int mode);
    int waited;
    logic [31:0] status;
    longint compared;
    compared = groups_compared;
    ready_mode = mode;
    for (int line = first; line < first + count; line++)
      drain_expect.push_back(line_t'{line, clear, check});
    line_first_cycle = -1;
    drain_launched = 1'b0;
    reg_write(ADDR_DRAIN_FIRST, first);
    reg_write(ADDR_DRAIN_COUNT, count);
    reg_write(ADDR_DRAIN_CTRL, clear ? 32'h3 : 32'h1);
    drain_launched = 1'b1;
    waited = 0;
    while (drain_expect.size() != 0) begin
      @(negedge clk);
      waited++;
      if ((line_first_cycle < 0) && (drain_expect.size() < count))
        line_first_cycle = line_last_cycle;
      if (waited > 60 * count + 2000) begin
        report_error($sformatf("drain of %0d lines from %0d: %0d lines missing", count, first, drain_expect.size()));
        drain_expect.delete();
        return;
      end
    end
    for (int poll = 0; poll < 20; poll++) begin
      reg_read(ADDR_STATUS, status);
      if (!status[STATUS_DRAIN])
        break;
      if (poll == 19)
        report_error("STATUS still shows a drain after its last line");
    end
    step($sformatf("drain of %0d lines from line %0d done in %0d cycles from its first line, %0d groups compared",
                   count, first, line_last_cycle - line_first_cycle + 1, groups_compared - compared));
    ready_mode = READY_ALWAYS;
  endtask

  // Clear the whole buffer, whose contents are unknown after a core reset
  task automatic clear_all();
    step("clear the buffer");
    model_forget();
    run_drain(0, LINES, 1'b1, 1'b0, READY_ALWAYS);
  endtask

  task automatic check_all(input int mode);
    step("drain and check every line");
    run_drain(0, LINES, 1'b0, 1'b1, mode);
  endtask

  task automatic check_counters();
    logic [31:0] parked;
    reg_check(ADDR_CNT_PACKETS, 32'(exp_packets));
    reg_check(ADDR_CNT_GROUPS, 32'(exp_groups));
    reg_check(ADDR_CNT_DROPPED, 32'(exp_dropped));
    reg_check(ADDR_CNT_REFUSED, 32'(exp_refused));
    reg_read(ADDR_CNT_PARKED, parked);
    if (parked_known && (parked !== 32'(exp_parked)))
      report_error($sformatf("CNT_PARKED reads %0d, the issue model parked %0d", parked, exp_parked));
    step($sformatf("counters: %0d packets, %0d groups, %0d parked (%0s), %0d dropped, %0d refused",
                   exp_packets, exp_groups, parked, parked_known ? "as predicted" : "not predicted", exp_dropped,
                   exp_refused));
  endtask

  task automatic send(input packet_t p);
    send_queue.push_back(p);
  endtask

  task automatic send_uniform(input int count, input int gap);
    for (int n = 0; n < count; n++)
      send(make_packet(base_reg + random_below(GROUPS - 1), workload_mask(), DATA_EXACT, gap));
  endtask

  // Reference self-check
  // Run a few known sums through the model, so that a broken model fails every run.
  task automatic check_reference();
    logic [31:0] state;
    state = 32'h0000_8000;
    if (fp32_add(32'h3F80_0000, 32'h3F80_0000) !== 32'h4000_0000)
      report_error("reference: 1 + 1");
    if (fp32_add(32'h3F80_0000, 32'h3380_0000) !== 32'h3F80_0000)
      report_error("reference: 1 + 2^-24 rounds to even");
    if (fp32_add(32'h3F80_0001, 32'h3380_0000) !== 32'h3F80_0002)
      report_error("reference: tie rounds up to even");
    if (fp32_add(32'h7F7F_FFFF, 32'h7F7F_FFFF) !== 32'h7F80_0000)
      report_error("reference: overflow");
    if (fp32_add(32'h0080_0000, 32'h80C0_0000) !== 32'h8000_0000)
      report_error("reference: subnormal sum flushes to -0");
    if (fp32_add(32'h4040_0000, 32'hC040_0000) !== 32'h0000_0000)
      report_error("reference: exact zero is +0");
    if (fp32_add(32'h8000_0000, 32'h8000_0001) !== 32'h8000_0000)
      report_error("reference: -0 + -subnormal");
    if (fp32_add(32'hFF80_0000, 32'h7F80_0000) !== 32'h7FC0_0000)
      report_error("reference: -inf + inf");
    if (fp32_add(32'h7F7F_0000, {1'b0, 8'd246, 23'h7F_FF00}) !== 32'h7F7F_FFFF)
      report_error("reference: largest finite sum");
    if (fp32_add(32'h4B80_0000, 32'hBF80_0000) !== 32'h4B7F_FFFF)
      report_error("reference: 2^24 - 1");
    if (round_bf16(32'h3F80_8000, state) !== 16'h3F81)
      report_error("reference: stochastic round up");
    if (round_bf16(32'h3F80_7FFF, state) !== 16'h3F80)
      report_error("reference: stochastic round down");
    if (round_bf16(32'h7F7F_FFFF, 32'h1) !== 16'h7F80)
      report_error("reference: stochastic overflow");
    if (round_bf16(32'h7FC1_2345, state) !== 16'h7FC0)
      report_error("reference: canonical NaN");
    if (xorshift32(32'h1) !== 32'h0004_2021)
      report_error("reference: xorshift32");
    if (lane_seed(GOLDEN, 0) !== GOLDEN)
      report_error("reference: zero seed");
    if (scaled_fp32(-3, 2) !== 32'hC140_0000)
      report_error("reference: -3 * 4");
  endtask

  // Fill every line with gradients, so that the power workloads add to nonzero values
  task automatic fill_buffer();
    step("fill every line with gradients");
    for (int line = 0; line < LINES; line++)
      send(make_packet(base_reg + 32'(2 * line), 16'hFFFF, DATA_GRADIENT, 0));
    wait_quiet(20 * LINES);
    cycles(20);
  endtask

  // Sustained workload
  // The measured packets are drawn before the fill, which keeps their addresses and timing those of a run without it.
  task automatic test_workload();
    longint first;
    int packets;
    packet_t measured[$];
    packets = 1280;
    power_up();
    clear_all();
    cycles(20);
    for (int n = 0; n < packets; n++)
      measured.push_back(make_packet(base_reg + random_below(GROUPS - 1), workload_mask(), DATA_GRADIENT, 0));
    fill_buffer();
    step($sformatf("send %0d packets of gradients on uniform random addresses", packets));
    accept_cycle.delete();
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    foreach (measured[n])
      send(measured[n]);
    wait_quiet(40 * packets);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    if (accept_cycle.size() >= 320) begin
      first = accept_cycle[256];
      $display("FIGURE ingress_cycles_1024 %0d", accept_cycle[319] - first + 1);
    end else begin
      report_error($sformatf("only %0d packets accepted", accept_cycle.size()));
    end
    check_all(READY_ALWAYS);
    check_counters();
  endtask

  // Hot words, bank conflicts and replay
  task automatic test_collisions();
    logic [31:0] parked;
    power_up();
    clear_all();

    // Send random data to one hot word
    // One word per slice keeps the issue order equal to the arrival order, which makes every rounding predictable.
    step("hot word, random data");
    for (int n = 0; n < 160; n++)
      send(make_packet(base_reg + 8, 16'hFFFF, DATA_RANDOM, 0));
    wait_quiet(20000);
    reg_read(ADDR_CNT_PARKED, parked);
    if (parked == 0)
      report_error("CNT_PARKED is 0 after a hot word");

    // Sweep a bank conflict against a replay issue
    step("bank conflict sweep at BASE, BASE+16, BASE+32");
    for (int delay = 1; delay <= 10; delay++) begin
      send(make_packet(base_reg, 16'hFFFF, DATA_EXACT, 1));
      send(make_packet(base_reg + 16, 16'hFFFF, DATA_EXACT, 1));
      send(make_packet(base_reg + 32, 16'hFFFF, DATA_EXACT, delay));
      send(make_packet(base_reg + 16, 16'hFFFF, DATA_EXACT, 1));
      wait_quiet(2000);
      cycles(30);
    end

    // Hit few words on few banks at full rate
    step("dense collisions over 24 groups");
    for (int n = 0; n < 400; n++)
      send(make_packet(base_reg + 64 + 16 * random_below(6) + random_below(4), workload_mask(), DATA_EXACT, 0));
    wait_quiet(20000);

    // Mix hot words into uniform traffic
    step("hot words mixed with uniform traffic");
    for (int n = 0; n < 300; n++) begin
      if (random_below(3) == 0)
        send(make_packet(base_reg + 200 + 2 * random_below(3), 16'hFFFF, DATA_EXACT, 0));
      else
        send(make_packet(base_reg + random_below(GROUPS - 1), workload_mask(), DATA_EXACT, 0));
    end
    wait_quiet(20000);

    // Park several words in slice 1 behind a hot word, random data
    // The hot word fills the parked table and drains it again in each round, so pairs of other words park at
    // every depth, the second of each pair while the first is still in flight.
    step("parked words behind a hot word in slice 1, random data");
    write_seed(1, random32());
    for (int round = 0; round < 6; round++) begin
      for (int n = 0; n < 18 + 3 * round; n++)
        send(make_packet(slice_one(40), 16'h00FF, DATA_RANDOM, 0));
      for (int n = 0; n < 16; n++) begin
        int word;
        word = pick_word(random_below(6));
        send(make_packet(slice_one(word), lane_mask(), DATA_RANDOM, 2 + random_below(8)));
        send(make_packet(slice_one(word), lane_mask(), DATA_RANDOM, 1 + random_below(6)));
      end
    end
    wait_quiet(40000);

    // Park the second group of a pair at every depth while a replay closes the table
    // The hot word replays every seven cycles from its first issue. The pair is timed so that its second group
    // parks behind depth hot groups just before the replay of cycle 7 * rounds, which shifts the table while that
    // group still waits for the write-back of the first.
    step("pairs parked behind a hot word at depths 4 to 44 in slice 1, random data");
    for (int depth = 4; depth <= 44; depth++) begin
      for (int spacing = 1; spacing <= 2; spacing++) begin
        int rounds;
        int bursts;
        rounds = (depth + 8) / 6;
        bursts = depth + rounds;
        for (int n = 0; n < bursts; n++)
          send(make_packet(slice_one(40), 16'h00FF, DATA_RANDOM, 0));
        send(make_packet(slice_one(pick_word(depth % 6)), lane_mask(), DATA_RANDOM, 6 * rounds - depth - 1));
        send(make_packet(slice_one(pick_word(depth % 6)), lane_mask(), DATA_RANDOM, spacing));
        wait_quiet(4000);
      end
    end
    wait_quiet(40000);
    check_all(READY_RANDOM);
    check_counters();
  endtask

  // Address of group 0 of a packet for word of slice 1 alone
  function automatic logic [31:0] slice_one(int word);
    return base_reg + 32'(4 * word + 1);
  endfunction

  function automatic int pick_word(int index);
    int words [6];
    words = '{41, 42, 43, 44, 46, 49};
    return words[index];
  endfunction

  function automatic logic [15:0] lane_mask();
    if (random_below(4) != 0)
      return 16'h00FF;
    return {8'h00, 8'(random32()) | 8'h01};
  endfunction

  // Single items into idle slices whose clocks are gated
  task automatic test_gating();
    logic [31:0] status;
    power_up();
    clear_all();
    for (int slice = 0; slice < 4; slice++) begin
      step($sformatf("single group into idle slice %0d", slice));
      cycles(300);
      send(make_packet(base_reg + 4 * (10 + slice) + slice, 16'h00FF, DATA_RANDOM, 0));
      wait_quiet(500);
      check_isolated_credit();
    end
    for (int slice = 0; slice < 4; slice++) begin
      step($sformatf("seed load into idle slice %0d, then one group", slice));
      cycles(300);
      write_seed(slice, random32());
      cycles(300);
      send(make_packet(base_reg + 4 * (20 + slice) + slice, 16'h00FF, DATA_RANDOM, 0));
      wait_quiet(500);
      check_isolated_credit();
    end
    step("single packets after long gaps");
    for (int n = 0; n < 4; n++) begin
      cycles(300);
      send(make_packet(base_reg + 100 + 7 * n, 16'hFFFF, DATA_RANDOM, 0));
      wait_quiet(500);
      check_isolated_credit();
    end
    step("single drain lines into idle slices");
    for (int line = 60; line < 64; line++) begin
      cycles(300);
      run_drain(line, 1, 1'b0, 1'b1, READY_ALWAYS);
    end
    cycles(300);
    check_all(READY_ALWAYS);
    check_counters();

    step("BIST start into idle slices");
    cycles(300);
    reg_write(ADDR_BIST_CTRL, 32'h1);
    wait_bist_done(status);
    if (status[STATUS_FAIL])
      report_error($sformatf("BIST reports a failure, STATUS %08h", status));

    // Reset the core after the BIST, which leaves every SRAM undefined
    step("core reset, then one packet after a long gap");
    core_reset_assert();
    cycles(20);
    core_reset_release();
    wait_reset_credits();
    cycles(300);
    send(make_packet(base_reg + 5, 16'hFFFF, DATA_EXACT, 0));
    wait_quiet(500);
    check_isolated_credit();
    check_counters();

    scan_clock_check();
    send(make_packet(base_reg + 9, 16'hFFFF, DATA_EXACT, 0));
    wait_quiet(500);
    check_isolated_credit();
    check_counters();
  endtask

  // Check the credit time of the last packet, sent alone into idle slices
  task automatic check_isolated_credit();
    longint latency;
    latency = last_credit_cycle - last_accept_cycle;
    if (latency != ISOLATED_CREDIT_CYCLES)
      report_error($sformatf("isolated packet returned its credit after %0d cycles, expected %0d", latency,
                             ISOLATED_CREDIT_CYCLES));
  endtask

  // Run the block from scan_clk with scan_en low
  // With test_mode high every register takes scan_clk, so the credits after a core reset must change only on its
  // rising edges. The AXI domain stays in reset, and a core reset on clk follows, as after any scan test.
  task automatic scan_clock_check();
    int seen;
    int waited;
    logic early;
    logic late;
    step("test_mode 1: core reset and credits on scan_clk");
    core_reset_assert();
    axi_rst_n = 1'b0;
    cycles(10);
    scan_mode = 1'b1;
    ing_valid = 1'b0;
    test_mode = 1'b1;
    repeat (6) @(posedge scan_clk);
    #1.0;
    rst_n = 1'b1;

    // Sample between the edges of scan_clk
    seen = 0;
    for (int n = 0; n < 100; n++) begin
      @(posedge scan_clk);
      #1.25;
      early = crd_return;
      #2.5;
      late = crd_return;
      if (early !== late)
        report_error($sformatf("crd_return changed from %b to %b at a falling edge of scan_clk", early, late));
      if (early === 1'b1)
        seen++;
    end
    if (seen != CREDITS)
      report_error($sformatf("%0d credits on scan_clk after the core reset, expected 64", seen));

    // Send one packet on scan_clk
    step("test_mode 1: one packet on scan_clk");
    @(negedge scan_clk);
    ing_valid = 1'b1;
    ing_addr = base_reg + 32'd3;
    ing_mask = 16'hFFFF;
    ing_data = {16{random32()}};
    @(negedge scan_clk);
    ing_valid = 1'b0;
    seen = 0;
    waited = 0;
    for (int n = 0; n < 60; n++) begin
      @(posedge scan_clk);
      #1.25;
      early = crd_return;
      #2.5;
      late = crd_return;
      if (early !== late)
        report_error($sformatf("crd_return changed from %b to %b at a falling edge of scan_clk", early, late));
      if (early === 1'b1) begin
        seen++;
        waited = n + 2;
      end
    end
    if (seen != 1)
      report_error($sformatf("%0d credits for one packet on scan_clk, expected 1", seen));
    else if (waited != ISOLATED_CREDIT_CYCLES)
      report_error($sformatf("packet on scan_clk returned its credit after %0d cycles, expected %0d", waited,
                             ISOLATED_CREDIT_CYCLES));
    else
      step($sformatf("credit of the packet returned after %0d scan_clk cycles", waited));

    // Return to clk through a core reset
    rst_n = 1'b0;
    repeat (6) @(posedge scan_clk);
    test_mode = 1'b0;
    cycles(20);
    scan_mode = 1'b0;
    cycles(10);
    #(period_ns * 0.4);
    axi_rst_n = 1'b1;
    core_reset_release();
    wait_reset_credits();
    clear_all();
  endtask

  task automatic wait_bist_done(output logic [31:0] status);
    status = '0;
    for (int poll = 0; poll < 200; poll++) begin
      cycles(100);
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_DONE] && !status[STATUS_BIST])
        return;
    end
    report_error($sformatf("BIST not done within 20000 cycles, STATUS %08h", status));
  endtask

  // BIST that must name a failing SRAM
  // The stuck cell comes from +ram_fault in the SRAM models. Only the report can show it, because the run that
  // calls this checks no buffer data.
  task automatic fault_bist(input int fail_ram);
    logic [31:0] status;
    logic [31:0] expected;
    step($sformatf("BIST with a stuck cell, SRAM %0d must fail", fail_ram));
    wait_quiet(20000);
    reg_write(ADDR_BIST_CTRL, 32'h1);
    model_forget();
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_BIST] || status[STATUS_DONE])
      report_error($sformatf("STATUS %08h while the BIST runs", status));
    wait_bist_done(status);
    expected = (32'(fail_ram) << 8) | (32'h1 << STATUS_FAIL) | (32'h1 << STATUS_DONE);
    if (status !== expected)
      report_error($sformatf("STATUS %08h after the BIST, expected %08h", status, expected));
    step($sformatf("BIST reported STATUS %08h", status));
    check_counters();

    // Clear the result with a core reset
    core_reset_assert();
    cycles(20);
    core_reset_release();
    wait_reset_credits();
    reg_check(ADDR_STATUS, 32'h0);
  endtask

  // Core reset alone, in traffic and in a drain
  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    logic [31:0] seed_value;
    power_up();
    clear_all();

    // Reset the core in mid-traffic
    step("core reset in mid-traffic");
    send_uniform(600, 0);
    wait_sent(150, 2000);
    core_reset_assert();
    cycles(8);
    offer_left = 30;
    reg_read_resp(ADDR_BASE, data, RESP_SLVERR);
    reg_write_resp(ADDR_SEED0, 32'h1234_5678, RESP_SLVERR);
    reg_check(ADDR_ID, ID_VALUE);
    wait (offer_left == 0);
    cycles(2);
    offer_left = 3;
    core_reset_release();

    // Send an access and a packet in the first cycle after the reset
    seed_value = 32'hCAFE_0001;
    fork
      axi_write(ADDR_SEED0 + 12'hC, seed_value, 4'hF, 0, resp, done);
      send_uniform(200, 0);
    join
    if (!done)
      report_error("write right after the core reset did not complete");
    reg_read(ADDR_SEED0 + 12'hC, data);
    if ((resp === RESP_OKAY) && (data !== seed_value))
      report_error($sformatf("SEED3 write right after the reset answered OKAY but reads %08h", data));
    if ((resp === RESP_SLVERR) && (data !== 32'h0))
      report_error($sformatf("SEED3 write right after the reset answered SLVERR but reads %08h", data));
    if ((resp !== RESP_OKAY) && (resp !== RESP_SLVERR))
      report_error($sformatf("SEED3 write right after the reset answered %b", resp));
    step($sformatf("write in the first cycle after the core reset answered %s", (resp === RESP_OKAY) ? "OKAY" : "SLVERR"));
    wait_quiet(10000);
    check_counters();

    // Reset the core in mid-drain
    clear_all();
    send_uniform(200, 0);
    wait_quiet(10000);
    step("core reset in mid-drain");
    ready_mode = READY_BURSTS;
    for (int line = 0; line < LINES; line++)
      drain_expect.push_back(line_t'{line, 1'b0, 1'b1});
    reg_write(ADDR_DRAIN_FIRST, 0);
    reg_write(ADDR_DRAIN_COUNT, LINES);
    reg_write(ADDR_DRAIN_CTRL, 32'h1);
    wait (drain_expect.size() < LINES - 100);
    core_reset_assert();
    cycles(8);
    reg_read_resp(ADDR_STATUS, data, RESP_SLVERR);
    reg_write_resp(ADDR_DRAIN_CTRL, 32'h1, RESP_SLVERR);
    cycles(20);
    core_reset_release();
    ready_mode = READY_ALWAYS;

    // Read in the first cycle after the reset, which may still see the core in reset
    fork
      axi_read(ADDR_STATUS, data, resp, done);
      send_uniform(100, 0);
    join
    if (!done || ((resp !== RESP_OKAY) && (resp !== RESP_SLVERR)))
      report_error($sformatf("STATUS read right after the core reset: done %b RRESP %b", done, resp));
    step($sformatf("read in the first cycle after the core reset answered %s", (resp === RESP_OKAY) ? "OKAY" : "SLVERR"));
    if (resp !== RESP_OKAY)
      reg_read(ADDR_STATUS, data);
    if (data[STATUS_DRAIN] || data[STATUS_BIST])
      report_error($sformatf("STATUS %08h after the core reset shows a drain or a BIST", data));
    wait_quiet(10000);
    cycles(200);
    check_counters();

    // Check normal work afterwards
    clear_all();
    send_uniform(300, 0);
    wait_quiet(10000);
    check_all(READY_BURSTS);
    check_counters();
  endtask

  // Write that is abandoned by an AXI reset after AW alone
  task automatic axi_reset_in_write(input logic [11:0] addr, input logic [31:0] data);
    bit aw_done;
    aw_done = 1'b0;
    axi_write_open = 1'b1;
    for (int n = 0; n < 3; n++) begin
      axi_tick();
      s_axi_awvalid = !aw_done;
      s_axi_awaddr = addr;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_bready = 1'b1;
      #0.01;
      if (s_axi_awready === 1'b1)
        aw_done = 1'b1;
    end
    axi_tick();
    #(period_ns * 0.2);
    axi_rst_n = 1'b0;
    axi_idle();
    axi_cycles(12);
    #(period_ns * 0.3);
    axi_rst_n = 1'b1;
    core_accesses = 0;
  endtask

  // Poll STATUS until the BIST is done and give the cycles taken
  task automatic time_bist(output int elapsed);
    logic [31:0] status;
    longint start;
    start = cycle;
    elapsed = 0;
    while (cycle - start < 40000) begin
      cycles(16);
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_DONE] && !status[STATUS_BIST]) begin
        elapsed = int'(cycle - start);
        if (status[STATUS_FAIL])
          report_error($sformatf("BIST reports a failure, STATUS %08h", status));
        return;
      end
    end
    report_error("BIST not done within 40000 cycles");
  endtask

  task automatic make_parity(input int parity);
    logic [31:0] data;
    if ((core_accesses % 2) != parity)
      reg_read(ADDR_DRAIN_FIRST, data);
  endtask

  // AXI reset alone
  task automatic test_reset_axi();
    logic [31:0] status;
    logic [31:0] seed_value;
    logic [1:0] resp;
    bit done;
    int first_time;
    int second_time;
    int offset;
    power_up();
    core_accesses = 0;

    // Time one BIST, then reset the AXI domain while a second one runs
    // A replayed start would restart the test, so its done would come late by the time of the reset.
    step("time one BIST");
    reg_write(ADDR_BIST_CTRL, 32'h1);
    time_bist(first_time);
    step($sformatf("BIST takes %0d cycles from its write response to done", first_time));
    step("AXI reset during a BIST, odd number of commands");
    make_parity(0);
    reg_write(ADDR_BIST_CTRL, 32'h1);
    offset = (first_time > 600) ? 300 : first_time / 2;
    cycles(offset);
    axi_reset_in_write(ADDR_DRAIN_CTRL, 32'h1);
    time_bist(second_time);
    second_time += offset;
    step($sformatf("BIST with an AXI reset inside takes %0d cycles", second_time));
    if (second_time > first_time + offset / 2)
      report_error($sformatf("BIST done after %0d cycles instead of %0d: the start was repeated", second_time, first_time));
    for (int poll = 0; poll < 20; poll++) begin
      cycles(20);
      reg_read(ADDR_STATUS, status);
      if (!status[STATUS_DONE] || status[STATUS_BIST] || status[STATUS_DRAIN])
        report_error($sformatf("STATUS %08h after the AXI reset: a command was replayed or invented", status));
    end

    // Reset the core after the BIST
    core_reset_assert();
    cycles(20);
    core_reset_release();
    wait_reset_credits();
    clear_all();

    // Keep traffic going through both AXI resets
    step("AXI reset during traffic, even number of commands");
    send_uniform(900, 2);
    wait_sent(100, 4000);
    write_seed(1, 32'h0BAD_F00D);
    reg_check(ADDR_SEED0 + 12'h4, 32'h0BAD_F00D);
    make_parity(0);
    axi_reset_in_write(ADDR_DRAIN_CTRL, 32'h1);

    // Write in the first cycle after the AXI reset
    seed_value = 32'h5EED_0002;
    axi_write(ADDR_SEED0 + 12'h8, seed_value, 4'hF, 0, resp, done);
    if (!done || (resp !== RESP_OKAY))
      report_error($sformatf("write right after the AXI reset: done %b BRESP %b", done, resp));
    model_seed(2, seed_value);
    reg_check(ADDR_SEED0 + 12'h8, seed_value);
    reg_check(ADDR_BASE, base_reg);

    step("AXI reset after a drain start, odd number of commands");
    for (int line = 10; line < 14; line++)
      drain_expect.push_back(line_t'{line, 1'b0, 1'b0});
    reg_write(ADDR_DRAIN_FIRST, 10);
    reg_write(ADDR_DRAIN_COUNT, 4);
    make_parity(0);
    reg_write(ADDR_DRAIN_CTRL, 32'h1);
    wait (drain_expect.size() == 0);
    cycles(40);
    axi_reset_in_write(ADDR_DRAIN_CTRL, 32'h1);
    fork
      reg_read(ADDR_STATUS, status);
      cycles(300);
    join
    if (status[STATUS_DRAIN] || status[STATUS_BIST])
      report_error($sformatf("STATUS %08h right after the AXI reset: a command was replayed or invented", status));
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_DRAIN] || status[STATUS_BIST])
      report_error($sformatf("STATUS %08h after the AXI reset: a command was replayed or invented", status));

    // Check that traffic went on undisturbed
    wait_quiet(20000);
    check_all(READY_ALWAYS);
    check_counters();
  endtask

  // Drain variants and refusals
  task automatic test_drain();
    logic [31:0] status;
    power_up();
    clear_all();
    send_uniform(400, 0);
    wait_quiet(20000);

    step("drain without clear, random stalls");
    run_drain(0, LINES, 1'b0, 1'b1, READY_BURSTS);
    step("drain with clear of lines 100 to 136");
    run_drain(100, 37, 1'b1, 1'b1, READY_BURSTS);
    step("drain of the last lines");
    run_drain(2000, 48, 1'b1, 1'b1, READY_RANDOM);
    run_drain(2047, 1, 1'b0, 1'b1, READY_ALWAYS);
    run_drain(0, 1, 1'b0, 1'b1, READY_ALWAYS);

    // Start a drain behind parked groups, then send during it
    // The packets sent after the start wait in the FIFO until the last line has left, so every line holds exactly
    // the groups accepted before the start, and the later packets are added on top of the cleared lines.
    step("drain with clear behind parked groups, packets sent during the drain");
    for (int n = 0; n < 40; n++)
      send(make_packet(base_reg + 600, 16'hFFFF, DATA_EXACT, 0));
    send_uniform(12, 1);
    wait_sent(sent_total + send_queue.size(), 2000);
    cycles(24);
    fork
      run_drain(0, LINES, 1'b1, 1'b1, READY_RANDOM);
      begin
        wait (drain_launched);
        for (int n = 0; n < 30; n++)
          send(make_packet(base_reg + 600, 16'hFFFF, DATA_EXACT, 0));
        send_uniform(150, 2);
      end
    join
    wait_quiet(20000);
    check_all(READY_ALWAYS);

    step("refused drains");
    reg_write(ADDR_DRAIN_FIRST, 0);
    reg_write(ADDR_DRAIN_COUNT, 0);
    reg_write_resp(ADDR_DRAIN_CTRL, 32'h1, RESP_SLVERR);
    reg_write(ADDR_DRAIN_FIRST, 2040);
    reg_write(ADDR_DRAIN_COUNT, 9);
    reg_write_resp(ADDR_DRAIN_CTRL, 32'h3, RESP_SLVERR);
    reg_write(ADDR_DRAIN_FIRST, 1);
    reg_write(ADDR_DRAIN_COUNT, LINES);
    reg_write_resp(ADDR_DRAIN_CTRL, 32'h3, RESP_SLVERR);
    reg_write(ADDR_DRAIN_FIRST, 0);
    reg_write(ADDR_DRAIN_COUNT, 32'hFFF);
    reg_write_resp(ADDR_DRAIN_CTRL, 32'h3, RESP_SLVERR);
    cycles(100);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_DRAIN])
      report_error("a refused drain shows as running");

    // Start a second drain while one runs
    step("start during a running drain");
    ready_mode = READY_HELD;
    ready_hold = 1'b0;
    for (int line = 300; line < 364; line++)
      drain_expect.push_back(line_t'{line, 1'b0, 1'b1});
    reg_write(ADDR_DRAIN_FIRST, 300);
    reg_write(ADDR_DRAIN_COUNT, 64);
    reg_write(ADDR_DRAIN_CTRL, 32'h1);
    wait (drain_expect.size() < 60);
    ready_hold = 1'b1;
    reg_write(ADDR_DRAIN_FIRST, 5);
    reg_write(ADDR_DRAIN_COUNT, 3);
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_DRAIN])
      report_error("STATUS does not show the running drain");
    reg_write_resp(ADDR_DRAIN_CTRL, 32'h3, RESP_SLVERR);
    cycles(50);
    ready_hold = 1'b0;
    wait_lines(2000);
    ready_mode = READY_ALWAYS;
    cycles(100);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_DRAIN])
      report_error("STATUS shows a drain after the running one ended");
    check_all(READY_BURSTS);

    // Start a drain during the BIST
    step("drain start during the BIST");
    reg_write(ADDR_BIST_CTRL, 32'h1);
    reg_write(ADDR_DRAIN_FIRST, 0);
    reg_write(ADDR_DRAIN_COUNT, 16);
    reg_write_resp(ADDR_DRAIN_CTRL, 32'h1, RESP_SLVERR);
    wait_bist_done(status);
    cycles(100);
    check_counters();
  endtask

  task automatic wait_lines(input int limit);
    int waited;
    waited = 0;
    while (drain_expect.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%0d drain lines missing", drain_expect.size()));
        drain_expect.delete();
        return;
      end
    end
  endtask

  // Address ranges
  task automatic test_ranges();
    logic [31:0] base;
    power_up();
    clear_all();

    step("groups at both ends of the range, BASE 0x10000000");
    write_base(32'h1000_0000);
    base = base_reg;
    send(make_packet(base + 4095, 16'hFFFF, DATA_EXACT, 0));
    send(make_packet(base - 1, 16'hFFFF, DATA_EXACT, 0));
    send(make_packet(base + 100, 16'hFF00, DATA_EXACT, 0));
    send(make_packet(base + 103, 16'h00FF, DATA_EXACT, 0));
    send(make_packet(base + 5000, 16'hFFFF, DATA_EXACT, 0));
    send(make_packet(base + 32'h8000_0000, 16'h0F0F, DATA_EXACT, 0));
    send(make_packet(base - 4097, 16'hFFFF, DATA_EXACT, 0));
    for (int n = 0; n < 200; n++) begin
      logic [15:0] mask;
      logic [31:0] addr;
      mask = workload_mask();
      addr = base - 8 + random_below(GROUPS + 16);
      if ((addr - base < GROUPS) && (random_below(4) == 0))
        mask[7:0] = 8'h00;
      send(make_packet(addr, mask, DATA_EXACT, 0));
    end
    wait_quiet(20000);
    check_counters();

    step("BASE near the top of the address space");
    write_base(32'hFFFF_F000);
    send(make_packet(32'hFFFF_FFFF, 16'hFFFF, DATA_EXACT, 0));
    send(make_packet(32'hFFFF_FFFE, 16'hFFFF, DATA_EXACT, 0));
    send(make_packet(32'hFFFF_EFFF, 16'hFFFF, DATA_EXACT, 0));
    send(make_packet(32'h0000_0000, 16'hFFFF, DATA_EXACT, 0));
    wait_quiet(2000);

    step("A = 0xFFFFFFFF with the range across the wrap");
    write_base(32'hFFFF_F800);
    send(make_packet(32'hFFFF_FFFF, 16'hFFFF, DATA_EXACT, 0));
    send(make_packet(32'h0000_07FF, 16'hFFFF, DATA_EXACT, 0));
    wait_quiet(2000);
    write_base(32'h0);
    send(make_packet(32'hFFFF_FFFF, 16'hFFFF, DATA_EXACT, 0));
    send(make_packet(32'h0000_0FFF, 16'hFFFF, DATA_EXACT, 0));
    wait_quiet(2000);
    check_counters();
    check_all(READY_ALWAYS);
  endtask

  // Special values, one group in flight per slice
  task automatic test_specials();
    logic [511:0] data;
    power_up();
    clear_all();
    write_seed(2, 32'h1234_5678);

    // Send a fixed sequence to groups 0 and 1
    step("NaN, infinities, subnormals, overflow and signed zeros");
    data = {32'h4B80_0000, 32'h3380_0000, 32'hBF80_0000, 32'h0000_0000,
            32'h7F7F_FFFF, 32'h3F80_0000, 32'h8000_0000, 32'h0080_0000,
            32'h0080_0000, 32'hFF7F_0000, 32'h7F7F_0000, 32'h8000_0000,
            32'h0000_0001, 32'hFF80_0000, 32'h7F80_0000, 32'h7FC0_0001};
    send_fixed(base_reg, data);
    data = {32'h4B80_0000, 32'h3380_0000, 32'h3F80_0000, 32'h0000_0001,
            32'h0000_0000, 32'h8000_0000, 32'h8000_0000, 32'h80C0_0000,
            32'h80C0_0000, 32'hFF7F_0000, 32'h7F7F_0000, 32'h8000_0000,
            32'h807F_FFFF, 32'hFF80_0000, 32'hFF80_0000, 32'h3F80_0000};
    send_fixed(base_reg, data);
    data = {32'hCB80_0000, 32'h7380_0000, 32'h7F7F_0000, 32'h8000_0001,
            32'h0000_0000, 32'h0000_0000, 32'h8000_0000, 32'h8000_0000,
            32'h8000_0000, 32'h3F80_0000, 32'hBF80_0000, 32'h7F80_0000,
            32'h0000_0000, 32'h7F80_0000, 32'h3F80_0000, 32'h3F80_0000};
    send_fixed(base_reg, data);
    send_fixed(base_reg, '0);

    // Round 0x7F7FFFFF stochastically
    // Any nonzero random bits carry this sum into infinity.
    data = '0;
    data[31:0] = 32'h7F7F_0000;
    data[63:32] = 32'hFF7F_0000;
    send_fixed(base_reg + 2, data);
    data[31:0] = {1'b0, 8'd246, 23'h7F_FF00};
    data[63:32] = {1'b1, 8'd246, 23'h7F_FF00};
    send_fixed(base_reg + 2, data);

    // Send random specials and random values
    step("random special values");
    for (int n = 0; n < 48; n++)
      send(make_packet(base_reg + 16 + 2 * random_below(12), workload_mask(), DATA_SPECIAL, 12));
    step("random normal values");
    for (int n = 0; n < 48; n++)
      send(make_packet(base_reg + 64 + random_below(40), workload_mask(), DATA_RANDOM, 12));
    wait_quiet(10000);

    // Cancel partials against stored values of the same exponent
    // Each partial matches its stored BF16 value above its low 16 bits, so the lane must order the operands by
    // those bits alone. The leading one of the difference steps through all 16 of them in every lane.
    step("equal exponents, operands differing only in the low 16 bits");
    for (int round = 0; round < 20; round++) begin
      for (int pair = 0; pair < 4; pair++) begin
        logic [511:0] first;
        logic [511:0] second;
        for (int element = 0; element < 16; element++) begin
          logic [31:0] stored;
          logic [15:0] low;
          stored = (random32() & 32'h807F_0000) | {1'b0, 8'(100 + random_below(50)), 23'h0};
          low = (16'(random32()) | 16'h8000) >> ((round + pair + element) % 16);
          first[32 * element +: 32] = stored;
          case ((round < 16) ? 3 : random_below(4))
            0: second[32 * element +: 32] = {stored[31], stored[30:16], low};
            1: second[32 * element +: 32] = {!stored[31], stored[30:16] + 15'h1, low};
            2: second[32 * element +: 32] = {!stored[31], stored[30:16] - 15'h1, low};
            default: second[32 * element +: 32] = {!stored[31], stored[30:16], low};
          endcase
        end
        send_fixed(base_reg + 32'(128 + 8 * round + 2 * pair), first);
        send_fixed(base_reg + 32'(128 + 8 * round + 2 * pair), second);
      end
    end

    // Add to stored NaNs and infinities in every lane
    step("stored NaN and infinities in every lane");
    for (int pair = 0; pair < 8; pair++) begin
      logic [511:0] first;
      logic [511:0] second;
      logic [511:0] third;
      for (int element = 0; element < 16; element++) begin
        logic [31:0] x;
        x = random32();
        if (((element + pair / 2) % 2) == 0) begin
          first[32 * element +: 32] = {x[31], 8'hFF, x[22:0] | 23'h1};
          third[32 * element +: 32] = random_normal();
        end else begin
          first[32 * element +: 32] = {x[31], 8'hFF, 23'h0};
          third[32 * element +: 32] = {!x[31], 8'hFF, 23'h0};
        end
        second[32 * element +: 32] = random_normal();
      end
      send_fixed(base_reg + 32'(288 + 2 * pair), first);
      send_fixed(base_reg + 32'(288 + 2 * pair), second);
      send_fixed(base_reg + 32'(288 + 2 * pair), third);
    end
    wait_quiet(10000);
    run_drain(0, 152, 1'b0, 1'b1, READY_RANDOM);
    check_counters();
  endtask

  task automatic send_fixed(input logic [31:0] addr, input logic [511:0] data);
    packet_t p;
    p.addr = addr;
    p.mask = 16'hFFFF;
    p.data = data;
    p.gap = 12;
    for (int half = 0; half < 2; half++)
      model_exact[addr + half - base_reg] = 1'b0;
    send(p);
  endtask

  // BIST
  task automatic test_bist();
    logic [31:0] status;
    power_up();

    step("BIST start refused under traffic");
    send_uniform(300, 0);
    wait_sent(40, 2000);
    reg_write_resp(ADDR_BIST_CTRL, 32'h1, RESP_SLVERR);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_BIST] || status[STATUS_DONE])
      report_error($sformatf("STATUS %08h after a refused BIST start", status));
    wait_quiet(20000);

    // Fill every tag three times over
    // A hot word completes one packet in seven cycles, so the sender runs out of credits each time.
    for (int round = 0; round < 3; round++) begin
      step($sformatf("64 packets outstanding, round %0d", round));
      least_credits = CREDITS;
      for (int n = 0; n < 72; n++)
        send(make_packet(base_reg + 32'(48 + 17 * round), 16'hFFFF, DATA_EXACT, 0));
      wait_quiet(20000);
      if (least_credits != 0)
        report_error($sformatf("at most %0d packets were outstanding, expected 64", CREDITS - least_credits));
    end
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_OUTSTANDING])
      report_error($sformatf("STATUS %08h shows packets outstanding after every credit came back", status));

    step("BIST over every SRAM");
    reg_write(ADDR_BIST_CTRL, 32'h1);
    model_forget();
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_BIST])
      report_error($sformatf("STATUS %08h does not show the BIST running", status));
    reg_write_resp(ADDR_BIST_CTRL, 32'h1, RESP_SLVERR);
    reg_write(ADDR_DRAIN_COUNT, 4);
    reg_write_resp(ADDR_DRAIN_CTRL, 32'h1, RESP_SLVERR);

    // Offer packets during the BIST
    step("packets offered during the BIST");
    refuse_mode = 1'b1;
    for (int n = 0; n < 10; n++)
      send(make_packet(base_reg + random_below(GROUPS - 1), 16'hFFFF, DATA_EXACT, 3));
    wait (send_queue.size() == 0);
    cycles(2);
    refuse_mode = 1'b0;
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_BIST])
      report_error("the BIST ended before the offered packets could be checked");
    wait_bist_done(status);
    if (status[STATUS_FAIL])
      report_error($sformatf("BIST reports a failure, STATUS %08h", status));
    cycles(100);
    if (credits != CREDITS - 10)
      report_error($sformatf("%0d credits after 10 refused packets, expected 54", credits));
    check_counters();

    // Reset the core, then send normal traffic
    step("core reset after the BIST, then traffic");
    core_reset_assert();
    cycles(20);
    core_reset_release();
    wait_reset_credits();
    clear_all();
    send_uniform(300, 0);
    wait_quiet(20000);
    check_all(READY_ALWAYS);
    check_counters();
  endtask

  // Race reads against writes of the same register
  task automatic race_registers();
    logic [31:0] current;
    logic [31:0] next;
    logic [11:0] addr;
    int order;
    bit hung;
    string taken;
    int lags [2];
    int counts [3];
    int hangs;

    // Raise W and AR of BASE together on the idle port, AW after them
    reg_read(ADDR_BASE, current);
    lags = '{1, 3};
    foreach (lags[n]) begin
      step($sformatf("W and AR of BASE raised in cycle 0, AW in cycle %0d", lags[n]));
      next = current ^ (random32() | 32'h1);
      axi_race(ADDR_BASE, current, next, lags[n], 0, 0, order, hung, taken);
      if (hung) begin
        axi_recover();
        reg_read(ADDR_BASE, current);
      end else begin
        step($sformatf("write and read of BASE done, read %0s: %s",
                       (order == ORDER_WRITE_FIRST) ? "after the write" : "not after the write", taken));
        current = next;
      end
    end
    base_reg = current;

    // Sweep the valids over 0 to 3 cycles each
    // BASE takes its responses at once, SEED3 holds them off for two cycles.
    for (int pass = 0; pass < 2; pass++) begin
      addr = (pass == 0) ? ADDR_BASE : ADDR_SEED0 + 12'hC;
      axi_response_delay = 2 * pass;
      step($sformatf("AW, W and AR of 0x%03h raised 0 to 3 cycles apart, responses held off %0d cycles", addr,
                     axi_response_delay));
      counts = '{0, 0, 0};
      hangs = 0;
      reg_read(addr, current);
      for (int aw_at = 0; aw_at < 4; aw_at++)
        for (int w_at = 0; w_at < 4; w_at++)
          for (int ar_at = 0; ar_at < 4; ar_at++) begin
            next = current ^ (random32() | 32'h1);
            axi_race(addr, current, next, aw_at, w_at, ar_at, order, hung, taken);
            if (hung) begin
              hangs++;
              axi_recover();
              reg_read(addr, current);
            end else begin
              counts[order]++;
              current = next;
            end
          end
      step($sformatf("64 races: read after the write %0d, before it %0d, between its halves %0d, hung %0d",
                     counts[ORDER_WRITE_FIRST], counts[ORDER_READ_FIRST], counts[ORDER_SPLIT], hangs));
      if (pass == 0)
        base_reg = current;
      else
        model_seed(3, current);
    end
    axi_response_delay = 0;
  endtask

  // Register port
  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] resp;
    bit done;
    logic [11:0] unmapped [8];
    logic [31:0] seeds [4];
    logic [1:0] read_resp;
    bit read_done;
    int fail_ram;
    power_up();

    step("reset values");
    reg_check(ADDR_ID, ID_VALUE);
    reg_check(ADDR_BASE, 32'h0);
    for (int n = 0; n < 4; n++)
      reg_check(ADDR_SEED0 + 12'(4 * n), 32'h0);
    reg_check(ADDR_DRAIN_FIRST, 32'h0);
    reg_check(ADDR_DRAIN_COUNT, 32'h0);
    reg_check(ADDR_DRAIN_CTRL, 32'h0);
    reg_check(ADDR_CNT_PACKETS, 32'h0);
    reg_check(ADDR_CNT_GROUPS, 32'h0);
    reg_check(ADDR_CNT_PARKED, 32'h0);
    reg_check(ADDR_CNT_DROPPED, 32'h0);
    reg_check(ADDR_CNT_REFUSED, 32'h0);
    reg_check(ADDR_STATUS, 32'h0);
    race_registers();

    step("read and write every RW register");
    for (int order = 0; order < 3; order++) begin
      data = random32();
      axi_write(ADDR_BASE, data, 4'hF, order, resp, done);
      if (!done || (resp !== RESP_OKAY))
        report_error($sformatf("BASE write in order %0d: BRESP %b", order, resp));
      reg_check(ADDR_BASE, data);
    end
    for (int n = 0; n < 4; n++) begin
      seeds[n] = random32();
      write_seed(n, seeds[n]);
      reg_check(ADDR_SEED0 + 12'(4 * n), seeds[n]);
    end
    reg_write(ADDR_DRAIN_FIRST, 32'h7FF);
    reg_check(ADDR_DRAIN_FIRST, 32'h7FF);
    reg_write(ADDR_DRAIN_FIRST, 32'h2A5);
    reg_check(ADDR_DRAIN_FIRST, 32'h2A5);
    reg_write(ADDR_DRAIN_COUNT, 32'hFFF);
    reg_check(ADDR_DRAIN_COUNT, 32'hFFF);
    reg_write(ADDR_DRAIN_COUNT, 32'h800);
    reg_check(ADDR_DRAIN_COUNT, 32'h800);

    step("wstrb 0 writes nothing, other strobes write the word");
    write_base(32'h0000_1000);
    axi_write(ADDR_BASE, 32'hDEAD_BEEF, 4'h0, 0, resp, done);
    if (!done || (resp !== RESP_OKAY))
      report_error($sformatf("BASE write with wstrb 0: BRESP %b", resp));
    reg_check(ADDR_BASE, 32'h0000_1000);
    axi_write(ADDR_BASE, 32'h0000_2000, 4'h1, 1, resp, done);
    if (!done || (resp !== RESP_OKAY))
      report_error($sformatf("BASE write with wstrb 1: BRESP %b", resp));
    reg_check(ADDR_BASE, 32'h0000_2000);
    write_base(32'h0000_1000);

    step("known traffic, then counters");
    send(make_packet(32'h1000 + 4095, 16'hFFFF, DATA_EXACT, 0));
    send(make_packet(32'h1000 - 1, 16'hFFFF, DATA_EXACT, 0));
    send(make_packet(32'h1000 + 50, 16'h00F0, DATA_EXACT, 0));
    for (int n = 0; n < 120; n++)
      send(make_packet(32'h1000 + random_below(GROUPS - 1), workload_mask(), DATA_EXACT, 0));
    wait_sent(20, 2000);
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_OUTSTANDING])
      report_error($sformatf("STATUS %08h does not show packets outstanding during traffic", status));
    wait_quiet(20000);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_OUTSTANDING] || status[STATUS_DRAIN] || status[STATUS_BIST])
      report_error($sformatf("STATUS %08h when quiet", status));
    check_counters();

    step("writes to read-only registers");
    reg_write_resp(ADDR_ID, 32'h0, RESP_SLVERR);
    reg_check(ADDR_ID, ID_VALUE);
    reg_write_resp(ADDR_STATUS, 32'hFFFF_FFFF, RESP_SLVERR);
    reg_write_resp(ADDR_CNT_PACKETS, 32'h0, RESP_SLVERR);
    reg_write_resp(ADDR_CNT_GROUPS, 32'h0, RESP_SLVERR);
    reg_write_resp(ADDR_CNT_PARKED, 32'h0, RESP_SLVERR);
    reg_write_resp(ADDR_CNT_DROPPED, 32'h0, RESP_SLVERR);
    reg_write_resp(ADDR_CNT_REFUSED, 32'h5, RESP_SLVERR);
    check_counters();

    step("unmapped addresses");
    unmapped = '{12'h00C, 12'h02C, 12'h034, 12'h03C, 12'h054, 12'h080, 12'h400, 12'hFFC};
    for (int n = 0; n < 8; n++) begin
      reg_read_resp(unmapped[n], data, RESP_SLVERR);
      if (data !== 32'h0)
        report_error($sformatf("unmapped 0x%03h reads %08h", unmapped[n], data));
      reg_write_resp(unmapped[n], 32'hFFFF_FFFF, RESP_SLVERR);
    end

    step("unaligned addresses");
    reg_read_resp(12'h009, data, RESP_SLVERR);
    if (data !== 32'h0)
      report_error($sformatf("unaligned 0x009 reads %08h", data));
    reg_read_resp(12'h042, data, RESP_SLVERR);
    reg_write_resp(12'h00A, 32'hFFFF_FFFF, RESP_SLVERR);
    reg_write_resp(12'h013, 32'hFFFF_FFFF, RESP_SLVERR);
    reg_check(ADDR_BASE, 32'h0000_1000);
    reg_check(ADDR_SEED0, seeds[0]);

    step("command registers with bit 0 clear");
    reg_check(ADDR_BIST_CTRL, 32'h0);
    reg_write(ADDR_DRAIN_FIRST, 0);
    reg_write(ADDR_DRAIN_COUNT, 4);
    reg_write(ADDR_DRAIN_CTRL, 32'h2);
    reg_write(ADDR_BIST_CTRL, 32'h0);
    cycles(50);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_DRAIN] || status[STATUS_BIST] || status[STATUS_DONE])
      report_error($sformatf("STATUS %08h after command writes with bit 0 clear", status));

    step("read and write issued in the same cycle");
    fork
      axi_write(ADDR_BASE, 32'h0000_3000, 4'hF, 0, resp, done);
      axi_read(ADDR_BASE, data, read_resp, read_done);
    join
    if (!done || !read_done || (resp !== RESP_OKAY) || (read_resp !== RESP_OKAY))
      report_error($sformatf("write and read together: BRESP %b RRESP %b", resp, read_resp));
    if (data !== 32'h0000_3000)
      report_error($sformatf("read issued with a write returns %08h, expected the new value 00003000", data));
    write_base(32'h0000_1000);

    // Pair registers whose addresses differ in bit 3 alone
    step("registers 8 bytes apart, with the AXI channels spaced and the responses held off");
    for (int variant = 0; variant < 9; variant++) begin
      logic [31:0] first;
      logic [31:0] second;
      axi_gap = 3 * (variant % 3);
      axi_response_delay = 2 * (variant / 3);
      first = random32();
      second = random32();
      write_seed(0, first);
      write_seed(2, second);
      reg_check(ADDR_SEED0 + 12'h8, second);
      reg_check(ADDR_SEED0, first);
      reg_write(ADDR_DRAIN_FIRST, {21'b0, second[10:0]});
      reg_write(ADDR_DRAIN_CTRL, 32'h2);
      reg_check(ADDR_DRAIN_CTRL, 32'h0);
      reg_check(ADDR_DRAIN_FIRST, {21'b0, second[10:0]});
      reg_check(ADDR_CNT_PARKED, 32'(exp_parked));
      reg_check(ADDR_CNT_PACKETS, 32'(exp_packets));
      reg_check(ADDR_SEED0 + 12'h8, second);
    end
    axi_gap = 0;
    axi_response_delay = 0;
    reg_check(ADDR_DRAIN_COUNT, 32'h4);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_DRAIN] || status[STATUS_BIST] || status[STATUS_DONE])
      report_error($sformatf("STATUS %08h after writes to DRAIN_CTRL with bit 0 clear", status));

    step("read issued while a write is in progress");
    fork
      axi_write(ADDR_SEED0 + 12'h4, 32'h600D_5EED, 4'hF, 0, resp, done);
      begin
        axi_cycles(2);
        axi_read(ADDR_BASE, data, read_resp, read_done);
      end
    join
    model_seed(1, 32'h600D_5EED);
    if (!done || !read_done || (resp !== RESP_OKAY) || (read_resp !== RESP_OKAY))
      report_error($sformatf("write with a later read: BRESP %b RRESP %b", resp, read_resp));
    if (data !== 32'h0000_1000)
      report_error($sformatf("read issued during a write returns %08h, expected 00001000", data));
    reg_check(ADDR_SEED0 + 12'h4, 32'h600D_5EED);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_DRAIN] || status[STATUS_BIST])
      report_error($sformatf("STATUS %08h after writes to unmapped addresses", status));
    check_counters();

    // Close with a BIST on a faulty SRAM if one is expected
    if ($value$plusargs("bist_fail_ram=%d", fail_ram))
      fault_bist(fail_ram);
  endtask

  // Power workloads
  task automatic test_idle();
    power_up();
    clear_all();
    cycles(100);
    step("idle with clocks running");
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    cycles(2400);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    check_counters();
  endtask

  task automatic test_partial();
    longint start;
    int packets;
    packet_t measured[$];
    packets = 640;
    power_up();
    clear_all();
    cycles(20);
    for (int n = 0; n < packets; n++) begin
      logic [15:0] mask;
      mask = (random_below(8) == 0) ? (16'(random32()) | 16'h0001) & 16'h00FF : 16'h00FF;
      measured.push_back(make_packet(base_reg + 4 * random_below(GROUPS / 4), mask, DATA_GRADIENT, 4));
    end
    fill_buffer();
    step("gradients into one slice at a quarter of the ingress rate");
    start = sent_total;
    foreach (measured[n])
      send(measured[n]);
    wait_sent(start + 64, 4000);
    $display("FIGURE partial_start_ns %0d", longint'($realtime));
    wait_sent(start + packets - 32, 4 * packets + 2000);
    $display("FIGURE partial_end_ns %0d", longint'($realtime));
    wait_quiet(10000);
    check_all(READY_ALWAYS);
    check_counters();
  endtask

  // Watchdog
  initial begin
    #(400_000.0);
    report_error("watchdog: the run did not end within 400 us");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // Main
  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    seed = 1;
    test_name = "";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    for (int i = 0; i < test_name.len(); i++)
      rng = xorshift32(rng ^ test_name[i]);
    if (rng == 0)
      rng = 32'h1;
    #1;
    step($sformatf("start, clk period %0.4f ns", period_ns));
    check_reference();
    case (test_name)
      "workload": test_workload();
      "collisions": test_collisions();
      "gating": test_gating();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "drain": test_drain();
      "ranges": test_ranges();
      "specials": test_specials();
      "bist": test_bist();
      "regs": test_regs();
      "idle": test_idle();
      "partial": test_partial();
      default: report_error($sformatf("unknown test '%s'", test_name));
    endcase
    cycles(10);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
