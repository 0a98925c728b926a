module deficit_update (
  input  logic [23:0] credit,
  input  logic [17:0] deficit,
  input  logic [11:0] quantum,
  input  logic [11:0] first_quantum,
  input  logic [12:0] second_quantum,
  input  logic [12:0] limit_quantum,
  input  logic        limit_enable,
  input  logic [25:0] credit_delta,
  input  logic [8:0]  length,
  output logic [23:0] new_credit,
  output logic [17:0] new_deficit
);

  localparam logic [17:0] DEFICIT_MIN = 18'h20000;
  localparam logic [23:0] CREDIT_MIN = 24'h800000;

  // deficit + k quanta - charge, as a carry-save tree and one adder
  logic [19:0] wide_deficit;
  logic [19:0] quanta_sum;
  logic [19:0] quanta_carry;
  logic [19:0] charged_sum;
  logic [19:0] charged_carry;
  logic [19:0] charged;

  assign wide_deficit = {{2{deficit[17]}}, deficit};

  carry_save_adder #(.WIDTH(20)) u_quanta (
    .a        (wide_deficit),
    .b        ({8'b0, first_quantum}),
    .c        ({7'b0, second_quantum}),
    .carry_in (1'b0),
    .sum      (quanta_sum),
    .carry    (quanta_carry)
  );

  carry_save_adder #(.WIDTH(20)) u_charged (
    .a        (quanta_sum),
    .b        (quanta_carry),
    .c        (~{11'b0, length}),
    .carry_in (1'b1),
    .sum      (charged_sum),
    .carry    (charged_carry)
  );

  assign charged = charged_sum + charged_carry;

  // the banked deficit is limited to one quantum: the cap applies when deficit + (k - 1) quanta > 0
  logic [19:0] above_sum;
  logic [19:0] above_carry;
  logic [19:0] above;
  logic        limited;
  logic        unused_above;

  carry_save_adder #(.WIDTH(20)) u_above (
    .a        (wide_deficit),
    .b        ({7'b0, limit_quantum}),
    .c        (20'hFFFFF),
    .carry_in (1'b0),
    .sum      (above_sum),
    .carry    (above_carry)
  );

  assign above = above_sum + above_carry;
  assign unused_above = ^above[18:0];
  assign limited = limit_enable && !above[19];

  logic [17:0] capped;
  logic        deficit_underflow;

  assign capped = {6'b0, quantum} - {9'b0, length};
  assign deficit_underflow = charged[19] && !(charged[18] && charged[17]);

  always_comb
    if (limited)
      new_deficit = capped;
    else if (deficit_underflow)
      new_deficit = DEFICIT_MIN;
    else
      new_deficit = charged[17:0];

  // credit: merged credits first, each step saturating
  logic [25:0] wide_credit;
  logic [25:0] total;
  logic [25:0] rebased_charge;
  logic [25:0] over_sum;
  logic [25:0] over_carry;
  logic [25:0] over;
  logic        saturated;
  logic        credit_underflow;
  logic        unused_over;

  assign wide_credit = {{2{credit[23]}}, credit};
  assign total = wide_credit + credit_delta;

  // the merged credits alone saturate when credit + delta + length - 2^23 is not negative
  assign rebased_charge = {3'b111, 14'b0, length};

  carry_save_adder #(.WIDTH(26)) u_over (
    .a        (wide_credit),
    .b        (credit_delta),
    .c        (rebased_charge),
    .carry_in (1'b0),
    .sum      (over_sum),
    .carry    (over_carry)
  );

  assign over = over_sum + over_carry;
  assign unused_over = ^over[24:0];
  assign saturated = !over[25];
  assign credit_underflow = total[25] && !(total[24] && total[23]);

  // the largest balance less a charge of at most 256 needs no borrow
  always_comb
    if (saturated)
      new_credit = {1'b0, 14'h3FFF, ~length};
    else if (credit_underflow)
      new_credit = CREDIT_MIN;
    else
      new_credit = total[23:0];

endmodule
