module update_lane #(
  parameter int LANE = 0,
  parameter int NUM_BANKS = 8
) (
  input  logic                   clock,
  input  logic                   reset,
  input  mcs_pkg::charge_t       charge,
  input  mcs_pkg::charge_t       copy,
  output logic                   copy_ready,
  input  mcs_pkg::credit_t       credit,
  output logic                   credit_ready,
  input  mcs_pkg::quantum_write_t quantum_write,
  input  logic [7:0][5:0]        class_round,
  input  logic [7:0]             round_advance,
  input  logic                   walk_start,
  output mcs_pkg::flag_return_t  flag_return,
  output logic                   lane_full,
  output logic                   init_done,
  output logic                   walk_active
);

  import mcs_pkg::*;

  localparam int BANK_BITS = (NUM_BANKS == 8) ? 3 : 2;
  localparam int INDEX_BITS = 6 - BANK_BITS;
  localparam int WORD_BITS = 3 + INDEX_BITS;
  localparam int NUM_WORDS = 1 << WORD_BITS;
  localparam int WORDS_PER_CLASS = 1 << INDEX_BITS;
  localparam logic [BANK_BITS-1:0] LANE_ID = BANK_BITS'(LANE);

  // grants still in flight when lane_full is first seen by the arbiter, one spare
  localparam logic [3:0] CHARGE_DEPTH = 4'd8;
  localparam logic [3:0] CHARGE_IN_FLIGHT = 4'd6;

  // input registers: a credit and a quantum write wait one cycle here, so that the registered
  // credit_ready can be decided two cycles ahead of the credit's placement; a copy waits here
  // for its slot, so that the slot choice runs from registers alone
  logic                    credit_staged;
  logic [WORD_BITS-1:0]    credit_staged_word;
  logic [22:0]             credit_staged_amount;
  logic                    credit_taken;
  logic                    quantum_arrives;
  logic                    copy_staged;
  logic [WORD_BITS-1:0]    copy_word;
  logic [7:0]              copy_length_m1;
  logic                    copy_taken;

  assign credit_taken = credit.valid && credit_ready;
  assign copy_taken = copy.valid && copy_ready;
  assign quantum_arrives = quantum_write.valid && (quantum_write.destination[BANK_BITS-1:0] == LANE_ID);

  always_ff @(posedge clock)
    if (reset)
      credit_staged <= 1'b0;
    else
      credit_staged <= credit_taken;

  always_ff @(posedge clock) begin
    credit_staged_word <= {credit.class_id, credit.destination[5:BANK_BITS]};
    credit_staged_amount <= credit.amount;
    if (copy_taken) begin
      copy_word <= {copy.class_id, copy.destination[5:BANK_BITS]};
      copy_length_m1 <= copy.length_m1;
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

  // unicast charges
  logic                 charge_in;
  logic                 charge_waiting;
  logic [WORD_BITS-1:0] charge_word;
  logic [7:0]           charge_length_m1;
  logic [3:0]           charge_count_next;
  logic                 pick_charge;

  assign charge_in = charge.valid && (charge.destination[BANK_BITS-1:0] == LANE_ID);

  // round of the charge's grant: the class round less the advances since the grant, which
  // are those of this cycle and the one before
  logic [7:0] round_advance_previous;
  logic [5:0] charge_round;
  logic [5:0] head_charge_round;

  always_ff @(posedge clock)
    if (reset)
      round_advance_previous <= '0;
    else
      round_advance_previous <= round_advance;

  assign charge_round = class_round[charge.class_id] - {5'b0, round_advance[charge.class_id]}
                        - {5'b0, round_advance_previous[charge.class_id]};

  charge_queue #(.WORD_BITS(WORD_BITS)) u_charge_queue (
    .clock          (clock),
    .reset          (reset),
    .push           (charge_in),
    .push_word      ({charge.class_id, charge.destination[5:BANK_BITS]}),
    .push_length_m1 (charge.length_m1),
    .push_round     (charge_round),
    .pop            (pick_charge),
    .waiting        (charge_waiting),
    .head_word      (charge_word),
    .head_length_m1 (charge_length_m1),
    .head_round     (head_charge_round),
    .count_next     (charge_count_next)
  );

  // credit merge buffer
  logic                 take_valid;
  logic                 take_by_word;
  logic [WORD_BITS-1:0] select_word;
  logic [23:0]          take_amount;
  logic                 flag_valid;
  logic [WORD_BITS-1:0] flag_word;
  logic                 flag_credit_ok;
  logic                 buffer_full;
  logic                 buffer_full_next;
  logic [7:0]           buffer_open_next;
  logic                 credit_waiting;
  logic [WORD_BITS-1:0] credit_word;
  logic                 clear_waiting;
  logic [WORD_BITS-1:0] clear_word;
  logic [7:0]           credit_entry;
  logic [7:0]           clear_entry;
  logic [7:0]           take_entry;

  // refresh pending after a round advance
  logic [NUM_WORDS-1:0]  refresh_pending;
  logic                  refresh_waiting;
  logic [WORD_BITS-1:0]  refresh_word;
  logic                  refresh_clear;

  logic                  compute_valid;
  logic [WORD_BITS-1:0]  compute_word;
  logic [ROUND_BITS-1:0] compute_round;
  logic [ROUND_BITS-1:0] compute_used_round;

  // an update clears the bit of its word from the compute stage, unless it used an older
  // round than its class's current one; a refresh chosen meanwhile may repeat, in a slot that
  // nothing else wanted
  assign refresh_clear = compute_valid && (compute_used_round == class_round[compute_word[WORD_BITS-1 -: 3]]);
  assign refresh_waiting = |refresh_pending;

  always_comb begin
    refresh_word = '0;
    for (int w = NUM_WORDS - 1; w >= 0; w--)
      if (refresh_pending[w])
        refresh_word = WORD_BITS'(w);
  end

  // slot choice
  logic higher_waiting;
  logic pick_init;
  logic pick_quantum;
  logic pick_walk;
  logic pick_full;
  logic pick_copy;
  logic lower_free;
  logic pick_clear;
  logic pick_refresh;
  logic pick_idle;
  logic slot_valid;

  // a full merge buffer goes ahead of the recompute walk, so that credits keep flowing while
  // a walk holds the lane for 64 or 128 cycles
  assign higher_waiting = init_running || quantum_pending || walk_running || buffer_full || charge_waiting;
  assign pick_init = init_running;
  assign pick_quantum = !init_running && quantum_pending;
  assign pick_full = !init_running && !quantum_pending && buffer_full;
  assign pick_walk = !init_running && !quantum_pending && !buffer_full && walk_running;
  assign pick_charge = !init_running && !quantum_pending && !buffer_full && !walk_running && charge_waiting;
  assign pick_copy = copy_staged && !higher_waiting;
  assign lower_free = !higher_waiting && !pick_copy;
  assign pick_clear = lower_free && clear_waiting;
  assign pick_refresh = lower_free && !clear_waiting && refresh_waiting;
  assign pick_idle = lower_free && !clear_waiting && !refresh_waiting && credit_waiting;
  assign slot_valid = higher_waiting || pick_copy || pick_clear || pick_refresh || pick_idle;
  assign take_valid = slot_valid && !pick_init;
  assign take_by_word = pick_quantum || pick_walk || pick_charge || pick_copy || pick_refresh;
  assign take_entry = ({8{pick_full || pick_idle}} & credit_entry) | ({8{pick_clear}} & clear_entry);

  // word of the slot, unless a buffered credit takes it
  logic [WORD_BITS-1:0] state_word;
  logic [8:0]           select_length;

  always_comb
    if (init_running || (!quantum_pending && walk_running))
      state_word = sequence_index;
    else if (quantum_pending)
      state_word = quantum_word;
    else if (charge_waiting)
      state_word = charge_word;
    else if (copy_staged)
      state_word = copy_word;
    else
      state_word = refresh_word;

  always_comb begin
    select_word = state_word;
    select_length = 9'd0;
    if (pick_full || pick_idle)
      select_word = credit_word;
    else if (pick_clear)
      select_word = clear_word;
    if (pick_charge)
      select_length = {1'b0, charge_length_m1} + 9'd1;
    else if (pick_copy)
      select_length = {1'b0, copy_length_m1} + 9'd1;
  end

  credit_merge_buffer #(.WORD_BITS(WORD_BITS)) u_merge_buffer (
    .clock         (clock),
    .reset         (reset),
    .arrive_valid  (credit_taken),
    .arrive_word   ({credit.class_id, credit.destination[5:BANK_BITS]}),
    .in_valid      (credit_staged),
    .in_word       (credit_staged_word),
    .in_amount     (credit_staged_amount),
    .take_valid    (take_by_word),
    .take_word     (state_word),
    .take_entry    (take_entry),
    .take_amount   (take_amount),
    .flag_valid    (flag_valid),
    .flag_word     (flag_word),
    .flag_ok       (flag_credit_ok),
    .full          (buffer_full),
    .full_next     (buffer_full_next),
    .open_next     (buffer_open_next),
    .waiting       (credit_waiting),
    .waiting_entry (credit_entry),
    .waiting_word  (credit_word),
    .clear_waiting (clear_waiting),
    .clear_entry   (clear_entry),
    .clear_word    (clear_word)
  );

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

  if (NUM_BANKS == 8) begin : g_bank
    sram_64x64 u_bank (
      .clk           (clock),
      .read_enable   (take_valid),
      .read_address  (select_word),
      .read_data     (bank_read_data),
      .write_enable  (result_valid),
      .write_address (result_word),
      .write_data    ({result_data, 4'b0}),
      .write_mask    ({64{1'b1}})
    );
  end else begin : g_bank
    sram_128x64 u_bank (
      .clk           (clock),
      .read_enable   (take_valid),
      .read_address  (select_word),
      .read_data     (bank_read_data),
      .write_enable  (result_valid),
      .write_address (result_word),
      .write_data    ({result_data, 4'b0}),
      .write_mask    ({64{1'b1}})
    );
  end

  // read stage, while the bank reads the word
  logic                    read_valid;
  logic                    read_initialize;
  logic [WORD_BITS-1:0]    read_word;
  logic [ROUND_BITS-1:0]   read_round;
  logic                    read_quantum_write;
  logic [QUANTUM_BITS-1:0] read_quantum_value;
  logic [8:0]              read_length;
  logic [23:0]             read_merged;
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

  always_ff @(posedge clock) begin
    read_word <= select_word;
    read_initialize <= pick_init;
    read_quantum_write <= pick_quantum;
    read_quantum_value <= quantum_value;
    read_length <= select_length;
    read_merged <= take_amount;
    read_round <= pick_init ? '0 : class_round[select_word[WORD_BITS-1 -: 3]];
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

  logic [11:0] first_quantum;
  logic [12:0] second_quantum;
  logic [12:0] limit_quantum;
  logic        limit_enable;
  logic [25:0] credit_delta;
  logic [5:0]  used_round;
  logic [5:0]  new_round;

  deficit_operands u_deficit_operands (
    .quantum        (read_quantum),
    .word_round     (read_word_round),
    .round          (read_round),
    .charge         (read_charge_done),
    .charge_round   (read_charge_round),
    .length         (read_length),
    .merged_credit  (read_merged),
    .first_quantum  (first_quantum),
    .second_quantum (second_quantum),
    .limit_quantum  (limit_quantum),
    .limit_enable   (limit_enable),
    .credit_delta   (credit_delta),
    .used_round     (used_round),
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
    compute_used_round <= used_round;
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
    flag_return.destination <= {result_word[INDEX_BITS-1:0], LANE_ID};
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

  assign init_running_next = init_running && !(pick_init && sequence_last);
  assign walk_running_next = walk_restart || (walk_running && !(pick_walk && sequence_last));
  assign quantum_pending_next = quantum_held || (quantum_pending && !pick_quantum);

  // a round advance wins over the update that clears the same bit
  always_comb begin
    refresh_next = refresh_pending;
    if (refresh_clear)
      refresh_next[compute_word] = 1'b0;
    for (int c = 0; c < 8; c++)
      if (round_advance[c])
        refresh_next[c * WORDS_PER_CLASS +: WORDS_PER_CLASS] = '1;
  end

  always_ff @(posedge clock)
    if (reset) begin
      init_running <= 1'b1;
      walk_running <= 1'b0;
      sequence_index <= '0;
      quantum_held <= 1'b0;
      quantum_pending <= 1'b0;
      refresh_pending <= '0;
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
    end

  always_ff @(posedge clock)
    if (quantum_arrives) begin
      quantum_word <= {quantum_write.class_id, quantum_write.destination[5:BANK_BITS]};
      quantum_value <= quantum_write.quantum;
    end

  // outputs, registered from the state of the next cycle; a credit taken at the next edge
  // is placed one cycle later, so credit_ready needs an entry beyond the staged credit's, or
  // a full buffer that is sure to give up an entry in that cycle (nothing but initialization
  // or a quantum write can be ahead of it)
  logic higher_waiting_next;
  logic open_one;
  logic open_two;
  logic quiet_next;

  assign open_one = buffer_open_next != 8'd0;
  assign open_two = (buffer_open_next & (buffer_open_next - 8'd1)) != 8'd0;
  assign quiet_next = !init_running_next && !quantum_pending_next && !quantum_arrives;

  assign higher_waiting_next = init_running_next || quantum_pending_next || walk_running_next
                               || buffer_full_next || (charge_count_next != 4'd0);

  always_ff @(posedge clock)
    if (reset) begin
      copy_staged <= 1'b0;
      copy_ready <= 1'b0;
      credit_ready <= 1'b0;
      lane_full <= 1'b1;
      init_done <= 1'b0;
      walk_active <= 1'b0;
    end else begin
      copy_staged <= copy_taken || (copy_staged && !pick_copy);
      copy_ready <= !(copy_taken || (copy_staged && !pick_copy)) || !higher_waiting_next;
      credit_ready <= open_two || (open_one && !credit_taken) || quiet_next;
      lane_full <= charge_count_next > (CHARGE_DEPTH - CHARGE_IN_FLIGHT);
      init_done <= init_done || (result_valid && result_last_init);
      walk_active <= walk_restart || (walk_active && !walk_flags_done);
    end

  // invariants
  assert property (@(posedge clock) disable iff (reset) !(copy_taken && copy_staged && !pick_copy));
  assert property (@(posedge clock) disable iff (reset) !(quantum_arrives && (quantum_held || (quantum_pending && !pick_quantum))));
  assert property (@(posedge clock) disable iff (reset) !copy.valid || (copy.destination[BANK_BITS-1:0] == LANE_ID));
  assert property (@(posedge clock) disable iff (reset) !(init_running && walk_running));
  assert property (@(posedge clock) disable iff (reset) !(init_running && (credit_waiting || charge_waiting)));

endmodule
