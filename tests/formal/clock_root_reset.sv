// Clock root reset proof

module clock_root_reset (
  input logic       clk,
  input logic       axi_clk,
  input logic       scan_clk,
  input logic       test_mode,
  input logic       rst_n,
  input logic       axi_rst_n,
  input logic [3:0] centre_item,
  input logic [3:0] seed_load,
  input logic       bist_start,
  input logic [3:0] slice_busy,
  input logic       fifo_active,
  input logic       band_request,
  input logic       drain_active
);

  logic       clk_core;
  logic       clk_core_lost;
  logic       clk_axi;
  logic       clk_axi_lost;
  logic [3:0] clk_slice;
  logic [3:0] clk_slice_lost;
  logic       clk_fifo;
  logic       clk_fifo_lost;
  logic       clk_band;
  logic       clk_band_lost;
  logic       clk_drain;
  logic       clk_drain_lost;
  logic       core_rst_n;
  logic       axi_rst_n_sync;
  logic       core_ready;
  logic       reset_term;
  logic       reset_seen;

  // Share the reset control
  rstore_resets u_resets (
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .core_rst_n(core_rst_n),
    .axi_rst_n_sync(axi_rst_n_sync),
    .core_ready(core_ready),
    .reset_term(reset_term)
  );

  // Compare the design with the copy that lost its reset
  rstore_clock_root u_design (
    .clk(clk),
    .axi_clk(axi_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .rst_n(core_rst_n),
    .reset_term(reset_term),
    .centre_item(centre_item),
    .seed_load(seed_load),
    .bist_start(bist_start),
    .slice_busy(slice_busy),
    .clk_slice(clk_slice),
    .fifo_active(fifo_active),
    .band_request(band_request),
    .drain_active(drain_active),
    .clk_fifo(clk_fifo),
    .clk_band(clk_band),
    .clk_drain(clk_drain)
  );

  rstore_clock_root_lost u_lost (
    .clk(clk),
    .axi_clk(axi_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_core(clk_core_lost),
    .clk_axi(clk_axi_lost),
    .rst_n(core_rst_n),
    .reset_term(reset_term),
    .centre_item(centre_item),
    .seed_load(seed_load),
    .bist_start(bist_start),
    .slice_busy(slice_busy),
    .clk_slice(clk_slice_lost),
    .fifo_active(fifo_active),
    .band_request(band_request),
    .drain_active(drain_active),
    .clk_fifo(clk_fifo_lost),
    .clk_band(clk_band_lost),
    .clk_drain(clk_drain_lost)
  );

  // Start comparing at the first core reset
  // Both copies power up in states of their own, so the outputs are compared from the first edge that samples
  // core_rst_n low, as a testbench judges no output before reset has acted.
  initial reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n)
      reset_seen <= 1'b1;
  end

  // Check every output in every cycle
  always_comb begin
    if (reset_seen) begin
      assert (clk_core_lost == clk_core);
      assert (clk_axi_lost == clk_axi);
      assert (clk_slice_lost == clk_slice);
      assert (clk_fifo_lost == clk_fifo);
      assert (clk_band_lost == clk_band);
      assert (clk_drain_lost == clk_drain);
    end
  end

endmodule
