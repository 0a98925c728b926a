module update_lane (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   test_enable,
  input  mcs_pkg::lane_charge_t  charge,
  input  mcs_pkg::lane_charge_t  copy,
  output logic                   copy_ready,
  input  mcs_pkg::lane_credit_t  credit,
  output logic                   credit_ready,
  input  mcs_pkg::lane_quantum_t quantum_write,
  input  logic [7:0][5:0]        class_round,
  input  logic [7:0]             round_advance,
  input  logic                   walk_start,
  output mcs_pkg::lane_flag_t    flag_return,
  output logic                   lane_full,
  output logic                   init_done,
  output logic                   walk_active,
  output logic [7:0]             refresh_late,
  // head bit of one word a cycle, word 0 marked by head_scan_first
  input  logic                   head_scan,
  input  logic                   head_scan_first,
  // reserved for the revision B credit rule, tied low at the top
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   spare_in,
  // the lane's scan segment is stitched after placement
  input  logic                   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   scan_out
);

  import mcs_pkg::*;

  localparam int INDEX_BITS = LANE_INDEX_BITS;
  localparam int WORD_BITS = 3 + INDEX_BITS;
  localparam int NUM_WORDS = 1 << WORD_BITS;
  localparam int WORDS_PER_CLASS = 1 << INDEX_BITS;

  localparam logic [3:0] CHARGE_DEPTH = 4'd8;

  // credit input register, one cycle ahead of the pending sum
  logic                    credit_staged;
  logic [WORD_BITS-1:0]    credit_staged_word;
  logic [NUM_WORDS-1:0]    credit_staged_select;
  logic [22:0]             credit_staged_amount;
  logic                    credit_staged_repeat;
  logic                    credit_taken;
  logic                    quantum_arrives;

  assign credit_taken = credit.valid && credit_ready;
  assign quantum_arrives = quantum_write.valid;

  always_ff @(posedge clock)
    if (reset)
      credit_staged <= 1'b0;
    else
      credit_staged <= credit_taken;

  // the credit word is loaded only for this lane's credits, behind the lane's own clock gate: equal
  // registers in every lane would be merged by flat synthesis into one that drives all eight lanes
  logic credit_clock;

  clock_gate u_credit_gate (
    .clock       (clock),
    .enable      (credit_taken),
    .test_enable (test_enable),
    .gated_clock (credit_clock)
  );

  // a credit that follows one for the same word is added to the forwarded sum
  always_ff @(posedge credit_clock) begin
    credit_staged_repeat <= credit_staged && (credit_staged_word == {credit.class_id, credit.index});
    credit_staged_word <= {credit.class_id, credit.index};
    credit_staged_select <= NUM_WORDS'(1) << {credit.class_id, credit.index};
    credit_staged_amount <= credit.amount;
  end

  // multicast copies, two entries, so that copy_ready follows the occupancy alone
  logic                 copy_taken;
  logic                 copy_staged;
  logic [1:0]           copy_count;
  logic [1:0]           copy_count_kept;
  logic [1:0]           copy_count_next;
  logic [WORD_BITS-1:0] copy_entry_word [2];
  logic [7:0]           copy_entry_length_m1 [2];
  logic [WORD_BITS-1:0] copy_word;
  logic [7:0]           copy_length_m1;
  logic                 pick_copy;

  assign copy_taken = copy.valid && copy_ready;
  assign copy_staged = copy_count != 2'd0;
  assign copy_word = copy_entry_word[0];
  assign copy_length_m1 = copy_entry_length_m1[0];
  assign copy_count_kept = copy_count - {1'b0, pick_copy};
  assign copy_count_next = copy_count_kept + {1'b0, copy_taken};

  always_ff @(posedge clock)
    if (reset)
      copy_count <= '0;
    else
      copy_count <= copy_count_next;

  always_ff @(posedge clock) begin
    if (pick_copy) begin
      copy_entry_word[0] <= copy_entry_word[1];
      copy_entry_length_m1[0] <= copy_entry_length_m1[1];
    end
    if (copy_taken) begin
      copy_entry_word[copy_count_kept[0]] <= {copy.class_id, copy.index};
      copy_entry_length_m1[copy_count_kept[0]] <= copy.length_m1;
    end
  end

  // initialization and recompute walk
  logic                 init_running;
  logic                 walk_running;
  logic [WORD_BITS-1:0] sequence_index;
  logic                 sequence_last;
  logic                 walk_restart;

  assign sequence_last = &sequence_index;
  assign walk_restart = walk_start && !init_running;

  // quantum write, held until its slot; it may take one from the cycle after it arrives
  logic                    quantum_held;
  logic                    quantum_pending;
  logic [WORD_BITS-1:0]    quantum_word;
  logic [QUANTUM_BITS-1:0] quantum_value;

  // unicast charges; the length on the port belongs to the charge of the cycle before
  logic                 charge_in;
  logic                 charge_waiting;
  logic [WORD_BITS-1:0] charge_word;
  logic [7:0]           charge_length_m1;
  logic [3:0]           charge_count_next;
  logic [NUM_WORDS-1:0] queued_words;
  logic                 pick_charge;

  assign charge_in = charge.valid;

  // round of the charge's grant: the class round less this cycle's advance. a class never
  // advances at the edge of its own grant, so that is the only one since
  logic [7:0] round_advance_previous;
  logic [7:0] round_advance_earlier;
  logic [5:0] charge_round;
  logic [5:0] head_charge_round;

  always_ff @(posedge clock)
    if (reset) begin
      round_advance_previous <= '0;
      round_advance_earlier <= '0;
    end else begin
      round_advance_previous <= round_advance;
      round_advance_earlier <= round_advance_previous;
    end

  assign charge_round = class_round[charge.class_id] - {5'b0, round_advance[charge.class_id]};

  charge_queue #(.WORD_BITS(WORD_BITS)) u_charge_queue (
    .clock          (clock),
    .reset          (reset),
    .push           (charge_in),
    .push_word      ({charge.class_id, charge.index}),
    .push_length_m1 (charge.length_m1),
    .push_round     (charge_round),
    .pop            (pick_charge),
    .waiting        (charge_waiting),
    .head_word      (charge_word),
    .head_length_m1 (charge_length_m1),
    .head_round     (head_charge_round),
    .count_next     (charge_count_next),
    .queued_words   (queued_words)
  );

  // pending credit sums
  logic                 bank_read;
  logic [WORD_BITS-1:0] select_word;
  logic [23:0]          take_amount;
  logic                 flag_valid;
  logic [WORD_BITS-1:0] flag_word;
  logic                 flag_credit_ok;
  logic                 clear_waiting;
  logic [NUM_WORDS-1:0] clear_select;
  logic                 aged_waiting;
  logic [NUM_WORDS-1:0] aged_select;
  logic                 idle_waiting;
  logic [NUM_WORDS-1:0] idle_select;

  // refresh pending after a round advance
  logic [NUM_WORDS-1:0]  refresh_pending;
  logic                  refresh_waiting;
  logic [NUM_WORDS-1:0]  refresh_select;

  logic                  compute_valid;
  logic [WORD_BITS-1:0]  compute_word;
  logic [ROUND_BITS-1:0] compute_round;

  // a refresh must not overtake a charge granted in an earlier round, or the charge would count
  // against the later one, so queued and arriving charges block their words. an update in the
  // cycle of an advance still takes the round before it, and by the next cycle a charge granted
  // before the advance blocks its word. the class block for the two cycles after an advance is
  // margin on that path
  logic [NUM_WORDS-1:0] charge_block;
  logic [NUM_WORDS-1:0] arriving_word;
  logic [7:0]           class_block;
  logic [NUM_WORDS-1:0] refresh_open;

  always_comb begin
    arriving_word = '0;
    if (charge_in)
      arriving_word[{charge.class_id, charge.index}] = 1'b1;
  end

  always_ff @(posedge clock)
    charge_block <= queued_words | arriving_word;

  assign class_block = round_advance_previous | round_advance_earlier;

  always_comb
    for (int c = 0; c < 8; c++)
      refresh_open[c * WORDS_PER_CLASS +: WORDS_PER_CLASS] = {WORDS_PER_CLASS{!class_block[c]}}
                                                             & ~charge_block[c * WORDS_PER_CLASS +: WORDS_PER_CLASS];

  logic [NUM_WORDS-1:0] refresh_candidates;

  assign refresh_candidates = refresh_pending & refresh_open;
  assign refresh_waiting = |refresh_candidates;

  // refreshes take the classes in turns, as urgent ones do. lowest first alone starves the higher
  // classes' words whenever advances make more refreshes than the lane has free slots
  logic [7:0]           refresh_served;
  logic [NUM_WORDS-1:0] refresh_unserved;
  logic                 refresh_unserved_waiting;
  logic [NUM_WORDS-1:0] refresh_unserved_select;
  logic [NUM_WORDS-1:0] refresh_any_select;
  logic [7:0]           refresh_class;

  always_comb
    for (int c = 0; c < 8; c++)
      refresh_unserved[c * WORDS_PER_CLASS +: WORDS_PER_CLASS] = refresh_candidates[c * WORDS_PER_CLASS +: WORDS_PER_CLASS]
                                                                 & {WORDS_PER_CLASS{!refresh_served[c]}};

  assign refresh_unserved_waiting = |refresh_unserved;

  lowest_select #(.WORD_BITS(WORD_BITS)) u_refresh_unserved_select (
    .candidates (refresh_unserved),
    .select     (refresh_unserved_select)
  );

  lowest_select #(.WORD_BITS(WORD_BITS)) u_refresh_select (
    .candidates (refresh_candidates),
    .select     (refresh_any_select)
  );

  assign refresh_select = refresh_unserved_waiting ? refresh_unserved_select : refresh_any_select;

  always_comb
    for (int c = 0; c < 8; c++)
      refresh_class[c] = |refresh_select[c * WORDS_PER_CLASS +: WORDS_PER_CLASS];

  // rounds compare modulo 64, so a word must stay well within 32 advances of its class. after
  // URGENT_AGE advances with refreshes outstanding, the words of the class still waiting from
  // before the latest advance are late: each gets one urgent refresh ahead of charges, and
  // refresh_late holds the class's round until all are done. the class block then ends two
  // cycles after the last advance, so urgent refreshes keep to it like other refreshes
  localparam logic [4:0] URGENT_AGE = 5'(24 - WORDS_PER_CLASS);

  logic [7:0][4:0]      refresh_age;
  logic [7:0]           class_refresh_waiting;
  logic [7:0]           sweep_start;
  logic [NUM_WORDS-1:0] urgent_pending;
  logic [NUM_WORDS-1:0] urgent_candidates;
  logic                 urgent_waiting;
  logic [NUM_WORDS-1:0] urgent_select;

  always_comb
    for (int c = 0; c < 8; c++) begin
      class_refresh_waiting[c] = |refresh_pending[c * WORDS_PER_CLASS +: WORDS_PER_CLASS];
      sweep_start[c] = round_advance[c] && class_refresh_waiting[c] && (refresh_age[c] == URGENT_AGE - 5'd1);
    end

  always_ff @(posedge clock)
    if (reset)
      refresh_age <= '0;
    else
      for (int c = 0; c < 8; c++)
        if (sweep_start[c])
          refresh_age[c] <= 5'd1;
        else if (round_advance[c])
          refresh_age[c] <= class_refresh_waiting[c] ? refresh_age[c] + 5'd1 : 5'd1;
        else if (!class_refresh_waiting[c])
          refresh_age[c] <= '0;

  assign urgent_candidates = urgent_pending & refresh_open;
  assign urgent_waiting = |urgent_candidates;

  // urgent refreshes take the classes in turns, one word a class in each turn. lowest first
  // alone would let low classes that sweep again soon hold a high class's round for good
  logic [7:0]           urgent_served;
  logic [NUM_WORDS-1:0] urgent_unserved;
  logic                 unserved_waiting;
  logic [NUM_WORDS-1:0] unserved_select;
  logic [NUM_WORDS-1:0] any_select;
  logic [7:0]           urgent_class;

  always_comb
    for (int c = 0; c < 8; c++)
      urgent_unserved[c * WORDS_PER_CLASS +: WORDS_PER_CLASS] = urgent_candidates[c * WORDS_PER_CLASS +: WORDS_PER_CLASS]
                                                                & {WORDS_PER_CLASS{!urgent_served[c]}};

  assign unserved_waiting = |urgent_unserved;

  lowest_select #(.WORD_BITS(WORD_BITS)) u_unserved_select (
    .candidates (urgent_unserved),
    .select     (unserved_select)
  );

  lowest_select #(.WORD_BITS(WORD_BITS)) u_urgent_select (
    .candidates (urgent_candidates),
    .select     (any_select)
  );

  assign urgent_select = unserved_waiting ? unserved_select : any_select;

  always_comb
    for (int c = 0; c < 8; c++)
      urgent_class[c] = |urgent_select[c * WORDS_PER_CLASS +: WORDS_PER_CLASS];

  // slot choice
  logic upper_waiting;
  logic pick_init;
  logic pick_quantum;
  logic pick_walk;
  logic pick_urgent;
  logic pick_aged;
  logic pick_clear;
  logic lower_free;
  logic pick_refresh;
  logic pick_idle;
  logic slot_valid;

  // a late word behind a queued charge waits for it, and urgent refreshes of other words could
  // keep that charge waiting for good, so charges go first while one does. a charge granted while
  // its class is held serves the word's refresh itself
  logic urgent_behind_charge;
  logic urgent_first;

  assign urgent_behind_charge = |(urgent_pending & charge_block);
  assign urgent_first = urgent_waiting && !(urgent_behind_charge && charge_waiting);

  // a charge and a copy that both wait take turns, or a lane kept busy with charges would hold
  // its copies, and through expander_full every multicast queue, for good. a credit whose queue
  // fails its credit test waits below them until it has aged
  logic copy_turn;
  logic charge_free;
  logic merge_free;

  assign upper_waiting = init_running || quantum_pending || walk_running;
  assign pick_init = init_running;
  assign pick_quantum = !init_running && quantum_pending;
  assign pick_walk = !init_running && !quantum_pending && walk_running;
  assign pick_urgent = !upper_waiting && urgent_first;
  assign pick_aged = !upper_waiting && !urgent_first && aged_waiting;
  assign charge_free = !upper_waiting && !urgent_first && !aged_waiting;
  assign pick_charge = charge_free && charge_waiting && !(copy_staged && copy_turn);
  assign pick_copy = charge_free && copy_staged && !(charge_waiting && !copy_turn);
  assign merge_free = charge_free && !charge_waiting && !copy_staged;
  assign pick_clear = merge_free && clear_waiting;
  assign lower_free = merge_free && !clear_waiting;
  assign pick_refresh = lower_free && refresh_waiting;
  assign pick_idle = lower_free && !refresh_waiting && idle_waiting;
  assign slot_valid = upper_waiting || pick_urgent || pick_aged || pick_charge || pick_copy || pick_clear || pick_refresh
                      || pick_idle;

  assign bank_read = slot_valid && !pick_init;

  // the slot's word, binary for the bank and one-hot for the take register and the class round.
  // the one-hot word stays zero in a cycle without a bank read, initialization included, so the
  // take register needs no valid bit
  logic [NUM_WORDS-1:0] searched_select;
  logic [WORD_BITS-1:0] searched_word;
  logic [WORD_BITS-1:0] sequence_pick;
  logic [NUM_WORDS-1:0] select_onehot;
  logic [7:0]           select_class;
  logic [8:0]           select_length;

  assign searched_select = ({NUM_WORDS{pick_urgent}} & urgent_select) | ({NUM_WORDS{pick_aged}} & aged_select)
                           | ({NUM_WORDS{pick_clear}} & clear_select) | ({NUM_WORDS{pick_refresh}} & refresh_select)
                           | ({NUM_WORDS{pick_idle}} & idle_select);

  always_comb
    for (int b = 0; b < WORD_BITS; b++) begin
      searched_word[b] = 1'b0;
      for (int w = 0; w < NUM_WORDS; w++)
        if (((w >> b) & 1) == 1)
          searched_word[b] = searched_word[b] | searched_select[w];
    end

  assign sequence_pick = (pick_init || pick_walk) ? sequence_index : '0;

  assign select_word = sequence_pick | ({WORD_BITS{pick_quantum}} & quantum_word)
                       | ({WORD_BITS{pick_charge}} & charge_word) | ({WORD_BITS{pick_copy}} & copy_word) | searched_word;

  assign select_onehot = searched_select | ({NUM_WORDS{pick_walk}} & (NUM_WORDS'(1) << sequence_index))
                         | ({NUM_WORDS{pick_quantum}} & (NUM_WORDS'(1) << quantum_word))
                         | ({NUM_WORDS{pick_charge}} & (NUM_WORDS'(1) << charge_word))
                         | ({NUM_WORDS{pick_copy}} & (NUM_WORDS'(1) << copy_word));

  always_comb
    for (int c = 0; c < 8; c++)
      select_class[c] = |select_onehot[c * WORDS_PER_CLASS +: WORDS_PER_CLASS];

  always_comb begin
    select_length = 9'd0;
    if (pick_charge)
      select_length = {1'b0, charge_length_m1} + 9'd1;
    else if (pick_copy)
      select_length = {1'b0, copy_length_m1} + 9'd1;
  end

  // bank, written from the result register
  logic [63:0]             bank_read_data;
  logic [CREDIT_BITS-1:0]  new_credit;
  logic [DEFICIT_BITS-1:0] new_deficit;
  logic [QUANTUM_BITS-1:0] compute_quantum;
  logic [63:4]             new_word;
  logic                    result_valid;
  logic [WORD_BITS-1:0]    result_word;
  logic [63:4]             result_data;
  logic [63:4]             previous_data;

  assign new_word = {new_credit, new_deficit, compute_quantum, compute_round};

  sram_64x64 u_bank (
    .clk           (clock),
    .read_enable   (bank_read),
    .read_address  (select_word),
    .read_data     (bank_read_data),
    .write_enable  (result_valid),
    .write_address (result_word),
    .write_data    ({result_data, 4'b0}),
    .write_mask    ({64{1'b1}})
  );

  // read stage, while the bank reads the word
  logic [7:0][5:0] settled_round;

  always_comb
    for (int c = 0; c < 8; c++)
      settled_round[c] = class_round[c] - {5'b0, round_advance[c]};

  logic                    read_valid;
  logic                    read_initialize;
  logic [WORD_BITS-1:0]    read_word;
  logic [ROUND_BITS-1:0]   select_round;
  logic [ROUND_BITS-1:0]   read_round;
  logic                    read_quantum_write;
  logic [QUANTUM_BITS-1:0] read_quantum_value;
  logic [8:0]              read_length;
  logic                    read_charge_done;
  logic [ROUND_BITS-1:0]   read_charge_round;
  logic                    read_last_init;
  logic                    read_last_walk;
  logic                    follows_compute;
  logic                    follows_result;
  logic                    follows_previous;

  always_ff @(posedge clock)
    if (reset) begin
      read_valid <= 1'b0;
      read_last_init <= 1'b0;
      read_last_walk <= 1'b0;
    end else begin
      read_valid <= slot_valid;
      read_last_init <= pick_init && sequence_last;
      read_last_walk <= pick_walk && sequence_last && !walk_restart;
    end

  always_comb begin
    select_round = '0;
    for (int c = 0; c < 8; c++)
      select_round = select_round | ({ROUND_BITS{select_class[c]}} & settled_round[c]);
  end

  always_ff @(posedge clock) begin
    read_word <= select_word;
    read_initialize <= pick_init;
    read_quantum_write <= pick_quantum;
    read_quantum_value <= quantum_value;
    read_length <= select_length;
    read_round <= select_round;
    read_charge_done <= pick_charge;
    read_charge_round <= head_charge_round;
    follows_compute <= read_valid && (read_word == select_word);
    follows_result <= compute_valid && (compute_word == select_word);
    follows_previous <= result_valid && (result_word == select_word);
  end

  // the word after the updates still in flight: the bank misses the three before this one,
  // because each is written an edge after its compute and a read on the edge of a write
  // returns the old word; the newest is forwarded at the compute register
  logic [CREDIT_BITS-1:0]  read_credit;
  logic [DEFICIT_BITS-1:0] read_deficit;
  logic [QUANTUM_BITS-1:0] read_quantum;
  logic [ROUND_BITS-1:0]   read_word_round;
  logic [63:4]             read_data;
  logic                    unused_bank_bits;

  assign unused_bank_bits = ^bank_read_data[3:0];

  always_comb begin
    read_data = bank_read_data[63:4];
    if (follows_previous)
      read_data = previous_data;
    if (follows_result)
      read_data = result_data;
    read_credit = read_data[CREDIT_LSB +: CREDIT_BITS];
    read_deficit = read_data[DEFICIT_LSB +: DEFICIT_BITS];
    read_quantum = read_data[QUANTUM_LSB +: QUANTUM_BITS];
    read_word_round = read_data[ROUND_LSB +: ROUND_BITS];
    if (follows_compute) begin
      read_quantum = compute_quantum;
      read_word_round = compute_round;
    end
    if (read_quantum_write)
      read_quantum = read_quantum_value;
    if (read_initialize) begin
      read_credit = '0;
      read_deficit = '0;
      read_quantum = RESET_QUANTUM;
      read_word_round = '0;
    end
  end

  // head scan, registered at the lane's edge
  logic head_scan_bit;
  logic head_scan_start;

  always_ff @(posedge clock)
    if (reset)
      head_scan_start <= 1'b0;
    else
      head_scan_start <= head_scan_first;

  always_ff @(posedge clock)
    head_scan_bit <= head_scan;

  // every update but initialization takes the pending sum of its word while the bank reads it
  credit_pending #(.WORD_BITS(WORD_BITS)) u_credit_pending (
    .clock         (clock),
    .reset         (reset),
    .test_enable   (test_enable),
    .add_valid     (credit_staged),
    .add_word      (credit_staged_word),
    .add_select    (credit_staged_select),
    .add_repeat    (credit_staged_repeat),
    .add_amount    (credit_staged_amount),
    .slot_select   (select_onehot),
    .take_word     (read_word),
    .take_amount   (take_amount),
    .flag_valid    (flag_valid),
    .flag_word     (flag_word),
    .flag_ok       (flag_credit_ok),
    .head_scan     (head_scan_bit),
    .head_first    (head_scan_start),
    .clear_waiting (clear_waiting),
    .clear_select  (clear_select),
    .aged_waiting  (aged_waiting),
    .aged_select   (aged_select),
    .idle_waiting  (idle_waiting),
    .idle_select   (idle_select)
  );

  logic [11:0] first_quantum;
  logic [12:0] second_quantum;
  logic [12:0] limit_quantum;
  logic        limit_enable;
  logic [25:0] credit_delta;
  logic [5:0]  new_round;

  deficit_operands u_deficit_operands (
    .quantum        (read_quantum),
    .word_round     (read_word_round),
    .round          (read_round),
    .charge         (read_charge_done),
    .charge_round   (read_charge_round),
    .length         (read_length),
    .merged_credit  (take_amount),
    .first_quantum  (first_quantum),
    .second_quantum (second_quantum),
    .limit_quantum  (limit_quantum),
    .limit_enable   (limit_enable),
    .credit_delta   (credit_delta),
    .new_round      (new_round)
  );

  // compute stage: the read-modify-write loop runs from these registers back to them
  logic [CREDIT_BITS-1:0]  compute_credit;
  logic [DEFICIT_BITS-1:0] compute_deficit;
  logic [11:0]             compute_first_quantum;
  logic [12:0]             compute_second_quantum;
  logic [12:0]             compute_limit_quantum;
  logic                    compute_limit_enable;
  logic [25:0]             compute_credit_delta;
  logic [8:0]              compute_length;
  logic                    compute_charge_done;
  logic                    compute_last_init;
  logic                    compute_last_walk;
  logic                    forward_compute;

  assign forward_compute = follows_compute && !read_initialize;

  always_ff @(posedge clock)
    if (reset) begin
      compute_valid <= 1'b0;
      compute_last_init <= 1'b0;
      compute_last_walk <= 1'b0;
    end else begin
      compute_valid <= read_valid;
      compute_last_init <= read_last_init;
      compute_last_walk <= read_last_walk && !walk_restart;
    end

  always_ff @(posedge clock) begin
    compute_word <= read_word;
    compute_credit <= forward_compute ? new_credit : read_credit;
    compute_deficit <= forward_compute ? new_deficit : read_deficit;
    compute_quantum <= read_quantum;
    compute_round <= new_round;
    compute_first_quantum <= first_quantum;
    compute_second_quantum <= second_quantum;
    compute_limit_quantum <= limit_quantum;
    compute_limit_enable <= limit_enable;
    compute_credit_delta <= credit_delta;
    compute_length <= read_length;
    compute_charge_done <= read_charge_done;
  end

  deficit_update u_deficit_update (
    .credit         (compute_credit),
    .deficit        (compute_deficit),
    .quantum        (compute_quantum),
    .first_quantum  (compute_first_quantum),
    .second_quantum (compute_second_quantum),
    .limit_quantum  (compute_limit_quantum),
    .limit_enable   (compute_limit_enable),
    .credit_delta   (compute_credit_delta),
    .length         (compute_length),
    .new_credit     (new_credit),
    .new_deficit    (new_deficit)
  );

  // result stage: the bank write and the flags, then one more cycle as a forwarding source
  logic result_charge_done;
  logic result_last_init;
  logic result_last_walk;

  always_ff @(posedge clock)
    if (reset) begin
      result_valid <= 1'b0;
      result_last_init <= 1'b0;
      result_last_walk <= 1'b0;
    end else begin
      result_valid <= compute_valid;
      result_last_init <= compute_last_init;
      result_last_walk <= compute_last_walk && !walk_restart;
    end

  always_ff @(posedge clock) begin
    result_word <= compute_word;
    result_data <= new_word;
    result_charge_done <= compute_charge_done;
    previous_data <= result_data;
  end

  // flags of the written word
  logic [DEFICIT_BITS-1:0] result_deficit;
  logic [QUANTUM_BITS-1:0] result_quantum;
  logic [DEFICIT_BITS:0]   result_deficit_next;
  logic                    deficit_now;
  logic                    deficit_next;

  assign result_deficit = result_data[DEFICIT_LSB +: DEFICIT_BITS];
  assign result_quantum = result_data[QUANTUM_LSB +: QUANTUM_BITS];
  assign result_deficit_next = {result_deficit[DEFICIT_BITS-1], result_deficit} + {{(DEFICIT_BITS+1-QUANTUM_BITS){1'b0}}, result_quantum};
  assign deficit_now = !result_deficit[DEFICIT_BITS-1] && (result_deficit != '0);
  assign deficit_next = !result_deficit_next[DEFICIT_BITS] && (result_deficit_next != '0);

  credit_test u_credit_test (
    .balance   (result_data[CREDIT_LSB +: CREDIT_BITS]),
    .credit_ok (flag_credit_ok)
  );

  assign flag_valid = result_valid;
  assign flag_word = result_word;

  logic walk_flags_done;

  always_ff @(posedge clock)
    if (reset)
      walk_flags_done <= 1'b0;
    else
      walk_flags_done <= result_last_walk && !walk_restart;

  // only the valid bit of the flag word is reset
  always_ff @(posedge clock) begin
    flag_return.valid <= result_valid;
    flag_return.index <= result_word[INDEX_BITS-1:0];
    flag_return.class_id <= result_word[WORD_BITS-1 -: 3];
    flag_return.credit_ok <= flag_credit_ok;
    flag_return.deficit_now <= deficit_now;
    flag_return.deficit_next <= deficit_next;
    flag_return.round <= result_data[ROUND_LSB +: ROUND_BITS];
    flag_return.charge_done <= result_charge_done;
    if (reset)
      flag_return.valid <= 1'b0;
  end

  // lane state
  logic                 init_running_next;
  logic                 walk_running_next;
  logic                 quantum_pending_next;
  logic [NUM_WORDS-1:0] refresh_next;
  logic [NUM_WORDS-1:0] urgent_next;

  assign init_running_next = init_running && !(pick_init && sequence_last);
  assign walk_running_next = walk_restart || (walk_running && !(pick_walk && sequence_last));
  assign quantum_pending_next = quantum_held || (quantum_pending && !pick_quantum);

  // an update in its class's current round serves the word's refresh from the slot on, so the
  // word is not picked again while in flight; advances and sweeps win
  logic select_current;

  assign select_current = bank_read && (!pick_charge || (head_charge_round == class_round[charge_word[WORD_BITS-1 -: 3]]));

  always_comb begin
    refresh_next = refresh_pending;
    urgent_next = urgent_pending;
    if (select_current) begin
      refresh_next = refresh_next & ~select_onehot;
      urgent_next = urgent_next & ~select_onehot;
    end
    for (int c = 0; c < 8; c++) begin
      if (round_advance[c])
        refresh_next[c * WORDS_PER_CLASS +: WORDS_PER_CLASS] = '1;
      if (sweep_start[c])
        urgent_next[c * WORDS_PER_CLASS +: WORDS_PER_CLASS] = refresh_pending[c * WORDS_PER_CLASS +: WORDS_PER_CLASS];
    end
  end

  always_ff @(posedge clock)
    if (reset) begin
      init_running <= 1'b1;
      walk_running <= 1'b0;
      sequence_index <= '0;
      quantum_held <= 1'b0;
      quantum_pending <= 1'b0;
      refresh_pending <= '0;
      urgent_pending <= '0;
      urgent_served <= '0;
      refresh_served <= '0;
    end else begin
      init_running <= init_running_next;
      walk_running <= walk_running_next;
      if (walk_restart)
        sequence_index <= '0;
      else if (pick_init || pick_walk)
        sequence_index <= sequence_index + 1'b1;
      quantum_held <= quantum_arrives;
      quantum_pending <= quantum_pending_next;
      refresh_pending <= refresh_next;
      urgent_pending <= urgent_next;
      if (pick_urgent)
        urgent_served <= (unserved_waiting ? urgent_served : 8'd0) | urgent_class;
      if (pick_refresh)
        refresh_served <= (refresh_unserved_waiting ? refresh_served : 8'd0) | refresh_class;
    end

  always_ff @(posedge clock)
    if (reset)
      copy_turn <= 1'b0;
    else if (charge_waiting && copy_staged && (pick_charge || pick_copy))
      copy_turn <= pick_charge;

  always_ff @(posedge clock)
    if (quantum_arrives) begin
      quantum_word <= {quantum_write.class_id, quantum_write.index};
      quantum_value <= quantum_write.quantum;
    end

  // charges still on their way: at most one grant for each of the last three cycles with lane_full
  // low, and one more grant made on the value registered now
  logic [1:0] full_history;
  logic [3:0] charge_room;

  always_ff @(posedge clock)
    if (reset)
      full_history <= '1;
    else
      full_history <= {full_history[0], lane_full};

  assign charge_room = CHARGE_DEPTH - 4'd1 - 4'(!lane_full) - 4'(!full_history[0]) - 4'(!full_history[1]);

  // outputs
  // scan_out stays low until the chain is stitched
  assign scan_out = 1'b0;

  always_ff @(posedge clock)
    if (reset) begin
      copy_ready <= 1'b0;
      credit_ready <= 1'b0;
      lane_full <= 1'b1;
      init_done <= 1'b0;
      walk_active <= 1'b0;
      refresh_late <= '0;
    end else begin
      copy_ready <= copy_count_next != 2'd2;
      credit_ready <= !init_running_next;
      lane_full <= charge_count_next > charge_room;
      init_done <= init_done || (result_valid && result_last_init);
      walk_active <= walk_restart || (walk_active && !walk_flags_done);
      for (int c = 0; c < 8; c++)
        refresh_late[c] <= |urgent_next[c * WORDS_PER_CLASS +: WORDS_PER_CLASS];
    end

  // invariants
  assert property (@(posedge clock) disable iff (reset) !(copy_taken && (copy_count == 2'd2)));
  assert property (@(posedge clock) disable iff (reset) !credit.valid || credit_ready);
  assert property (@(posedge clock) disable iff (reset) !(quantum_arrives && (quantum_held || (quantum_pending && !pick_quantum))));
  assert property (@(posedge clock) disable iff (reset) !(init_running && walk_running));
  assert property (@(posedge clock) disable iff (reset) !bank_read || (select_onehot == NUM_WORDS'(1) << select_word));
  assert property (@(posedge clock) disable iff (reset) bank_read || (select_onehot == '0));
  assert property (@(posedge clock) disable iff (reset) !credit_staged || (credit_staged_select == NUM_WORDS'(1) << credit_staged_word));
  assert property (@(posedge clock) disable iff (reset) !(init_running && (idle_waiting || charge_waiting)));
  assert property (@(posedge clock) disable iff (reset) ($past(refresh_late) & round_advance) == '0);

endmodule
