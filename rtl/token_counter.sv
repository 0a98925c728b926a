module token_counter (
  input  logic        clock,
  input  logic        reset,
  input  logic        debit_valid,
  input  logic [15:0] debit,
  input  logic        refill_valid,
  input  logic [23:0] refill_addend,
  output logic [23:0] sum_word,
  output logic [23:0] carry_word,
  output logic        token_ok
);

  // the count less one is held as a sum word and a carry word, so an update adds without a
  // carry chain and "positive" is the sign of the stored pair; after reset the pair holds -1.
  // a refill addend already holds the complement of a debit on the same edge, and the carry in
  // completes it
  logic [23:0] addend;
  logic [23:0] next_sum;
  logic [23:0] next_carry;
  logic [23:0] resolved;
  logic        unused_resolved;

  always_comb
    if (refill_valid)
      addend = refill_addend;
    else if (debit_valid)
      addend = ~{8'b0, debit};
    else
      addend = 24'd0;

  carry_save_adder #(.WIDTH(24)) u_update (
    .a        (sum_word),
    .b        (carry_word),
    .c        (addend),
    .carry_in (debit_valid),
    .sum      (next_sum),
    .carry    (next_carry)
  );

  // sign resolved one stage after the count
  assign resolved = sum_word + carry_word;
  assign unused_resolved = ^resolved[22:0];

  always_ff @(posedge clock)
    if (reset) begin
      sum_word <= '1;
      carry_word <= '0;
      token_ok <= 1'b0;
    end else begin
      sum_word <= next_sum;
      carry_word <= next_carry;
      token_ok <= !resolved[23];
    end

endmodule
