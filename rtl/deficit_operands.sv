module deficit_operands (
  input  logic [11:0] quantum,
  input  logic [5:0]  word_round,
  input  logic [5:0]  round,
  input  logic        charge,
  input  logic [5:0]  charge_round,
  input  logic [8:0]  length,
  input  logic [23:0] merged_credit,
  output logic [11:0] first_quantum,
  output logic [12:0] second_quantum,
  output logic [12:0] limit_quantum,
  output logic        limit_enable,
  output logic [25:0] credit_delta,
  output logic [5:0]  new_round
);

  // a unicast charge is applied in the round of its grant, which may be older than the
  // class round by now; a word already updated in a newer round keeps its round
  logic [5:0] staleness;
  logic [5:0] charge_elapsed;
  logic       word_newer;
  logic [5:0] elapsed;

  assign staleness = round - word_round;
  assign charge_elapsed = charge_round - word_round;
  assign word_newer = charge && (charge_elapsed > staleness);

  always_comb
    if (word_newer) begin
      elapsed = 6'd0;
      new_round = word_round;
    end else if (charge) begin
      elapsed = charge_elapsed;
      new_round = charge_round;
    end else begin
      elapsed = staleness;
      new_round = round;
    end

  // elapsed rounds, saturated at three
  logic       catch_up_none;
  logic       catch_up_one;
  logic       catch_up_two;
  logic       catch_up_three;

  assign catch_up_none = elapsed == 6'd0;
  assign catch_up_one = elapsed == 6'd1;
  assign catch_up_two = elapsed == 6'd2;
  assign catch_up_three = !catch_up_none && !catch_up_one && !catch_up_two;

  // k quanta as two addends (q and 2q), and (k - 1) quanta for the cap test
  assign first_quantum = (catch_up_one || catch_up_three) ? quantum : 12'd0;
  assign second_quantum = (catch_up_two || catch_up_three) ? {quantum, 1'b0} : 13'd0;

  always_comb
    if (catch_up_three)
      limit_quantum = {quantum, 1'b0};
    else if (catch_up_two)
      limit_quantum = {1'b0, quantum};
    else
      limit_quantum = 13'd0;

  assign limit_enable = !catch_up_none;

  // merged credits less the charge, from registers only
  assign credit_delta = {2'b0, merged_credit} - {17'b0, length};

endmodule
