module credit_pending #(
  parameter int WORD_BITS = 6
) (
  input  logic                         clock,
  input  logic                         reset,
  input  logic                         test_enable,
  input  logic                         add_valid,
  input  logic [WORD_BITS-1:0]         add_word,
  input  logic [(1 << WORD_BITS)-1:0]  add_select,
  input  logic                         add_repeat,
  input  logic [22:0]                  add_amount,
  input  logic [(1 << WORD_BITS)-1:0]  slot_select,
  input  logic [WORD_BITS-1:0]         take_word,
  output logic [23:0]                  take_amount,
  input  logic                         flag_valid,
  input  logic [WORD_BITS-1:0]         flag_word,
  input  logic                         flag_ok,
  input  logic                         head_scan,
  input  logic                         head_first,
  output logic                         clear_waiting,
  output logic [(1 << WORD_BITS)-1:0]  clear_select,
  output logic                         aged_waiting,
  output logic [(1 << WORD_BITS)-1:0]  aged_select,
  output logic                         idle_waiting,
  output logic [(1 << WORD_BITS)-1:0]  idle_select
);

  localparam int NUM_WORDS = 1 << WORD_BITS;

  logic [NUM_WORDS-1:0] pending;
  logic [NUM_WORDS-1:0] taken;
  logic [NUM_WORDS-1:0] pending_next;
  logic [NUM_WORDS-1:0] credit_flag;
  logic [23:0]          stored [NUM_WORDS];
  logic [23:0][NUM_WORDS-1:0] stored_bits;

  always_comb
    for (int b = 0; b < 24; b++)
      for (int w = 0; w < NUM_WORDS; w++)
        stored_bits[b][w] = stored[w][b];

  // a new sum is registered and written one cycle later, and forwarded until then
  logic                 write_valid;
  logic [WORD_BITS-1:0] write_word;
  logic [23:0]          write_amount;
  logic [23:0]          write_data;

  // addition of the arriving credit; a sum taken in this cycle starts afresh. the words are read
  // through one-hot selects from registers, so that no select bit fans out to a whole multiplexer.
  // the sum is one bit wider than a credit and saturates only above anything a balance can take,
  // so two full credits on a balance at its bottom still bring it to its top
  logic [NUM_WORDS-1:0] idle_candidates;
  logic [23:0]          add_stored;
  logic [23:0]          add_base;
  logic                 keep;
  logic [24:0]          sum;
  logic [23:0]          saturated;

  assign idle_candidates = pending & ~taken;

  always_comb
    for (int b = 0; b < 24; b++)
      add_stored[b] = |(stored_bits[b] & add_select);

  assign add_base = add_repeat ? write_amount : add_stored;
  assign keep = |(idle_candidates & add_select);
  assign sum = {1'b0, add_base} + {2'b0, add_amount};
  assign saturated = sum[24] ? '1 : sum[23:0];

  always_ff @(posedge clock)
    if (reset)
      write_valid <= 1'b0;
    else
      write_valid <= add_valid;

  always_ff @(posedge clock) begin
    write_word <= add_word;
    write_amount <= keep ? saturated : {1'b0, add_amount};
  end

  // second copy of the sum for the word inputs: it keeps the forwarding off the wide load and
  // holds still between credits
  logic data_clock;

  clock_gate u_data_gate (
    .clock       (clock),
    .enable      (add_valid),
    .test_enable (test_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock)
    write_data <= keep ? saturated : {1'b0, add_amount};

  // storage, one clock gate a word
  for (genvar w = 0; w < NUM_WORDS; w++) begin : g_word
    logic        write;
    logic        gated_clock;
    logic [23:0] amount;

    assign write = write_valid && (write_word == WORD_BITS'(w));

    clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (write),
      .test_enable (test_enable),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock)
      amount <= write_data;

    assign stored[w] = amount;
  end

  // take by the update of the word. the take register holds the slot's word only while its sum
  // is pending, so it masks the read, clears the pending bit and keeps the word out of the search
  logic        take_forward;
  logic [23:0] take_read;

  always_ff @(posedge clock)
    taken <= slot_select & pending_next;

  always_comb
    for (int b = 0; b < 24; b++)
      take_read[b] = |(stored_bits[b] & taken);

  assign take_forward = write_valid && (write_word == take_word);
  assign take_amount = take_forward ? write_amount : take_read;

  // pending bits and the lane's copy of its credit flags
  assign pending_next = idle_candidates | (add_select & {NUM_WORDS{add_valid}});

  always_ff @(posedge clock)
    if (reset)
      pending <= '0;
    else
      pending <= pending_next;

  // no reset: initialization writes every flag before the first credit can set a pending bit,
  // because credit_intake drops credits until every lane has finished initialization
  always_ff @(posedge clock)
    if (flag_valid)
      credit_flag[flag_word] <= flag_ok;

  // lowest pending word with a failed credit test, and lowest pending word; a sum being taken
  // is left out, so that no slot goes to it twice
  logic [NUM_WORDS-1:0] clear_candidates;

  assign clear_candidates = idle_candidates & ~credit_flag;
  assign clear_waiting = |clear_candidates;
  assign idle_waiting = |idle_candidates;

  lowest_select #(.WORD_BITS(WORD_BITS)) u_clear_select (
    .candidates (clear_candidates),
    .select     (clear_select)
  );

  lowest_select #(.WORD_BITS(WORD_BITS)) u_idle_select (
    .candidates (idle_candidates),
    .select     (idle_select)
  );

  // aging of failed-test credits. a word whose clear waits at an epoch tick is marked, and one
  // still waiting with the same sum at the next tick is aged, so an aged clear has waited 128 to
  // 256 cycles. the epoch is twice the 64 slots in which copies at full rate can reach every word
  // of the lane, so such traffic takes the sums along and no clear ages
  logic [6:0]           epoch;
  logic                 epoch_tick;
  logic [NUM_WORDS-1:0] marked;
  logic [NUM_WORDS-1:0] aged;
  logic [NUM_WORDS-1:0] aged_candidates;

  assign epoch_tick = &epoch;

  always_ff @(posedge clock)
    if (reset) begin
      epoch <= '0;
      marked <= '0;
      aged <= '0;
    end else begin
      epoch <= epoch + 7'd1;
      marked <= (marked & idle_candidates) | ({NUM_WORDS{epoch_tick}} & clear_candidates);
      aged <= (aged & idle_candidates) | ({NUM_WORDS{epoch_tick}} & marked & clear_candidates);
    end

  // an aged clear takes a slot ahead of charges and copies only while its queue has a head, since
  // without one its flag can free no grant; it keeps its age and goes as soon as the scan shows a
  // head. the scan writes one word's head bit a cycle, word 0 at the marked cycle, and starts
  // writing only at a mark, so until the first mark after reset every word counts as headed
  logic                 scan_aligned;
  logic [WORD_BITS-1:0] scan_next;
  logic [WORD_BITS-1:0] scan_word;
  logic [NUM_WORDS-1:0] head_seen;

  assign scan_word = head_first ? '0 : scan_next;

  always_ff @(posedge clock)
    if (reset) begin
      scan_aligned <= 1'b0;
      scan_next <= '0;
      head_seen <= '1;
    end else begin
      scan_aligned <= scan_aligned | head_first;
      scan_next <= scan_word + WORD_BITS'(1);
      if (scan_aligned || head_first)
        head_seen[scan_word] <= head_scan;
    end

  assign aged_candidates = aged & clear_candidates & head_seen;
  assign aged_waiting = |aged_candidates;

  lowest_select #(.WORD_BITS(WORD_BITS)) u_aged_select (
    .candidates (aged_candidates),
    .select     (aged_select)
  );

endmodule
