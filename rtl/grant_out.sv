module grant_out (
  input  logic                        clock,
  input  logic                        reset,
  input  logic                        core_rst_n,
  input  mcs_pkg::grant_t             grant,
  output logic [1:0]                  head_uc_read_enable,
  output logic [6:0]                  head_uc_read_address,
  output logic                        head_mc_read_enable,
  output logic [5:0]                  head_mc_read_address,
  input  logic [1:0][63:0]            head_uc_read_data,
  input  logic [63:0]                 head_mc_read_data,
  input  logic [63:0][4:0]            multicast_fanout_class,
  output logic                        east_valid,
  output logic [47:0]                 east_data,
  output mcs_pkg::charge_t            charge,
  output mcs_pkg::multicast_request_t multicast_request
);

  import mcs_pkg::*;

  logic multicast;

  assign multicast = grant.queue[QUEUE_BITS-1];

  // G1: head-state read address straight from the grant register
  assign head_uc_read_enable[0] = grant.valid & !multicast & !grant.queue[8];
  assign head_uc_read_enable[1] = grant.valid & !multicast & grant.queue[8];
  assign head_uc_read_address = grant.queue[7:1];
  assign head_mc_read_enable = grant.valid & multicast;
  assign head_mc_read_address = grant.queue[5:0];

  logic                         read_valid;
  logic [QUEUE_BITS-1:0]        read_queue;
  logic [FANOUT_CLASS_BITS-1:0] read_fanout_class;

  always_ff @(posedge clock)
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= grant.valid;

  always_ff @(posedge clock) begin
    read_queue <= grant.queue;
    read_fanout_class <= multicast_fanout_class[grant.queue[5:0]];
  end

  // G2: pick the queue's half word from the array that was read
  logic  read_multicast;
  logic  [63:0] read_word;
  head_t head;

  assign read_multicast = read_queue[QUEUE_BITS-1];
  assign read_word = read_multicast ? head_mc_read_data : head_uc_read_data[read_queue[8]];
  assign head = read_queue[0] & !read_multicast ? read_word[63:32] : read_word[31:0];

  assign multicast_request.valid = read_valid & read_multicast;
  assign multicast_request.queue = read_queue[5:0];
  assign multicast_request.length_m1 = head.length_m1;
  assign multicast_request.group = head.descriptor[DESCRIPTOR_BITS-1 -: GROUP_BITS];
  assign multicast_request.fanout_class = read_fanout_class;

  // unicast charge from G1, its length a cycle later from the head-state read
  logic       charge_valid;
  logic [7:0] charge_length_m1;

  always_ff @(posedge clock)
    if (reset)
      charge_valid <= 1'b0;
    else
      charge_valid <= grant.valid & !multicast;

  always_ff @(posedge clock)
    charge_length_m1 <= head.length_m1;

  assign charge.valid = charge_valid;
  assign charge.destination = read_queue[5:0];
  assign charge.class_id = read_queue[8:6];
  assign charge.length_m1 = charge_length_m1;

  // grant word
  logic                       word_valid;
  logic [QUEUE_BITS-1:0]      word_queue;
  head_t                      word_head;
  logic [SEQUENCE_BITS-1:0]   sequence_number;

  always_ff @(posedge clock)
    if (reset)
      word_valid <= 1'b0;
    else
      word_valid <= read_valid;

  always_ff @(posedge clock) begin
    word_queue <= read_queue;
    word_head <= head;
  end

  // E: east output register
  // east_valid is cleared at once by the raw core reset, like west_ready, so that no grant word
  // leaves at an edge while core_rst_n is low. D is held low by the synchronized reset until two
  // edges after the release, so the clear's release needs no synchronizer, and a pulse that holds
  // no edge cannot let a grant from before it through
  always_ff @(posedge clock or negedge core_rst_n)
    if (!core_rst_n)
      east_valid <= 1'b0;
    else
      east_valid <= word_valid & !reset;

  always_ff @(posedge clock)
    if (reset)
      sequence_number <= '0;
    else if (word_valid)
      sequence_number <= sequence_number + SEQUENCE_BITS'(1);

  always_ff @(posedge clock)
    east_data <= {word_queue, word_head, sequence_number};

  a_grant_queue_range: assert property (@(posedge clock) disable iff (reset)
    grant.valid |-> grant.queue < QUEUE_BITS'(NUM_QUEUES));

endmodule
