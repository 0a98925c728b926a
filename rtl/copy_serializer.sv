module copy_serializer #(
  parameter int LANE = 0,
  parameter int NUM_BANKS = 8
) (
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      push,
  input  logic [64/NUM_BANKS-1:0]   push_bitmap,
  input  logic [7:0]                push_length_m1,
  input  logic [2:0]                push_class,
  output mcs_pkg::charge_t          copy,
  input  logic                      copy_ready,
  output logic                      almost_full_next
);

  localparam int BANK_BITS = (NUM_BANKS == 8) ? 3 : 2;
  localparam int COPY_BITS = 64 / NUM_BANKS;
  localparam int INDEX_BITS = 6 - BANK_BITS;
  localparam int DEPTH = 8;
  localparam logic [BANK_BITS-1:0] LANE_ID = BANK_BITS'(LANE);

  // multicast grants still in flight when expander_full is first seen by the arbiter, one spare
  localparam logic [3:0] IN_FLIGHT = 4'd6;

  // grants with at least one copy for this lane, in grant order
  logic [COPY_BITS-1:0] entry_bitmap [DEPTH];
  logic [7:0]           entry_length_m1 [DEPTH];
  logic [2:0]           entry_class [DEPTH];
  logic [2:0]           head;
  logic [2:0]           tail;
  logic [3:0]           count;
  logic [3:0]           count_next;
  logic [COPY_BITS-1:0] emitted;
  logic                 accept;
  logic                 load;
  logic                 pop;

  assign accept = push && (push_bitmap != '0);

  // next copy: the lowest destination of the head grant not yet sent
  logic [COPY_BITS-1:0]  remaining;
  logic [COPY_BITS-1:0]  first;
  logic [INDEX_BITS-1:0] first_index;
  logic                  found;

  assign remaining = entry_bitmap[head] & ~emitted;

  always_comb begin
    first = '0;
    first_index = '0;
    found = 1'b0;
    for (int i = 0; i < COPY_BITS; i++)
      if (remaining[i] && !found) begin
        first[i] = 1'b1;
        first_index = INDEX_BITS'(i);
        found = 1'b1;
      end
  end

  assign load = (count != 4'd0) && (!copy.valid || copy_ready);
  assign pop = load && ((remaining & ~first) == '0);

  always_comb begin
    count_next = count;
    if (accept && !pop)
      count_next = count + 4'd1;
    if (pop && !accept)
      count_next = count - 4'd1;
  end

  assign almost_full_next = count_next > (4'(DEPTH) - IN_FLIGHT);

  always_ff @(posedge clock)
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      emitted <= '0;
    end else begin
      if (pop)
        head <= head + 3'd1;
      if (accept)
        tail <= tail + 3'd1;
      count <= count_next;
      if (pop)
        emitted <= '0;
      else if (load)
        emitted <= emitted | first;
    end

  // only the valid bit of the copy is reset
  always_ff @(posedge clock) begin
    copy.valid <= load || (copy.valid && !copy_ready);
    if (reset)
      copy.valid <= 1'b0;
    if (accept) begin
      entry_bitmap[tail] <= push_bitmap;
      entry_length_m1[tail] <= push_length_m1;
      entry_class[tail] <= push_class;
    end
    if (load) begin
      copy.destination <= {first_index, LANE_ID};
      copy.class_id <= entry_class[head];
      copy.length_m1 <= entry_length_m1[head];
    end
  end

  assert property (@(posedge clock) disable iff (reset) !(accept && !pop && count == 4'(DEPTH)));
  assert property (@(posedge clock) disable iff (reset) !load || found);

endmodule
