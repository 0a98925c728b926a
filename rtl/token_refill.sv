module token_refill (
  input  logic              clock,
  input  logic              reset,
  input  logic [31:0][15:0] refill,
  input  logic [31:0][23:0] token_limit,
  input  logic [31:0][23:0] sum_word,
  input  logic [31:0][23:0] carry_word,
  input  logic              debit_valid,
  input  logic [4:0]        debit_class,
  input  logic [15:0]       debit,
  input  logic              next_debit_valid,
  input  logic [4:0]        next_debit_class,
  output logic [31:0]       refill_valid,
  output logic [23:0]       refill_addend
);

  // classes take turns: class f starts at timer 8f + 7 of every 256 cycles and is refilled at
  // the third edge after that, together with any debit of that edge
  logic [7:0]  timer;
  logic        start;
  logic [31:0] slot;

  assign start = timer[2:0] == 3'd7;

  always_ff @(posedge clock)
    if (reset)
      timer <= '0;
    else
      timer <= timer + 8'd1;

  // timer[7:3] in one-hot form, a cycle late. only the last cycle of a slot reads it, when the
  // two agree, so the selects below start at a register
  always_ff @(posedge clock)
    for (int f = 0; f < 32; f++)
      slot[f] <= timer[7:3] == 5'(f);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] LOADED = 2'd1;
  localparam logic [1:0] READY = 2'd2;

  logic [1:0]  state;
  logic [4:0]  target;
  logic [23:0] count;
  logic [15:0] target_refill;
  logic [23:0] target_limit;
  logic [15:0] early_debit;
  logic [26:0] headroom;
  logic        target_debited;
  logic        apply;

  assign apply = state == READY;

  // a debit to the target is compared a stage early, from the stage before the debit register
  always_ff @(posedge clock)
    if (reset)
      target_debited <= 1'b0;
    else
      target_debited <= next_debit_valid && (next_debit_class == (start ? timer[7:3] : target));

  // headroom = limit - count. the stored pair is the count less one, so the count enters as its
  // complement. headroom follows every later debit of the class, and the refill sees the exact
  // count before its own edge
  logic [26:0] first_headroom;
  logic [26:0] capped_addend;
  logic [23:0] debit_addend;

  assign first_headroom = {{3{target_limit[23]}}, target_limit} + ~{{3{count[23]}}, count}
                          + {11'b0, early_debit} + (target_debited ? {11'b0, debit} : 27'd0);
  assign capped_addend = ($signed(headroom) < $signed({11'b0, target_refill})) ? headroom : {11'b0, target_refill};

  // a debit on the refill's edge is folded into the addend as its complement, and the counter
  // adds the one that completes it as it does for every debit
  assign debit_addend = target_debited ? ~{8'b0, debit} : 24'd0;

  always_ff @(posedge clock)
    if (reset)
      state <= IDLE;
    else if (start)
      state <= LOADED;
    else if (state == LOADED)
      state <= READY;
    else if (apply)
      state <= IDLE;

  // the starting class's pair and settings, selected one-hot
  logic [23:0] chosen_sum;
  logic [23:0] chosen_carry;
  logic [15:0] chosen_refill;
  logic [23:0] chosen_limit;

  always_comb begin
    chosen_sum = '0;
    chosen_carry = '0;
    chosen_refill = '0;
    chosen_limit = '0;
    for (int f = 0; f < 32; f++)
      if (slot[f]) begin
        chosen_sum = chosen_sum | sum_word[f];
        chosen_carry = chosen_carry | carry_word[f];
        chosen_refill = chosen_refill | refill[f];
        chosen_limit = chosen_limit | token_limit[f];
      end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      target <= timer[7:3];
      count <= chosen_sum + chosen_carry;
      target_refill <= chosen_refill;
      target_limit <= chosen_limit;
      early_debit <= (debit_valid && (debit_class == timer[7:3])) ? debit : 16'd0;
    end
    if (state == LOADED)
      headroom <= first_headroom;
    else if (target_debited)
      headroom <= headroom + {11'b0, debit};
  end

  always_comb begin
    refill_valid = '0;
    refill_valid[target] = apply;
  end

  assign refill_addend = capped_addend[23:0] + debit_addend;

  logic unused_capped;

  assign unused_capped = ^capped_addend[26:24];

  a_slot: assert property (@(posedge clock) disable iff (reset) start |-> slot == 32'(1) << timer[7:3]);
  a_target_debited: assert property (@(posedge clock) disable iff (reset)
    target_debited == (debit_valid && debit_class == target));

endmodule
