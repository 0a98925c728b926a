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

  // the round of the update: a unicast charge uses the round of its grant, every other update
  // the class round; a round is newer than the word's when it leads it by 1 to 31 (modulo
  // 64), and only then are quanta added and the word's round moved on; only a charge can be
  // older than the word, never the class round, so a word that trails its class by 32 or more,
  // as in a lane busy with charges, is taken as three or more behind and caught up
  logic [5:0] used_round;
  logic [5:0] elapsed_raw;
  logic       newer;
  logic [5:0] elapsed;

  assign used_round = charge ? charge_round : round;
  assign elapsed_raw = used_round - word_round;
  assign newer = (elapsed_raw != 6'd0) && (!elapsed_raw[5] || !charge);
  assign elapsed = newer ? elapsed_raw : 6'd0;
  assign new_round = newer ? used_round : word_round;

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
