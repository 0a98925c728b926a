module credit_merge_buffer #(
  parameter int WORD_BITS = 6
) (
  input  logic                 clock,
  input  logic                 reset,
  input  logic                 arrive_valid,
  input  logic [WORD_BITS-1:0] arrive_word,
  input  logic                 in_valid,
  input  logic [WORD_BITS-1:0] in_word,
  input  logic [22:0]          in_amount,
  input  logic                 take_valid,
  input  logic [WORD_BITS-1:0] take_word,
  input  logic [7:0]           take_entry,
  output logic [23:0]          take_amount,
  input  logic                 flag_valid,
  input  logic [WORD_BITS-1:0] flag_word,
  input  logic                 flag_ok,
  output logic                 full,
  output logic                 full_next,
  output logic [7:0]           open_next,
  output logic                 waiting,
  output logic [7:0]           waiting_entry,
  output logic [WORD_BITS-1:0] waiting_word,
  output logic                 clear_waiting,
  output logic [7:0]           clear_entry,
  output logic [WORD_BITS-1:0] clear_word
);

  localparam int ENTRIES = 8;
  localparam int NUM_WORDS = 1 << WORD_BITS;

  logic [ENTRIES-1:0]   entry_valid;
  logic [ENTRIES-1:0]   entry_clear;
  logic [WORD_BITS-1:0] entry_word [ENTRIES];
  logic [23:0]          entry_amount [ENTRIES];
  logic [NUM_WORDS-1:0] credit_flag;

  // entry leaving with the update of its word, named directly when the slot is its own
  logic [ENTRIES-1:0] take_match;

  always_comb begin
    take_amount = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      take_match[i] = take_entry[i] || (take_valid && entry_valid[i] && (entry_word[i] == take_word));
      if (take_match[i])
        take_amount = take_amount | entry_amount[i];
    end
  end

  // the lowest entry, which a full buffer gives up
  logic [ENTRIES-1:0] evict;
  logic               evict_found;

  always_comb begin
    evict = '0;
    evict_found = 1'b0;
    for (int i = 0; i < ENTRIES; i++)
      if (entry_valid[i] && !evict_found) begin
        evict[i] = 1'b1;
        evict_found = 1'b1;
      end
  end

  // incoming credit: added to the entry of its word, else placed in the first free entry,
  // or in the evicted one when the buffer is full; the target is known before the credit
  logic [ENTRIES-1:0] free_entry;
  logic               free_found;
  logic [ENTRIES-1:0] target;
  logic [ENTRIES-1:0] in_match;
  logic               merged;
  logic [ENTRIES-1:0] restart;
  logic [ENTRIES-1:0] add;
  logic [ENTRIES-1:0] allocate;

  always_comb begin
    free_entry = '0;
    free_found = 1'b0;
    for (int i = 0; i < ENTRIES; i++)
      if (!entry_valid[i] && !free_found) begin
        free_entry[i] = 1'b1;
        free_found = 1'b1;
      end
  end

  assign target = full ? evict : free_entry;

  // a credit is compared with the entries in the cycle in which it arrives at the lane's
  // input register, and placed in the next; an entry that the credit before it takes or
  // reuses at that edge is corrected for here
  logic [ENTRIES-1:0] arrive_match;
  logic [ENTRIES-1:0] placed;
  logic               same_word;
  logic [ENTRIES-1:0] match_next;
  logic [ENTRIES-1:0] in_candidate;

  always_comb
    for (int i = 0; i < ENTRIES; i++)
      arrive_match[i] = entry_valid[i] && (entry_word[i] == arrive_word);

  assign same_word = in_valid && (in_word == arrive_word);
  assign match_next = same_word ? placed : (arrive_match & ~allocate);

  always_ff @(posedge clock)
    if (arrive_valid)
      in_candidate <= match_next;

  assign in_match = {ENTRIES{in_valid}} & in_candidate & entry_valid;

  assign merged = |in_match;
  assign allocate = {ENTRIES{in_valid && !merged}} & target;

  // a credit that meets its own word leaving starts the entry afresh, because the update
  // has already taken the amount
  assign restart = in_match & take_match;
  assign add = in_match & ~take_match;
  assign placed = allocate | in_match;

  logic [23:0] matched_amount;
  logic [24:0] amount_sum;
  logic [23:0] sum_amount;

  always_comb begin
    matched_amount = '0;
    for (int i = 0; i < ENTRIES; i++)
      if (in_match[i])
        matched_amount = matched_amount | entry_amount[i];
  end

  assign amount_sum = {1'b0, matched_amount} + {2'b0, in_amount};
  assign sum_amount = amount_sum[24] ? 24'hFFFFFF : amount_sum[23:0];

  logic [ENTRIES-1:0] valid_next;

  assign valid_next = (entry_valid & ~take_match) | allocate | restart;
  assign full = &entry_valid;

  // occupancy for the registered ready, counting every entry that may leave as staying
  assign full_next = &(entry_valid | allocate);
  assign open_next = ~(entry_valid | allocate);

  // credit flag of the incoming word, taking a flag written at this edge
  logic in_flag;

  assign in_flag = (flag_valid && (flag_word == in_word)) ? flag_ok : credit_flag[in_word];

  always_ff @(posedge clock)
    if (reset) begin
      entry_valid <= '0;
      credit_flag <= '0;
    end else begin
      entry_valid <= valid_next;
      if (flag_valid)
        credit_flag[flag_word] <= flag_ok;
    end

  logic write_clear;

  assign write_clear = !in_flag;

  always_ff @(posedge clock)
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate[i] || restart[i]) begin
        entry_word[i] <= in_word;
        entry_clear[i] <= write_clear;
      end else if (flag_valid && (entry_word[i] == flag_word))
        entry_clear[i] <= !flag_ok;
      if (placed[i])
        entry_amount[i] <= add[i] ? sum_amount : {1'b0, in_amount};
    end

  // the lowest entry that may leave, and the lowest whose word has its credit flag clear
  logic clear_found;

  always_comb begin
    waiting_word = '0;
    clear_word = '0;
    clear_entry = '0;
    clear_found = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (evict[i])
        waiting_word = waiting_word | entry_word[i];
      if (entry_valid[i] && entry_clear[i] && !clear_found) begin
        clear_entry[i] = 1'b1;
        clear_found = 1'b1;
        clear_word = entry_word[i];
      end
    end
  end

  assign waiting = evict_found;
  assign waiting_entry = evict;
  assign clear_waiting = clear_found;

  // a credit offered with ready high always finds its place
  assert property (@(posedge clock) disable iff (reset) !in_valid || merged || !full || ((evict & take_match) != '0));

  // one entry a word, and an in-flight addition never collides with a new entry
  logic duplicate;

  always_comb begin
    duplicate = 1'b0;
    for (int i = 0; i < ENTRIES; i++)
      for (int j = i + 1; j < ENTRIES; j++)
        if (entry_valid[i] && entry_valid[j] && (entry_word[i] == entry_word[j]))
          duplicate = 1'b1;
  end

  assert property (@(posedge clock) disable iff (reset) !duplicate);

  logic [ENTRIES-1:0] exact_match;

  always_comb
    for (int i = 0; i < ENTRIES; i++)
      exact_match[i] = in_valid && entry_valid[i] && (entry_word[i] == in_word);

  assert property (@(posedge clock) disable iff (reset) in_match == exact_match);

endmodule
