module elig_arb #(
  parameter int NUM_BANKS = 8
) (
  input  logic                                  clock,
  input  logic                                  reset,
  // length and descriptor go to the head-state arrays only
  /* verilator lint_off UNUSEDSIGNAL */
  input  mcs_pkg::head_write_t                  head_write,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                  multicast_hold,
  input  mcs_pkg::flag_return_t [NUM_BANKS-1:0] flag_return,
  input  logic [NUM_BANKS-1:0]                  lane_full,
  input  logic                                  walk_start,
  input  logic                                  walk_active,
  input  logic [7:0]                            refresh_late,
  input  logic [31:0]                           token_ok,
  input  logic                                  expander_full,
  input  logic [7:0][3:0]                       class_weight,
  input  logic [63:0][4:0]                      multicast_fanout_class,
  input  logic                                  grant_enable,
  output mcs_pkg::grant_t                       grant,
  output logic [7:0][5:0]                       class_round,
  output logic [7:0]                            round_advance,
  // head scan: each lane's unicast heads, one word a cycle, word 0 marked
  output logic [NUM_BANKS-1:0]                  head_scan,
  output logic                                  head_scan_first
);

  import mcs_pkg::*;

  localparam int MULTICAST_PER_CLASS = CLASS_CANDIDATES - NUM_DESTINATIONS;

  function automatic int unicast_index(input int class_id, input int destination);
    return class_id * NUM_DESTINATIONS + destination;
  endfunction

  function automatic int multicast_index(input int class_id, input int k);
    return class_id * MULTICAST_PER_CLASS + k;
  endfunction

  // arbitration
  logic [NUM_CLASSES-1:0]                       any_eligible;
  logic [NUM_CLASSES-1:0][CLASS_CANDIDATES-1:0] winner;
  logic [NUM_CLASSES-1:0][QUEUE_BITS-1:0]       last_queue;
  logic [NUM_CLASSES-1:0]                       pick;

  // queue flags
  logic [NUM_QUEUES-1:0]  head_valid;
  logic [NUM_UNICAST-1:0] credit_ok;
  logic [NUM_UNICAST-1:0] deficit_now;
  logic [NUM_UNICAST-1:0] deficit_next;
  logic [NUM_UNICAST-1:0] charge_pending;

  // masks for the next cycle
  logic [1:0]               walk_recent;
  logic                     walk_block;
  logic [NUM_BANKS-1:0]     bank_open;
  logic [NUM_MULTICAST-1:0] multicast_open;

  // walk_start covers the cycles until the lanes report walk_active
  assign walk_block = walk_start | (walk_recent != 2'd0) | walk_active;

  always_ff @(posedge clock)
    if (reset)
      walk_recent <= '0;
    else
      walk_recent <= {walk_recent[0], walk_start};

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++)
      bank_open[b] = grant_enable & !lane_full[b] & !walk_block;
    for (int m = 0; m < NUM_MULTICAST; m++)
      multicast_open[m] = grant_enable & !expander_full & token_ok[multicast_fanout_class[m]] & !multicast_hold;
  end

  // grant bookkeeping one cycle behind the loop: each class returns the one-hot candidate it
  // granted at the last edge, which clears head_valid and sets charge_pending here
  logic [NUM_CLASSES-1:0][CLASS_CANDIDATES-1:0] last_winner;
  logic [NUM_CLASSES-1:0]                       granted_last;
  logic [NUM_CLASSES-1:0][CLASS_CANDIDATES-1:0] last_granted;
  logic [NUM_QUEUES-1:0]                        grant_clear;
  logic [NUM_QUEUES-1:0]                        head_now;
  logic [NUM_UNICAST-1:0]                       pending_now;
  logic                                         head_write_valid;
  logic [QUEUE_BITS-1:0]                        head_write_queue;
  logic [NUM_QUEUES-1:0]                        head_set_last;

  always_comb
    for (int c = 0; c < NUM_CLASSES; c++) begin
      last_granted[c] = last_winner[c] & {CLASS_CANDIDATES{granted_last[c]}};
      for (int d = 0; d < NUM_DESTINATIONS; d++)
        grant_clear[unicast_index(c, d)] = last_granted[c][d];
      for (int k = 0; k < MULTICAST_PER_CLASS; k++)
        grant_clear[NUM_UNICAST + multicast_index(c, k)] = last_granted[c][NUM_DESTINATIONS + k];
    end

  always_ff @(posedge clock)
    if (reset)
      head_write_valid <= 1'b0;
    else
      head_write_valid <= head_write.valid;

  always_ff @(posedge clock)
    head_write_queue <= head_write.queue;

  // a head update registered at the grant's own edge survives the grant; it is decoded per queue
  // instead of compared with the grant word, which would fan one compare out to every queue
  always_comb
    for (int q = 0; q < NUM_QUEUES; q++)
      head_set_last[q] = head_write_valid & head_write_queue == QUEUE_BITS'(q);

  assign head_now = head_valid & ~(grant_clear & ~head_set_last);
  assign pending_now = charge_pending | grant_clear[NUM_UNICAST-1:0];

  // round advance; a queue whose charge is in flight holds it while its credit flag is set, with
  // or without a head, because its deficit may still allow a grant and its next head may be on its
  // way. the last winner of each class is reduced apart from the other queues, so the grant of the
  // last edge gates one term after the OR trees. a lane with late refreshes of the class holds it
  // too, from its own register
  logic [NUM_CLASSES-1:0]                       class_waiting;
  logic [NUM_CLASSES-1:0]                       class_ready;
  logic [NUM_CLASSES-1:0]                       advance;
  logic [NUM_CLASSES-1:0][NUM_DESTINATIONS-1:0] waiting_flags;
  logic [NUM_CLASSES-1:0][NUM_DESTINATIONS-1:0] ready_flags;
  logic [NUM_CLASSES-1:0][NUM_DESTINATIONS-1:0] head_credit;
  logic [NUM_CLASSES-1:0][NUM_DESTINATIONS-1:0] credit_flags;
  logic [NUM_CLASSES-1:0][NUM_DESTINATIONS-1:0] last_unicast;

  always_comb
    for (int c = 0; c < NUM_CLASSES; c++)
      for (int d = 0; d < NUM_DESTINATIONS; d++) begin
        credit_flags[c][d] = credit_ok[unicast_index(c, d)];
        head_credit[c][d] = head_valid[unicast_index(c, d)] & credit_flags[c][d];
        waiting_flags[c][d] = head_credit[c][d] & !charge_pending[unicast_index(c, d)];
        ready_flags[c][d] = credit_flags[c][d] & (head_valid[unicast_index(c, d)] & deficit_now[unicast_index(c, d)]
                                                  | charge_pending[unicast_index(c, d)]);
        last_unicast[c][d] = last_winner[c][d];
      end

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_advance
    assign class_waiting[c] = |(waiting_flags[c] & ~last_unicast[c])
                            | !granted_last[c] & |(waiting_flags[c] & last_unicast[c]);
    assign class_ready[c] = |(ready_flags[c] & ~last_unicast[c])
                          | (granted_last[c] ? |(credit_flags[c] & last_unicast[c])
                                             : |(ready_flags[c] & last_unicast[c]));
    assign advance[c] = class_waiting[c] & !class_ready[c] & !refresh_late[c];
  end

  always_ff @(posedge clock)
    if (reset) begin
      class_round <= '0;
      round_advance <= '0;
    end else begin
      for (int c = 0; c < NUM_CLASSES; c++)
        class_round[c] <= class_round[c] + ROUND_BITS'(advance[c]);
      round_advance <= advance;
    end

  // flag returns; a pair stamped before the round now being left is stored as its second bit.
  // a return hits a queue of its own class, so that class's advance selects late, per queue
  logic [NUM_BANKS-1:0]   return_current;
  logic [NUM_BANKS-1:0]   return_fresh;
  logic [NUM_BANKS-1:0]   return_deficit_hold;
  logic [NUM_UNICAST-1:0] return_hit;
  logic [NUM_UNICAST-1:0] charge_done;

  always_comb
    for (int i = 0; i < NUM_BANKS; i++) begin
      return_current[i] = flag_return[i].round == class_round[flag_return[i].class_id];
      return_fresh[i] = return_current[i] & !advance[flag_return[i].class_id];
      return_deficit_hold[i] = return_current[i] ? flag_return[i].deficit_now : flag_return[i].deficit_next;
    end

  always_comb
    for (int c = 0; c < NUM_CLASSES; c++)
      for (int d = 0; d < NUM_DESTINATIONS; d++) begin
        return_hit[unicast_index(c, d)] = flag_return[d % NUM_BANKS].valid
                                        & flag_return[d % NUM_BANKS].class_id == 3'(c)
                                        & flag_return[d % NUM_BANKS].destination == 6'(d);
        charge_done[unicast_index(c, d)] = return_hit[unicast_index(c, d)] & flag_return[d % NUM_BANKS].charge_done;
      end

  // next flags, before this cycle's grant
  logic [NUM_QUEUES-1:0]  head_set;
  logic [NUM_QUEUES-1:0]  head_kept;
  logic [NUM_UNICAST-1:0] credit_ok_next;
  logic [NUM_UNICAST-1:0] deficit_hold;
  logic [NUM_UNICAST-1:0] deficit_advance;
  logic [NUM_UNICAST-1:0] deficit_now_next;
  logic [NUM_UNICAST-1:0] deficit_next_next;
  logic [NUM_UNICAST-1:0] pending_kept;

  always_comb
    for (int q = 0; q < NUM_QUEUES; q++) begin
      head_set[q] = head_write.valid & !reset & head_write.queue == QUEUE_BITS'(q);
      head_kept[q] = head_set[q] | head_now[q];
    end

  always_comb
    for (int c = 0; c < NUM_CLASSES; c++)
      for (int d = 0; d < NUM_DESTINATIONS; d++) begin
        if (return_hit[unicast_index(c, d)]) begin
          credit_ok_next[unicast_index(c, d)] = flag_return[d % NUM_BANKS].credit_ok;
          deficit_hold[unicast_index(c, d)] = return_deficit_hold[d % NUM_BANKS];
          deficit_advance[unicast_index(c, d)] = flag_return[d % NUM_BANKS].deficit_next;
          deficit_next_next[unicast_index(c, d)] = flag_return[d % NUM_BANKS].deficit_next;
        end else begin
          credit_ok_next[unicast_index(c, d)] = credit_ok[unicast_index(c, d)];
          deficit_hold[unicast_index(c, d)] = deficit_now[unicast_index(c, d)];
          deficit_advance[unicast_index(c, d)] = deficit_next[unicast_index(c, d)];
          deficit_next_next[unicast_index(c, d)] = deficit_next[unicast_index(c, d)];
        end
        deficit_now_next[unicast_index(c, d)] = advance[c] ? deficit_advance[unicast_index(c, d)]
                                                           : deficit_hold[unicast_index(c, d)];
        pending_kept[unicast_index(c, d)] = pending_now[unicast_index(c, d)] & !charge_done[unicast_index(c, d)];
      end

  // eligibility of the next cycle apart from this cycle's grant, registered so the loop starts at
  // local flops; each class keeps the grant just registered out of its own search
  logic [NUM_CLASSES-1:0][CLASS_CANDIDATES-1:0] eligible_base;
  logic [NUM_CLASSES-1:0][CLASS_CANDIDATES-1:0] eligible;
  logic [NUM_CLASSES-1:0][CLASS_CANDIDATES-1:0] eligible_now;
  logic [NUM_UNICAST-1:0]                       unicast_open;

  always_comb
    for (int c = 0; c < NUM_CLASSES; c++) begin
      for (int d = 0; d < NUM_DESTINATIONS; d++) begin
        unicast_open[unicast_index(c, d)] = head_kept[unicast_index(c, d)]
                                          & credit_ok_next[unicast_index(c, d)]
                                          & !pending_kept[unicast_index(c, d)]
                                          & bank_open[d % NUM_BANKS];
        eligible_base[c][d] = advance[c] ? unicast_open[unicast_index(c, d)] & deficit_advance[unicast_index(c, d)]
                                         : unicast_open[unicast_index(c, d)] & deficit_hold[unicast_index(c, d)];
      end
      for (int k = 0; k < MULTICAST_PER_CLASS; k++)
        eligible_base[c][NUM_DESTINATIONS + k] = head_kept[NUM_UNICAST + multicast_index(c, k)]
                                               & multicast_open[multicast_index(c, k)];
    end

  assign eligible_now = eligible & ~last_granted;

  // round robin within each class

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
    class_round_robin #(
      .CLASS_ID (c)
    ) u_round_robin (
      .clock        (clock),
      .reset        (reset),
      .eligible     (eligible[c]),
      .granted      (pick[c]),
      .any_eligible (any_eligible[c]),
      .winner       (winner[c]),
      .last_queue   (last_queue[c]),
      .last_winner  (last_winner[c]),
      .granted_last (granted_last[c])
    );
  end

  // weighted class pick
  class_pick u_class_pick (
    .clock        (clock),
    .reset        (reset),
    .class_weight (class_weight),
    .any_eligible (any_eligible),
    .pick         (pick)
  );

  // one-hot grant from the class winners, so no decoder sits in the loop
  logic [NUM_CLASSES-1:0][CLASS_CANDIDATES-1:0] granted_by_class;
  logic [NUM_QUEUES-1:0]                        granted;

  always_comb
    for (int c = 0; c < NUM_CLASSES; c++) begin
      granted_by_class[c] = winner[c] & {CLASS_CANDIDATES{pick[c]}};
      for (int d = 0; d < NUM_DESTINATIONS; d++)
        granted[unicast_index(c, d)] = granted_by_class[c][d];
      for (int k = 0; k < MULTICAST_PER_CLASS; k++)
        granted[NUM_UNICAST + multicast_index(c, k)] = granted_by_class[c][NUM_DESTINATIONS + k];
    end

  // the grant word is held as the registered class pick and each class's registered winner, and
  // is read out through one AND-OR level. the loop then ends at the pick, not at a select after it
  logic [QUEUE_BITS-1:0][NUM_CLASSES-1:0] queue_bit_by_class;

  always_comb
    for (int b = 0; b < QUEUE_BITS; b++)
      for (int c = 0; c < NUM_CLASSES; c++)
        queue_bit_by_class[b][c] = last_queue[c][b] & granted_last[c];

  assign grant.valid = granted_last != '0;

  for (genvar b = 0; b < QUEUE_BITS; b++) begin : g_grant_queue
    assign grant.queue[b] = |queue_bit_by_class[b];
  end

  // flag registers
  always_ff @(posedge clock)
    if (reset) begin
      head_valid <= '0;
      charge_pending <= '0;
    end else begin
      head_valid <= head_kept;
      charge_pending <= pending_kept;
    end

  // eligible needs no reset of its own. the unit reset lasts at least two edges, and after the
  // first one head_valid is clear and head_set is held off, so eligible_base is zero at the second
  always_ff @(posedge clock)
    eligible <= eligible_base;

  always_ff @(posedge clock) begin
    credit_ok <= credit_ok_next;
    deficit_now <= deficit_now_next;
    deficit_next <= deficit_next_next;
  end

  // head scan. a free-running count visits the 64 words of every lane in turn and sends each lane
  // the head bit of its queue of that word, so that a lane knows which of its failed-test credits
  // can free a grant. the count is registered and does not depend on the data, and the bit is
  // registered at the output
  localparam int LANE_WORDS = NUM_UNICAST / NUM_BANKS;
  localparam int LANE_WORD_BITS = $clog2(LANE_WORDS);

  logic [LANE_WORD_BITS-1:0]                   scan_count;
  logic [NUM_BANKS-1:0][LANE_WORDS-1:0]        lane_heads;

  always_comb
    for (int c = 0; c < NUM_CLASSES; c++)
      for (int d = 0; d < NUM_DESTINATIONS; d++)
        lane_heads[d % NUM_BANKS][c * (NUM_DESTINATIONS / NUM_BANKS) + d / NUM_BANKS] = head_valid[unicast_index(c, d)];

  always_ff @(posedge clock)
    if (reset) begin
      scan_count <= '0;
      head_scan <= '0;
      head_scan_first <= 1'b0;
    end else begin
      scan_count <= scan_count + LANE_WORD_BITS'(1);
      for (int b = 0; b < NUM_BANKS; b++)
        head_scan[b] <= lane_heads[b][scan_count];
      head_scan_first <= scan_count == '0;
    end

  // internal checks
  logic [NUM_QUEUES-1:0] eligible_flat;
  logic [NUM_QUEUES-1:0] flags_allow;

  always_comb
    for (int c = 0; c < NUM_CLASSES; c++) begin
      for (int d = 0; d < NUM_DESTINATIONS; d++) begin
        eligible_flat[unicast_index(c, d)] = eligible_now[c][d];
        flags_allow[unicast_index(c, d)] = head_now[unicast_index(c, d)] & credit_ok[unicast_index(c, d)]
                                         & deficit_now[unicast_index(c, d)] & !pending_now[unicast_index(c, d)];
      end
      for (int k = 0; k < MULTICAST_PER_CLASS; k++) begin
        eligible_flat[NUM_UNICAST + multicast_index(c, k)] = eligible_now[c][NUM_DESTINATIONS + k];
        flags_allow[NUM_UNICAST + multicast_index(c, k)] = head_now[NUM_UNICAST + multicast_index(c, k)];
      end
    end

  a_reset_eligible: assert property (@(posedge clock) $fell(reset) |-> eligible == '0);
  a_grant_onehot: assert property (@(posedge clock) disable iff (reset) $onehot0(granted));
  a_grant_eligible: assert property (@(posedge clock) disable iff (reset) (granted & ~eligible_flat) == '0);
  a_eligible_flags: assert property (@(posedge clock) disable iff (reset) (eligible_flat & ~flags_allow) == '0);
  a_last_grant: assert property (@(posedge clock) disable iff (reset) grant.valid == (last_granted != '0));
  a_last_grant_queue: assert property (@(posedge clock) disable iff (reset) grant.valid |-> grant_clear[grant.queue]);
  a_grant_word: assert property (@(posedge clock) disable iff (reset) !$past(reset) |-> grant_clear == $past(granted));

  for (genvar i = 0; i < NUM_BANKS; i++) begin : g_return_check
    a_charge_done_pending: assert property (@(posedge clock) disable iff (reset)
      flag_return[i].valid & flag_return[i].charge_done |-> pending_now[{flag_return[i].class_id, flag_return[i].destination}]);
    a_stale_return: assert property (@(posedge clock) disable iff (reset)
      flag_return[i].valid & !return_fresh[i]
      |=> deficit_now[$past({flag_return[i].class_id, flag_return[i].destination})] == $past(flag_return[i].deficit_next));
  end

endmodule
