module charge_queue #(
  parameter int WORD_BITS = 6
) (
  input  logic                 clock,
  input  logic                 reset,
  input  logic                 push,
  input  logic [WORD_BITS-1:0] push_word,
  input  logic [7:0]           push_length_m1,
  input  logic [5:0]           push_round,
  input  logic                 pop,
  output logic                 waiting,
  output logic [WORD_BITS-1:0] head_word,
  output logic [7:0]           head_length_m1,
  output logic [5:0]           head_round,
  output logic [3:0]           count_next,
  output logic [(1 << WORD_BITS)-1:0] queued_words
);

  localparam int DEPTH = 8;

  logic [WORD_BITS-1:0] entry_word [DEPTH];
  logic [7:0]           entry_length_m1 [DEPTH];
  logic [5:0]           entry_round [DEPTH];
  logic [2:0]           head;
  logic [2:0]           tail;
  logic [3:0]           count;

  // the length of a charge arrives at the edge after its push, and a charge popped in between
  // takes it from the port
  logic       length_due;
  logic [2:0] length_slot;

  assign length_slot = tail - 3'd1;

  assign waiting = count != 4'd0;
  assign head_word = entry_word[head];
  assign head_length_m1 = (length_due && head == length_slot) ? push_length_m1 : entry_length_m1[head];
  assign head_round = entry_round[head];

  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 4'd1;
    if (pop && !push)
      count_next = count - 4'd1;
  end

  always_ff @(posedge clock)
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      length_due <= 1'b0;
    end else begin
      length_due <= push;
      if (pop)
        head <= head + 3'd1;
      if (push)
        tail <= tail + 3'd1;
      count <= count_next;
    end

  always_ff @(posedge clock) begin
    if (push) begin
      entry_word[tail] <= push_word;
      entry_round[tail] <= push_round;
    end
    if (length_due)
      entry_length_m1[length_slot] <= push_length_m1;
  end

  // words with a charge in the queue
  always_comb begin
    queued_words = '0;
    for (int i = 0; i < DEPTH; i++)
      if (4'(3'(i - int'(head))) < count)
        queued_words[entry_word[i]] = 1'b1;
  end

  assert property (@(posedge clock) disable iff (reset) !(push && !pop && count == 4'(DEPTH)));
  assert property (@(posedge clock) disable iff (reset) !(pop && count == 4'd0));

endmodule
