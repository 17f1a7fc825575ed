// Drain line assembler

module rstore_assembler #(
  parameter int SLOTS = 8
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              launch,
  input  logic [10:0]       first_line,
  input  logic [10:0]       last_line,

  input  logic [3:0]        out_valid,
  input  logic [3:0][9:0]   out_word,
  input  logic [3:0][127:0] out_data,

  output logic              drn_valid,
  input  logic              drn_ready,
  output logic [255:0]      drn_data,
  output logic              drn_last,

  output logic              line_taken,
  output logic              finished
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  logic rst;
  logic [3:0] band_valid_q;
  logic [3:0][9:0] band_word_q;
  logic [3:0][127:0] band_data_q;
  logic [3:0][10:0] band_line;
  logic [SLOTS-1:0][255:0] line_q;
  logic [SLOTS-1:0][1:0] half_q;
  logic [10:0] head_q;
  logic [SLOT_BITS-1:0] head_slot;
  logic complete;
  logic load;
  logic take;
  logic [1:0] entry_valid_q;
  logic [1:0] entry_last_q;
  logic [1:0][255:0] entry_data_q;
  logic write_q;
  logic read_q;

  assign rst = !rst_n;

  // Register the south band
  always_ff @(posedge clk) begin
    if (rst)
      band_valid_q <= '0;
    else
      band_valid_q <= out_valid;
  end

  for (genvar s = 0; s < 4; s++) begin : g_band
    always_ff @(posedge clk) begin
      if (out_valid[s]) begin
        band_word_q[s] <= out_word[s];
        band_data_q[s] <= out_data[s];
      end
    end

    // Name the line of each return
    assign band_line[s] = {band_word_q[s], 1'(s >> 1)};
  end

  // Place each half by its line
  // Each half of a slot has one source, because the line's parity fixes the slice pair.
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    for (genvar h = 0; h < 2; h++) begin : g_half
      localparam int SOURCE = 2 * (k % 2) + h;

      logic fill;
      logic empty;

      assign fill = band_valid_q[SOURCE] && (band_line[SOURCE][SLOT_BITS-1:0] == SLOT_BITS'(k));
      assign empty = load && (head_slot == SLOT_BITS'(k));

      always_ff @(posedge clk) begin
        if (rst)
          half_q[k][h] <= 1'b0;
        else if (fill)
          half_q[k][h] <= 1'b1;
        else if (empty)
          half_q[k][h] <= 1'b0;
      end

      always_ff @(posedge clk) begin
        if (fill)
          line_q[k][128*h +: 128] <= band_data_q[SOURCE];
      end
    end
  end

  // Emit lines in ascending order
  // The line goes into one of two output entries whenever the next entry is free. drn_ready moves only the
  // read side, so the pin reaches a few flops instead of the load enable of a whole line.
  assign head_slot = head_q[SLOT_BITS-1:0];
  assign complete = &half_q[head_slot];
  assign load = complete && !entry_valid_q[write_q];
  assign take = entry_valid_q[read_q] && drn_ready;

  always_ff @(posedge clk) begin
    if (rst)
      head_q <= 11'd0;
    else if (launch)
      head_q <= first_line;
    else if (load)
      head_q <= head_q + 11'd1;
  end

  // Step both entry pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      if (load)
        write_q <= !write_q;
      if (take)
        read_q <= !read_q;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (rst)
        entry_valid_q[e] <= 1'b0;
      else if (load && (write_q == 1'(e)))
        entry_valid_q[e] <= 1'b1;
      else if (take && (read_q == 1'(e)))
        entry_valid_q[e] <= 1'b0;
    end

    // Reset the last flag with the valid bit
    // drn_last is a control output, so it must be known from reset on, before the entry is first loaded.
    always_ff @(posedge clk) begin
      if (rst)
        entry_last_q[e] <= 1'b0;
      else if (load && (write_q == 1'(e)))
        entry_last_q[e] <= (head_q == last_line);
    end

    always_ff @(posedge clk) begin
      if (load && (write_q == 1'(e)))
        entry_data_q[e] <= line_q[head_slot];
    end
  end

  // Drive the drain port
  assign drn_valid = entry_valid_q[read_q];
  assign drn_data = entry_data_q[read_q];
  assign drn_last = entry_last_q[read_q];
  assign line_taken = load;
  assign finished = take && drn_last;

endmodule
