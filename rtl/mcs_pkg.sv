package mcs_pkg;

  // queues
  localparam int NUM_DESTINATIONS = 64;
  localparam int NUM_CLASSES = 8;
  localparam int NUM_UNICAST = NUM_DESTINATIONS * NUM_CLASSES;
  localparam int NUM_MULTICAST = 64;
  localparam int NUM_QUEUES = NUM_UNICAST + NUM_MULTICAST;
  localparam int CLASS_CANDIDATES = NUM_DESTINATIONS + NUM_MULTICAST / NUM_CLASSES;
  localparam int QUEUE_BITS = 10;

  // fields
  localparam int LENGTH_BITS = 8;
  localparam int DESCRIPTOR_BITS = 24;
  localparam int HEAD_BITS = LENGTH_BITS + DESCRIPTOR_BITS;
  localparam int SEQUENCE_BITS = 6;
  localparam int ROUND_BITS = 6;
  localparam int WEIGHT_BITS = 4;
  localparam int CREDIT_AMOUNT_BITS = 23;
  localparam int CONFIG_ADDRESS_BITS = 14;

  // deficit bank word
  localparam int CREDIT_BITS = 24;
  localparam int DEFICIT_BITS = 18;
  localparam int QUANTUM_BITS = 12;
  localparam int CREDIT_LSB = 40;
  localparam int DEFICIT_LSB = 22;
  localparam int QUANTUM_LSB = 10;
  localparam int ROUND_LSB = 4;
  localparam logic [QUANTUM_BITS-1:0] RESET_QUANTUM = 12'd256;

  // multicast
  localparam int NUM_GROUPS = 256;
  localparam int GROUP_BITS = 8;
  localparam int NUM_FANOUT_CLASSES = 32;
  localparam int FANOUT_CLASS_BITS = 5;
  localparam int TOKEN_BITS = 24;
  localparam int REFILL_BITS = 16;
  localparam int REFILL_INTERVAL = 256;

  // configuration address map
  localparam logic [CONFIG_ADDRESS_BITS-1:0] QUANTUM_BASE = 14'h0000;
  localparam logic [CONFIG_ADDRESS_BITS-1:0] GROUP_BASE = 14'h0400;
  localparam logic [CONFIG_ADDRESS_BITS-1:0] WEIGHT_BASE = 14'h0800;
  localparam logic [CONFIG_ADDRESS_BITS-1:0] FANOUT_CLASS_BASE = 14'h0810;
  localparam logic [CONFIG_ADDRESS_BITS-1:0] MULTICAST_CLASS_BASE = 14'h0840;
  localparam logic [CONFIG_ADDRESS_BITS-1:0] GLOBAL_CONTROL_ADDRESS = 14'h0880;

  // west beat types
  localparam logic [1:0] BEAT_HEAD_UPDATE = 2'b00;
  localparam logic [1:0] BEAT_CONFIG = 2'b01;

  // head update, west_intake to head-state arrays and elig_arb (W1)
  typedef struct packed {
    logic                       valid;
    logic [QUEUE_BITS-1:0]      queue;
    logic [LENGTH_BITS-1:0]     length_m1;
    logic [DESCRIPTOR_BITS-1:0] descriptor;
  } head_write_t;

  // head state of one queue, a half word of the head-state arrays
  typedef struct packed {
    logic [LENGTH_BITS-1:0]     length_m1;
    logic [DESCRIPTOR_BITS-1:0] descriptor;
  } head_t;

  // configuration write decoded by west_intake (W1)
  typedef struct packed {
    logic                           valid;
    logic [CONFIG_ADDRESS_BITS-1:0] address;
    logic [63:0]                    data;
  } config_write_t;

  // quantum write, west_intake to the lane of the destination
  typedef struct packed {
    logic                    valid;
    logic [5:0]              destination;
    logic [2:0]              class_id;
    logic [QUANTUM_BITS-1:0] quantum;
  } quantum_write_t;

  // group table write, west_intake to fanout, in the slot of a held-back multicast grant
  typedef struct packed {
    logic                  valid;
    logic [GROUP_BITS-1:0] group;
    logic [63:0]           bitmap;
  } group_write_t;

  // grant register, elig_arb to grant_out (A)
  typedef struct packed {
    logic                  valid;
    logic [QUEUE_BITS-1:0] queue;
  } grant_t;

  // unicast charge, grant_out to the lane of the destination: valid, destination and class at
  // G1, the length a cycle later (G2). a multicast copy, fanout to a lane, carries its length
  // with its valid
  typedef struct packed {
    logic                   valid;
    logic [5:0]             destination;
    logic [2:0]             class_id;
    logic [LENGTH_BITS-1:0] length_m1;
  } charge_t;

  // multicast expansion request, grant_out to fanout (G2)
  typedef struct packed {
    logic                         valid;
    logic [5:0]                   queue;
    logic [LENGTH_BITS-1:0]       length_m1;
    logic [GROUP_BITS-1:0]        group;
    logic [FANOUT_CLASS_BITS-1:0] fanout_class;
  } multicast_request_t;

  // north credit, credit_intake to the lane of the destination
  typedef struct packed {
    logic                          valid;
    logic [5:0]                    destination;
    logic [2:0]                    class_id;
    logic [CREDIT_AMOUNT_BITS-1:0] amount;
  } credit_t;

  // flags of one bank word, lane to elig_arb
  typedef struct packed {
    logic                  valid;
    logic [5:0]            destination;
    logic [2:0]            class_id;
    logic                  credit_ok;
    logic                  deficit_now;
    logic                  deficit_next;
    logic [ROUND_BITS-1:0] round;
    logic                  charge_done;
  } flag_return_t;

  // lane port types: a lane knows only the word in its own bank, index and class, and the top
  // decodes the bank of each request and appends it to the lane's flags
  localparam int LANE_INDEX_BITS = 3;

  typedef struct packed {
    logic                       valid;
    logic [LANE_INDEX_BITS-1:0] index;
    logic [2:0]                 class_id;
    logic [LENGTH_BITS-1:0]     length_m1;
  } lane_charge_t;

  typedef struct packed {
    logic                          valid;
    logic [LANE_INDEX_BITS-1:0]    index;
    logic [2:0]                    class_id;
    logic [CREDIT_AMOUNT_BITS-1:0] amount;
  } lane_credit_t;

  typedef struct packed {
    logic                       valid;
    logic [LANE_INDEX_BITS-1:0] index;
    logic [2:0]                 class_id;
    logic [QUANTUM_BITS-1:0]    quantum;
  } lane_quantum_t;

  typedef struct packed {
    logic                       valid;
    logic [LANE_INDEX_BITS-1:0] index;
    logic [2:0]                 class_id;
    logic                       credit_ok;
    logic                       deficit_now;
    logic                       deficit_next;
    logic [ROUND_BITS-1:0]      round;
    logic                       charge_done;
  } lane_flag_t;

endpackage
