module class_round_robin #(
  parameter int CLASS_ID = 0
) (
  input  logic                                         clock,
  input  logic                                         reset,
  input  logic                                         scan_en,
  input  logic [mcs_pkg::CLASS_CANDIDATES-1:0]         eligible,
  input  logic                                         granted,
  output logic                                         any_eligible,
  output logic [mcs_pkg::CLASS_CANDIDATES-1:0]         winner,
  output logic [mcs_pkg::QUEUE_BITS-1:0]               winner_queue
);

  import mcs_pkg::*;

  localparam int WIDTH = CLASS_CANDIDATES;

  // bit j is set when any bit below j is set (log-depth prefix)
  function automatic logic [WIDTH-1:0] any_below(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] span;
    span = value << 1;
    for (int step = 1; step < WIDTH; step = step * 2)
      span = span | (span << step);
    return span;
  endfunction

  // queue number of candidate j of this class
  function automatic logic [QUEUE_BITS-1:0] candidate_queue(input int j);
    if (j < NUM_DESTINATIONS)
      return QUEUE_BITS'(CLASS_ID * NUM_DESTINATIONS + j);
    else
      return QUEUE_BITS'(NUM_UNICAST + CLASS_ID * (CLASS_CANDIDATES - NUM_DESTINATIONS) + j - NUM_DESTINATIONS);
  endfunction

  logic [WIDTH-1:0] from_pointer;
  logic [WIDTH-1:0] eligible_from_pointer;
  logic [WIDTH-1:0] before_from_pointer;
  logic [WIDTH-1:0] before_all;
  logic [WIDTH-1:0] winner_from_pointer;
  logic [WIDTH-1:0] winner_all;
  logic             wrap;
  logic [WIDTH-1:0] after_winner;

  // two searches, from the pointer and from candidate 0
  assign eligible_from_pointer = eligible & from_pointer;
  assign before_from_pointer = any_below(eligible_from_pointer);
  assign before_all = any_below(eligible);
  assign winner_from_pointer = eligible_from_pointer & ~before_from_pointer;
  assign winner_all = eligible & ~before_all;
  assign wrap = !(before_from_pointer[WIDTH-1] | eligible_from_pointer[WIDTH-1]);
  assign any_eligible = before_all[WIDTH-1] | eligible[WIDTH-1];
  assign winner = winner_from_pointer | (winner_all & {WIDTH{wrap}});

  // positions after the winner, the next pointer mask
  assign after_winner = wrap ? before_all : before_from_pointer;

  always_comb begin
    winner_queue = '0;
    for (int j = 0; j < WIDTH; j++)
      winner_queue = winner_queue | (candidate_queue(j) & {QUEUE_BITS{winner[j]}});
  end

  // pointer as a mask of the candidates at or after it; the clock gate keeps the class pick off
  // the 72 hold multiplexers at the end of the arbitration loop
  logic pointer_clock;

  clock_gate u_pointer_gate (
    .clock       (clock),
    .enable      (granted | reset),
    .test_enable (scan_en),
    .gated_clock (pointer_clock)
  );

  always_ff @(posedge pointer_clock)
    if (reset)
      from_pointer <= '1;
    else
      from_pointer <= after_winner;

  a_winner_onehot: assert property (@(posedge clock) disable iff (reset) $onehot0(winner));
  a_winner_eligible: assert property (@(posedge clock) disable iff (reset) (winner & ~eligible) == '0);
  a_winner_present: assert property (@(posedge clock) disable iff (reset) any_eligible == (winner != '0));

endmodule
