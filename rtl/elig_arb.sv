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
  input  logic [31:0]                           token_ok,
  input  logic                                  expander_full,
  input  logic [7:0][3:0]                       class_weight,
  input  logic [63:0][4:0]                      multicast_fanout_class,
  input  logic                                  grant_enable,
  output mcs_pkg::grant_t                       grant,
  output logic [7:0][5:0]                       class_round,
  output logic [7:0]                            round_advance
);

  import mcs_pkg::*;

  localparam int MULTICAST_PER_CLASS = CLASS_CANDIDATES - NUM_DESTINATIONS;

  function automatic int unicast_index(input int class_id, input int destination);
    return class_id * NUM_DESTINATIONS + destination;
  endfunction

  function automatic int multicast_index(input int class_id, input int k);
    return class_id * MULTICAST_PER_CLASS + k;
  endfunction

  // queue flags
  logic [NUM_QUEUES-1:0]  head_valid;
  logic [NUM_UNICAST-1:0] credit_ok;
  logic [NUM_UNICAST-1:0] deficit_now;
  logic [NUM_UNICAST-1:0] deficit_next;
  logic [NUM_UNICAST-1:0] charge_pending;

  // masks registered ahead of the loop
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

  always_ff @(posedge clock)
    if (reset) begin
      bank_open <= '0;
      multicast_open <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++)
        bank_open[b] <= grant_enable & !lane_full[b] & !walk_block;
      for (int m = 0; m < NUM_MULTICAST; m++)
        multicast_open[m] <= grant_enable & !expander_full & token_ok[multicast_fanout_class[m]];
    end

  // eligibility
  logic [NUM_CLASSES-1:0][CLASS_CANDIDATES-1:0] eligible;

  always_comb
    for (int c = 0; c < NUM_CLASSES; c++) begin
      for (int d = 0; d < NUM_DESTINATIONS; d++) begin
        eligible[c][d] = head_valid[unicast_index(c, d)]
                       & credit_ok[unicast_index(c, d)]
                       & deficit_now[unicast_index(c, d)]
                       & !charge_pending[unicast_index(c, d)]
                       & bank_open[d % NUM_BANKS];
      end
      for (int k = 0; k < MULTICAST_PER_CLASS; k++) begin
        eligible[c][NUM_DESTINATIONS + k] = head_valid[NUM_UNICAST + multicast_index(c, k)]
                                          & multicast_open[multicast_index(c, k)]
                                          & !multicast_hold;
      end
    end

  // round robin within each class
  logic [NUM_CLASSES-1:0]                       any_eligible;
  logic [NUM_CLASSES-1:0][CLASS_CANDIDATES-1:0] winner;
  logic [NUM_CLASSES-1:0][QUEUE_BITS-1:0]       winner_queue;
  logic [NUM_CLASSES-1:0]                       pick;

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
      .winner_queue (winner_queue[c])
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
  logic [NUM_QUEUES-1:0] granted;
  logic [QUEUE_BITS-1:0] granted_queue;

  always_comb
    for (int c = 0; c < NUM_CLASSES; c++) begin
      for (int d = 0; d < NUM_DESTINATIONS; d++)
        granted[unicast_index(c, d)] = pick[c] & winner[c][d];
      for (int k = 0; k < MULTICAST_PER_CLASS; k++)
        granted[NUM_UNICAST + multicast_index(c, k)] = pick[c] & winner[c][NUM_DESTINATIONS + k];
    end

  always_comb begin
    granted_queue = '0;
    for (int c = 0; c < NUM_CLASSES; c++)
      granted_queue = granted_queue | (winner_queue[c] & {QUEUE_BITS{pick[c]}});
  end

  always_ff @(posedge clock)
    if (reset)
      grant.valid <= 1'b0;
    else
      grant.valid <= pick != '0;

  always_ff @(posedge clock)
    grant.queue <= granted_queue;

  // round advance
  logic [NUM_CLASSES-1:0] class_waiting;
  logic [NUM_CLASSES-1:0] class_ready;
  logic [NUM_CLASSES-1:0] advance;

  always_comb
    for (int c = 0; c < NUM_CLASSES; c++) begin
      class_waiting[c] = 1'b0;
      class_ready[c] = 1'b0;
      for (int d = 0; d < NUM_DESTINATIONS; d++) begin
        class_waiting[c] = class_waiting[c]
                         | (head_valid[unicast_index(c, d)] & credit_ok[unicast_index(c, d)] & !charge_pending[unicast_index(c, d)]);
        class_ready[c] = class_ready[c]
                       | (head_valid[unicast_index(c, d)] & credit_ok[unicast_index(c, d)] & !charge_pending[unicast_index(c, d)]
                          & deficit_now[unicast_index(c, d)]);
      end
      advance[c] = class_waiting[c] & !class_ready[c];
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

  // flag returns; a pair stamped before the round now being left is stored as its second bit
  logic [NUM_BANKS-1:0]   return_fresh;
  logic [NUM_UNICAST-1:0] return_hit;

  always_comb
    for (int i = 0; i < NUM_BANKS; i++)
      return_fresh[i] = flag_return[i].round == class_round[flag_return[i].class_id]
                      & !advance[flag_return[i].class_id];

  always_comb
    for (int c = 0; c < NUM_CLASSES; c++)
      for (int d = 0; d < NUM_DESTINATIONS; d++)
        return_hit[unicast_index(c, d)] = flag_return[d % NUM_BANKS].valid
                                        & flag_return[d % NUM_BANKS].class_id == 3'(c)
                                        & flag_return[d % NUM_BANKS].destination == 6'(d);

  always_ff @(posedge clock)
    for (int c = 0; c < NUM_CLASSES; c++)
      for (int d = 0; d < NUM_DESTINATIONS; d++) begin
        if (return_hit[unicast_index(c, d)]) begin
          credit_ok[unicast_index(c, d)] <= flag_return[d % NUM_BANKS].credit_ok;
          deficit_next[unicast_index(c, d)] <= flag_return[d % NUM_BANKS].deficit_next;
          if (return_fresh[d % NUM_BANKS])
            deficit_now[unicast_index(c, d)] <= flag_return[d % NUM_BANKS].deficit_now;
          else
            deficit_now[unicast_index(c, d)] <= flag_return[d % NUM_BANKS].deficit_next;
        end else if (advance[c]) begin
          deficit_now[unicast_index(c, d)] <= deficit_next[unicast_index(c, d)];
        end
      end

  // charge in flight from a unicast grant until its lane returns charge_done
  always_ff @(posedge clock)
    if (reset)
      charge_pending <= '0;
    else
      for (int q = 0; q < NUM_UNICAST; q++)
        if (granted[q])
          charge_pending[q] <= 1'b1;
        else if (return_hit[q] & flag_return[(q % NUM_DESTINATIONS) % NUM_BANKS].charge_done)
          charge_pending[q] <= 1'b0;

  // head valid; a head update wins over a grant in the same cycle
  always_ff @(posedge clock)
    if (reset)
      head_valid <= '0;
    else
      for (int q = 0; q < NUM_QUEUES; q++)
        if (head_write.valid & head_write.queue == QUEUE_BITS'(q))
          head_valid[q] <= 1'b1;
        else if (granted[q])
          head_valid[q] <= 1'b0;

  // internal checks
  logic [NUM_QUEUES-1:0] eligible_flat;

  always_comb
    for (int c = 0; c < NUM_CLASSES; c++) begin
      for (int d = 0; d < NUM_DESTINATIONS; d++)
        eligible_flat[unicast_index(c, d)] = eligible[c][d];
      for (int k = 0; k < MULTICAST_PER_CLASS; k++)
        eligible_flat[NUM_UNICAST + multicast_index(c, k)] = eligible[c][NUM_DESTINATIONS + k];
    end

  a_grant_onehot: assert property (@(posedge clock) disable iff (reset) $onehot0(granted));
  a_grant_eligible: assert property (@(posedge clock) disable iff (reset) (granted & ~eligible_flat) == '0);
  a_grant_queue: assert property (@(posedge clock) disable iff (reset) granted != '0 |-> granted[granted_queue]);

  for (genvar i = 0; i < NUM_BANKS; i++) begin : g_return_check
    a_charge_done_pending: assert property (@(posedge clock) disable iff (reset)
      flag_return[i].valid & flag_return[i].charge_done |-> charge_pending[{flag_return[i].class_id, flag_return[i].destination}]);
    a_stale_return: assert property (@(posedge clock) disable iff (reset)
      flag_return[i].valid & !return_fresh[i]
      |=> deficit_now[$past({flag_return[i].class_id, flag_return[i].destination})] == $past(flag_return[i].deficit_next));
  end

endmodule
