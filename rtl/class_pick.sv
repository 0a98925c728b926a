module class_pick (
  input  logic            clock,
  input  logic            reset,
  input  logic [7:0][3:0] class_weight,
  input  logic [7:0]      any_eligible,
  output logic [7:0]      pick
);

  localparam int OUTCOMES = 9;
  localparam int NO_GRANT = 8;

  // classes after class o in round-robin order
  function automatic logic [7:0] after_class(input int o);
    logic [7:0] mask;
    for (int c = 0; c < 8; c++)
      mask[c] = c > o;
    return mask;
  endfunction

  function automatic logic [7:0] positive_of(input logic [7:0][3:0] value);
    logic [7:0] result;
    for (int c = 0; c < 8; c++)
      result[c] = value[c] != 4'd0;
    return result;
  endfunction

  function automatic logic [3:0] decrement(input logic [3:0] value);
    return value == 4'd0 ? 4'd0 : value - 4'd1;
  endfunction

  logic [7:0]                 outcome;
  logic [7:0][3:0]            counter;
  logic [OUTCOMES-1:0][7:0]   option_positive;
  logic [7:0]                 option_after;
  logic [7:0][3:0]            weight;
  logic [7:0][3:0]            weight_used;
  logic [7:0]                 weight_positive;

  logic                       no_grant;
  logic [7:0]                 positive;
  logic [7:0]                 after_last;
  logic                       reloaded;
  logic [7:0][3:0]            current;
  logic [OUTCOMES-1:0][7:0]   next_positive;

  // order selected by the last outcome
  assign no_grant = outcome == 8'd0;

  always_comb begin
    positive = option_positive[NO_GRANT] & {8{no_grant}};
    after_last = option_after & {8{no_grant}};
    for (int o = 0; o < 8; o++) begin
      positive = positive | (option_positive[o] & {8{outcome[o]}});
      after_last = after_last | (after_class(o) & {8{outcome[o]}});
    end
  end

  // rank of each class from registered state only: counter above zero first, then weight above
  // zero, then any weight, each in round-robin order from the class after the last one granted
  logic [7:0][2:0] rank;
  logic [7:0][7:0] precedes;

  always_comb
    for (int c = 0; c < 8; c++) begin
      if (positive[c])
        rank[c] = after_last[c] ? 3'd0 : 3'd1;
      else if (weight_positive[c])
        rank[c] = after_last[c] ? 3'd2 : 3'd3;
      else
        rank[c] = after_last[c] ? 3'd4 : 3'd5;
    end

  always_comb
    for (int c = 0; c < 8; c++)
      for (int other = 0; other < 8; other++)
        precedes[c][other] = rank[c] < rank[other] || (rank[c] == rank[other] && c < other);

  // pick: the eligible class that precedes every other eligible class
  always_comb
    for (int c = 0; c < 8; c++) begin
      pick[c] = any_eligible[c];
      for (int other = 0; other < 8; other++)
        if (other != c)
          pick[c] = pick[c] & (!any_eligible[other] | precedes[c][other]);
    end

  // counters after the last outcome; a grant to a class at zero means the counters were reloaded
  assign reloaded = (outcome & ~positive_of(counter)) != 8'd0;

  always_comb
    for (int c = 0; c < 8; c++) begin
      current[c] = reloaded ? weight_used[c] : counter[c];
      if (outcome[c])
        current[c] = decrement(current[c]);
    end

  // order for each outcome of this cycle
  always_comb begin
    for (int o = 0; o < 8; o++)
      for (int c = 0; c < 8; c++) begin
        if (current[o] == 4'd0)
          next_positive[o][c] = c == o ? weight[c] > 4'd1 : weight[c] != 4'd0;
        else
          next_positive[o][c] = c == o ? current[c] > 4'd1 : current[c] != 4'd0;
      end
    next_positive[NO_GRANT] = positive_of(current);
  end

  always_ff @(posedge clock)
    if (reset) begin
      outcome <= '0;
      counter <= '0;
      option_positive <= '0;
      option_after <= '1;
    end else begin
      outcome <= pick;
      counter <= current;
      option_positive <= next_positive;
      option_after <= after_last;
    end

  // weights, the second copy matching the options already registered
  always_ff @(posedge clock) begin
    weight <= class_weight;
    weight_used <= weight;
    weight_positive <= positive_of(class_weight);
  end

  a_pick_onehot: assert property (@(posedge clock) disable iff (reset) $onehot0(pick));
  a_pick_eligible: assert property (@(posedge clock) disable iff (reset) (pick & ~any_eligible) == 8'd0);
  a_pick_present: assert property (@(posedge clock) disable iff (reset) (any_eligible != 8'd0) == (pick != 8'd0));
  a_order_matches: assert property (@(posedge clock) disable iff (reset) positive == positive_of(current));

endmodule
