// Collision tracker

module rstore_tracker #(
  parameter int LANES = 8,
  localparam int LANE_CYCLES = (8 + LANES - 1) / LANES,
  localparam int FLIGHT = 5 + LANE_CYCLES
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Ops in S1 and S0
  input  logic                    new_valid,
  input  logic [9:0]              new_word,
  input  logic [9:0]              next_word,

  // In-flight ops up to S6, index 0 is S2
  input  logic [FLIGHT-2:0]       flight_valid,
  input  logic [FLIGHT-2:0][9:0]  flight_word,

  // Write-back bank of the op in S6
  input  logic                    write_next_valid,
  input  logic [1:0]              write_next_bank,

  // Decision
  output logic                    issue,
  output logic                    issue_replay,
  output logic [9:0]              issue_word,
  output logic [5:0]              replay_slot,
  output logic                    park,
  output logic [5:0]              park_slot,
  output logic                    active
);

  localparam int ENTRIES = 64;
  localparam int COUNT_BITS = $clog2(FLIGHT);
  localparam logic [COUNT_BITS-1:0] COUNT_LATE = COUNT_BITS'(FLIGHT - 2);

  logic rst;

  // Hold the parked table in age order, oldest at index 0
  logic [ENTRIES-1:0] valid_q;
  logic [9:0] word_q [ENTRIES];
  logic [5:0] slot_q [ENTRIES];
  logic [ENTRIES-1:0] head_q;
  logic [COUNT_BITS-1:0] count_q [ENTRIES];
  logic [ENTRIES-1:0] eligible_q;

  // Track the gap left by the last replay issue
  // hole_q[i] makes entry i take entry i + 1 at the next edge.
  logic [ENTRIES-1:0] hole_q;

  // Track the replay slots
  logic [ENTRIES-1:0] free_q;
  logic [5:0] alloc_q;
  logic release_valid_q;
  logic [5:0] release_slot_q;

  // Hold the pending head hand-over
  logic successor_valid_q;
  logic [9:0] successor_word_q;

  // Hold the S0 op's matches for its S1 cycle
  logic [FLIGHT-1:1] flight_match_q;
  logic write_conflict_q;
  logic [ENTRIES-1:0] parked_match_q;

  logic allowed;
  logic [ENTRIES-1:0] eligible_prefix;
  logic [ENTRIES-1:0] pick;
  logic [ENTRIES-1:0][15:0] entry_field;
  logic [15:0] pick_field;
  logic [9:0] pick_word;
  logic [5:0] pick_slot;
  logic [ENTRIES-1:0] match_parked;
  logic [ENTRIES-1:0] match_ahead;
  logic [ENTRIES-1:0] shift_ahead;
  logic [FLIGHT-1:0] match_flight;
  logic [COUNT_BITS-1:0] flight_count;
  logic issue_new;
  logic new_head;
  logic [COUNT_BITS-1:0] new_count;
  logic new_eligible;
  logic [ENTRIES-1:0] successor_match;
  logic [ENTRIES-1:0] successor_prefix;
  logic [ENTRIES-1:0] successor;
  logic [ENTRIES-1:0] successor_q;

  logic [ENTRIES-1:0] stay_head;
  logic [COUNT_BITS-1:0] stay_count [ENTRIES];
  logic [ENTRIES-1:0] stay_eligible;
  logic [ENTRIES-1:0] shift_valid;
  logic [ENTRIES-1:0] shift_head;
  logic [COUNT_BITS-1:0] shift_count [ENTRIES];
  logic [ENTRIES-1:0] shift_eligible;
  logic [ENTRIES-1:0] shift_pick;
  logic [ENTRIES-1:0] shift_successor;
  logic [ENTRIES-1:0] shift_prefix;
  logic [ENTRIES-1:0] tail;

  logic [ENTRIES-1:0] valid_next;
  logic [ENTRIES-1:0] head_next;
  logic [COUNT_BITS-1:0] count_next [ENTRIES];
  logic [ENTRIES-1:0] eligible_next;
  logic [ENTRIES-1:0] release_mask;
  logic [ENTRIES-1:0] free_released;
  logic [ENTRIES-1:0] free_allocated;
  logic [5:0] lowest_released;
  logic [5:0] lowest_allocated;

  // Find the lowest set bit
  // Trees of 2:1 selects give six levels for 64 entries.
  function automatic logic [5:0] first_index(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] any;
    logic [5:0] index [ENTRIES];
    any = bits;
    for (int i = 0; i < ENTRIES; i++)
      index[i] = '0;
    for (int level = 0; level < 6; level++) begin
      for (int n = 0; n < (ENTRIES >> (level + 1)); n++) begin
        index[n] = any[2*n] ? index[2*n] : (index[2*n+1] | 6'(1 << level));
        any[n] = any[2*n] | any[2*n+1];
      end
    end
    return index[0];
  endfunction

  function automatic logic [15:0] first_field(input logic [ENTRIES-1:0] bits, input logic [ENTRIES-1:0][15:0] field);
    logic [ENTRIES-1:0] any;
    logic [15:0] value [ENTRIES];
    any = bits;
    for (int i = 0; i < ENTRIES; i++)
      value[i] = field[i];
    for (int level = 0; level < 6; level++) begin
      for (int n = 0; n < (ENTRIES >> (level + 1)); n++) begin
        value[n] = any[2*n] ? value[2*n] : value[2*n+1];
        any[n] = any[2*n] | any[2*n+1];
      end
    end
    return value[0];
  endfunction

  // OR every bit into those above it
  function automatic logic [ENTRIES-1:0] prefix_or(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] result;
    result = bits;
    for (int level = 0; level < 6; level++)
      result = result | (result << (1 << level));
    return result;
  endfunction

  assign rst = !rst_n;

  // Space issues with fewer lanes
  // A group holds the lanes for LANE_CYCLES cycles, so nothing issues until it has passed.
  if (LANE_CYCLES > 1) begin : g_spacing
    logic [LANE_CYCLES-2:0] recent_q;

    always_ff @(posedge clk) begin
      if (rst)
        recent_q <= '0;
      else
        recent_q <= (LANE_CYCLES - 1)'({recent_q, issue});
    end

    assign allowed = !(|recent_q);
  end else begin : g_every_cycle
    assign allowed = 1'b1;
  end

  // Pick the oldest eligible entry
  for (genvar i = 0; i < ENTRIES; i++) begin : g_field
    assign entry_field[i] = {word_q[i], slot_q[i]};
  end

  assign eligible_prefix = prefix_or(eligible_q);
  assign pick = allowed ? (eligible_q & ~(eligible_prefix << 1)) : '0;
  assign pick_field = first_field(eligible_q, entry_field);
  assign pick_word = pick_field[15:6];
  assign pick_slot = pick_field[5:0];

  assign issue_replay = allowed && eligible_prefix[ENTRIES-1];

  // Compare the new op against the in-flight words
  // Only S2 is compared in this cycle. The later stages and the bank of the next write-back were compared with the
  // op while it was in S0, against the stages that move into them.
  assign match_flight[0] = flight_valid[0] && (flight_word[0] == new_word);
  assign match_flight[FLIGHT-1:1] = flight_match_q;

  // Count the cycles until the matching op reaches write-back
  always_comb begin
    flight_count = '0;
    for (int k = 0; k < FLIGHT; k++)
      flight_count = flight_count | ({COUNT_BITS{match_flight[k]}} & COUNT_BITS'(FLIGHT - 1 - k));
  end

  // Issue or park the new op
  // The parked words are left out of this decision. The oldest parked entry of a word is head unless its word is
  // in flight, so a parked word already holds the new op back through a replay issue, the flight match or the
  // bank rule.
  assign issue_new = new_valid && allowed && !issue_replay && !(|match_flight) && !write_conflict_q;
  assign park = new_valid && !issue_new;
  assign issue = issue_new || issue_replay;
  assign issue_word = issue_replay ? pick_word : new_word;
  assign replay_slot = pick_slot;
  assign park_slot = alloc_q;

  // Set up the parking entry
  // An op that parks on the word taken by this cycle's replay issue starts as not head. The hand-over that
  // follows makes it head long before the word leaves the flight.
  assign match_parked = parked_match_q & valid_q;
  assign new_head = !(|match_parked);
  assign new_count = flight_count;
  assign new_eligible = new_head && (new_count == '0) && !(write_next_valid && (write_next_bank == new_word[1:0]));

  // Hand the head of an issued word to its next entry
  // The word is in flight for the whole following window, so the hand-over takes two cycles: the oldest entry of
  // the word is found one cycle after the issue and made head in the next.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_successor
    assign successor_match[i] = successor_valid_q && valid_q[i] && (word_q[i] == successor_word_q);
  end

  assign successor_prefix = prefix_or(successor_match);
  assign successor = successor_match & ~(successor_prefix << 1);

  // Step every entry in place
  for (genvar i = 0; i < ENTRIES; i++) begin : g_stay
    logic bank_free;

    assign stay_head[i] = head_q[i] || successor_q[i];
    assign stay_count[i] = successor_q[i] ? COUNT_LATE : ((count_q[i] == '0) ? '0 : count_q[i] - 1'b1);
    assign bank_free = !(write_next_valid && (write_next_bank == word_q[i][1:0]));
    assign stay_eligible[i] = valid_q[i] && stay_head[i] && (stay_count[i] == '0) && bank_free;
  end

  // Close last cycle's gap
  // The gap moves every entry above it down by one, so this cycle's pick and gap are moved with them.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_shift
    if (i < ENTRIES - 1) begin : g_inner
      assign shift_valid[i] = hole_q[i] ? valid_q[i+1] : valid_q[i];
      assign shift_head[i] = hole_q[i] ? stay_head[i+1] : stay_head[i];
      assign shift_count[i] = hole_q[i] ? stay_count[i+1] : stay_count[i];
      assign shift_eligible[i] = hole_q[i] ? stay_eligible[i+1] : stay_eligible[i];
      assign shift_pick[i] = hole_q[i] ? pick[i+1] : pick[i];
      assign shift_successor[i] = hole_q[i] ? successor[i+1] : successor[i];
      assign shift_prefix[i] = hole_q[i] ? eligible_prefix[i+1] : eligible_prefix[i];
      assign shift_ahead[i] = hole_q[i] ? match_ahead[i+1] : match_ahead[i];
    end else begin : g_last
      assign shift_valid[i] = !hole_q[i] && valid_q[i];
      assign shift_head[i] = stay_head[i];
      assign shift_count[i] = stay_count[i];
      assign shift_eligible[i] = !hole_q[i] && stay_eligible[i];
      assign shift_pick[i] = !hole_q[i] && pick[i];
      assign shift_successor[i] = !hole_q[i] && successor[i];
      assign shift_prefix[i] = eligible_prefix[i];
      assign shift_ahead[i] = match_ahead[i];
    end
  end

  // Find the first free entry after the gap closes
  // The gap is the only invalid entry below the youngest, so the tail comes from registers only. The new op's fields
  // are loaded there in every cycle, and only its valid and eligible bits wait for the park decision.
  assign tail[0] = !shift_valid[0];
  for (genvar i = 1; i < ENTRIES; i++) begin : g_tail
    assign tail[i] = shift_valid[i-1] && !shift_valid[i];
  end

  // Next entry state
  for (genvar i = 0; i < ENTRIES; i++) begin : g_next
    assign valid_next[i] = tail[i] ? park : (shift_valid[i] && !shift_pick[i]);
    assign head_next[i] = tail[i] ? new_head : shift_head[i];
    assign count_next[i] = tail[i] ? new_count : shift_count[i];
    assign eligible_next[i] = tail[i] ? (park && new_eligible) : (shift_eligible[i] && !shift_pick[i]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      head_q <= '0;
      eligible_q <= '0;
      successor_q <= '0;
      hole_q <= '0;
    end else begin
      valid_q <= valid_next;
      head_q <= head_next;
      eligible_q <= eligible_next;
      successor_q <= shift_successor & ~tail;
      hole_q <= issue_replay ? shift_prefix : '0;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (rst)
        count_q[i] <= '0;
      else
        count_q[i] <= count_next[i];
    end

    if (i < ENTRIES - 1) begin : g_move
      always_ff @(posedge clk) begin
        if (tail[i]) begin
          word_q[i] <= new_word;
          slot_q[i] <= alloc_q;
        end else if (hole_q[i]) begin
          word_q[i] <= word_q[i+1];
          slot_q[i] <= slot_q[i+1];
        end
      end
    end else begin : g_top
      always_ff @(posedge clk) begin
        if (tail[i]) begin
          word_q[i] <= new_word;
          slot_q[i] <= alloc_q;
        end
      end
    end
  end

  // Compare the S0 op against the state it will meet in S1
  // The parked words are compared where they will sit after this edge, and the entry loaded at the tail holds
  // the S1 op's word.
  for (genvar k = 1; k < FLIGHT; k++) begin : g_flight_ahead
    always_ff @(posedge clk) begin
      flight_match_q[k] <= flight_valid[k-1] && (flight_word[k-1] == next_word);
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_match_ahead
    assign match_ahead[i] = (word_q[i] == next_word);
  end

  always_ff @(posedge clk) begin
    write_conflict_q <= write_next_valid && (write_next_bank == next_word[1:0]);
    parked_match_q <= (shift_ahead & ~tail) | (tail & {ENTRIES{new_word == next_word}});
  end

  // Allocate the lowest free slot
  // A slot is returned one cycle after its entry issues, so the next free slot is found from registers only.
  always_comb begin
    release_mask = '0;
    release_mask[release_slot_q] = release_valid_q;
  end

  assign free_released = free_q | release_mask;
  assign free_allocated = free_released & ~(ENTRIES'(1) << alloc_q);

  assign lowest_released = first_index(free_released);
  assign lowest_allocated = first_index(free_allocated);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= '1;
      alloc_q <= '0;
      release_valid_q <= 1'b0;
      successor_valid_q <= 1'b0;
    end else begin
      free_q <= park ? free_allocated : free_released;
      alloc_q <= park ? lowest_allocated : lowest_released;
      release_valid_q <= issue_replay;
      successor_valid_q <= issue_replay;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_replay) begin
      release_slot_q <= pick_slot;
      successor_word_q <= pick_word;
    end
  end

  assign active = (|valid_q) || release_valid_q || successor_valid_q || (|successor_q);

endmodule
