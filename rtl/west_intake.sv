module west_intake #(
  // lanes filter quantum writes themselves
  /* verilator lint_off UNUSEDPARAM */
  parameter int NUM_BANKS = 8
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    core_reset,
  input  logic                    core_rst_n,
  input  logic                    west_valid,
  input  logic [63:0]             west_data,
  output logic                    west_ready,
  input  logic                    banks_ready,
  output mcs_pkg::head_write_t    head_write,
  output logic [1:0]              head_uc_write_enable,
  output logic [6:0]              head_uc_write_address,
  output logic                    head_mc_write_enable,
  output logic [5:0]              head_mc_write_address,
  output logic [63:0]             head_write_data,
  output logic [1:0][63:0]        head_uc_write_mask,
  output mcs_pkg::quantum_write_t quantum_write,
  output mcs_pkg::group_write_t   group_write,
  output logic                    multicast_hold,
  output mcs_pkg::config_write_t  config_write
);

  import mcs_pkg::*;

  // W0: port register and the ready value that was offered with it
  logic        port_valid;
  logic        port_ready;
  logic [63:0] port_data;
  logic        beat;

  always_ff @(posedge clock) begin
    port_valid <= west_valid;
    port_ready <= west_ready;
    port_data <= west_data;
  end

  assign beat = port_valid & port_ready;

  // W1: beat decode
  logic                           header_pending;
  logic [CONFIG_ADDRESS_BITS-1:0] header_address;
  logic                           config_beat;
  logic                           header_beat;
  logic                           head_beat;
  logic                           quantum_beat;
  logic                           group_beat;
  logic [QUEUE_BITS-1:0]          beat_queue;

  assign beat_queue = port_data[61:52];
  assign config_beat = beat & header_pending;
  assign header_beat = beat & !header_pending & port_data[63:62] == BEAT_CONFIG;
  assign head_beat = beat & !header_pending & port_data[63:62] == BEAT_HEAD_UPDATE & beat_queue < QUEUE_BITS'(NUM_QUEUES);
  assign quantum_beat = config_beat & header_address < QUANTUM_BASE + CONFIG_ADDRESS_BITS'(NUM_UNICAST);
  assign group_beat = config_beat & header_address >= GROUP_BASE & header_address < GROUP_BASE + CONFIG_ADDRESS_BITS'(NUM_GROUPS);

  always_ff @(posedge clock)
    if (reset)
      header_pending <= 1'b0;
    else if (beat)
      header_pending <= header_beat;

  always_ff @(posedge clock)
    if (header_beat)
      header_address <= port_data[61:48];

  // head update, written in the W1 cycle
  head_t head;

  assign head.length_m1 = port_data[51:44];
  assign head.descriptor = port_data[43:20];

  assign head_write.valid = head_beat;
  assign head_write.queue = beat_queue;
  assign head_write.length_m1 = head.length_m1;
  assign head_write.descriptor = head.descriptor;

  // W2: head-state write
  // the arrays are written one edge after the head-valid flag is set, so that the decode of the port
  // register does not drive the mask and data pins over the height of the head-state column in one
  // cycle. a grant of the queue reads its head two edges after the flag is set at the earliest. each
  // unicast array keeps its own half select, loaded only by its own writes, so that one register
  // drives the 64 mask pins of one array.
  logic [1:0] uc_write_next;
  logic [1:0] upper_half;

  assign uc_write_next[0] = head_beat & !beat_queue[9] & !beat_queue[8];
  assign uc_write_next[1] = head_beat & !beat_queue[9] & beat_queue[8];

  always_ff @(posedge clock)
    if (reset) begin
      head_uc_write_enable <= '0;
      head_mc_write_enable <= 1'b0;
    end else begin
      head_uc_write_enable <= uc_write_next;
      head_mc_write_enable <= head_beat & beat_queue[9];
    end

  // unicast arrays hold two queues a word, multicast one queue in the low half
  always_ff @(posedge clock)
    if (head_beat) begin
      head_uc_write_address <= beat_queue[7:1];
      head_mc_write_address <= beat_queue[5:0];
      head_write_data <= {head, head};
    end

  for (genvar array = 0; array < 2; array++) begin : g_uc_mask
    always_ff @(posedge clock)
      if (uc_write_next[array])
        upper_half[array] <= beat_queue[0];

    assign head_uc_write_mask[array] = upper_half[array] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  end

  // configuration data register, kept until the next data beat
  logic quantum_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      config_write.valid <= 1'b0;
      quantum_valid <= 1'b0;
    end else begin
      config_write.valid <= config_beat;
      quantum_valid <= quantum_beat;
    end
    if (config_beat) begin
      config_write.address <= header_address;
      config_write.data <= port_data;
    end
  end

  assign quantum_write.valid = quantum_valid;
  assign quantum_write.destination = config_write.address[5:0];
  assign quantum_write.class_id = config_write.address[8:6];
  assign quantum_write.quantum = config_write.data[QUANTUM_BITS-1:0];

  // group-table write: multicast_hold in the W1 cycle keeps multicast out of the next A edge, and
  // the table is written two cycles later in the slot of the grant that was held back
  logic group_held;
  logic group_delay;
  logic group_slot;

  assign multicast_hold = group_beat;

  always_ff @(posedge clock)
    if (reset) begin
      group_held <= 1'b0;
      group_delay <= 1'b0;
      group_slot <= 1'b0;
    end else begin
      group_held <= group_beat;
      group_delay <= group_held;
      group_slot <= group_delay;
    end

  assign group_write.valid = group_slot;
  assign group_write.group = config_write.address[GROUP_BITS-1:0];
  assign group_write.bitmap = config_write.data;

  // ready, cleared at once by the raw reset and low while a group-table write is held.
  // ready_next takes the synchronizer's output, because the unit reset is an edge late and would
  // load a 1 at the first edge after a pulse of core_rst_n that holds no edge. the lanes clear
  // init_done on the edge at which core_reset releases, so banks_ready is never read stale.
  logic ready_next;

  assign ready_next = !core_reset & banks_ready & !group_beat & !group_held & !group_delay;

  always_ff @(posedge clock or negedge core_rst_n)
    if (!core_rst_n)
      west_ready <= 1'b0;
    else
      west_ready <= ready_next;

  a_group_data_kept: assert property (@(posedge clock) disable iff (reset)
    group_held | group_delay |-> !config_beat);
  a_group_one_pending: assert property (@(posedge clock) disable iff (reset)
    group_beat |-> !group_held & !group_delay & !group_slot);

endmodule
