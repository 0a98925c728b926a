module mcs_top #(
  parameter int NUM_BANKS = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        west_valid,
  input  logic [63:0] west_data,
  output logic        west_ready,
  output logic        east_valid,
  output logic [47:0] east_data,
  input  logic        north_valid,
  input  logic [31:0] north_data,
  input  logic        scan_en,
  input  logic        scan_mode,
  // chains are stitched from these after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  import mcs_pkg::*;

  logic core_reset;
  logic fab_reset;

  head_write_t head_write;
  logic [1:0] head_uc_write_enable;
  logic [6:0] head_uc_write_address;
  logic head_mc_write_enable;
  logic [5:0] head_mc_write_address;
  logic [63:0] head_write_data;
  logic [1:0][63:0] head_uc_write_mask;
  quantum_write_t quantum_write;
  group_write_t group_write;
  logic multicast_hold;
  config_write_t config_write;

  logic [7:0][3:0] class_weight;
  logic [31:0][15:0] refill;
  logic [31:0][23:0] token_limit;
  logic [63:0][4:0] multicast_fanout_class;
  logic grant_enable;
  logic walk_start;

  grant_t grant;
  logic [7:0][5:0] class_round;
  logic [7:0] round_advance;

  logic [1:0] head_uc_read_enable;
  logic [6:0] head_uc_read_address;
  logic [1:0][63:0] head_uc_read_data;
  logic head_mc_read_enable;
  logic [5:0] head_mc_read_address;
  logic [63:0] head_mc_read_data;
  charge_t charge;
  multicast_request_t multicast_request;

  logic [31:0] token_ok;
  logic expander_full;
  charge_t [NUM_BANKS-1:0] copy;
  logic [NUM_BANKS-1:0] copy_ready;

  credit_t [NUM_BANKS-1:0] credit;
  logic [NUM_BANKS-1:0] credit_ready;

  flag_return_t [NUM_BANKS-1:0] flag_return;
  logic [NUM_BANKS-1:0] lane_full;
  logic [NUM_BANKS-1:0] init_done;
  logic [NUM_BANKS-1:0] lane_walk_active;
  logic [NUM_BANKS-1:0][7:0] lane_refresh_late;
  logic [NUM_BANKS-1:0]      head_scan;
  logic                      head_scan_first;
  logic banks_ready;
  logic walk_active;
  logic [7:0] refresh_late;

  assign scan_out = '0;

  // resets
  reset_sync u_core_reset (
    .clock      (core_clk),
    .reset_in_n (core_rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (core_reset)
  );

  // one reset register for each unit, so that every unit's reset net stays local; those units enter
  // and leave reset on the edge after the synchronizer does. grant_out takes the synchronized reset
  // itself, so that east_valid is low on every edge while core_rst_n is low, and west_intake takes
  // it for the next value of west_ready.
  localparam int NUM_UNIT_RESETS = 5 + NUM_BANKS;

  logic [NUM_UNIT_RESETS-1:0] unit_reset;
  logic                       core_reset_west;
  logic                       core_reset_config;
  logic                       core_reset_credit;
  logic                       core_reset_arbiter;
  logic                       core_reset_fanout;
  logic [NUM_BANKS-1:0]       core_reset_lane;

  for (genvar i = 0; i < NUM_UNIT_RESETS; i++) begin : g_unit_reset
    reset_stage u_reset_stage (
      .clock     (core_clk),
      .reset_in  (core_reset),
      .reset_out (unit_reset[i])
    );
  end

  assign core_reset_west = unit_reset[0];
  assign core_reset_config = unit_reset[1];
  assign core_reset_credit = unit_reset[2];
  assign core_reset_arbiter = unit_reset[3];
  assign core_reset_fanout = unit_reset[4];
  assign core_reset_lane = unit_reset[5 +: NUM_BANKS];

  reset_sync u_fab_reset (
    .clock      (fab_clk),
    .reset_in_n (fab_rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (fab_reset)
  );

  // west side
  west_intake #(
    .NUM_BANKS (NUM_BANKS)
  ) u_west_intake (
    .clock                 (core_clk),
    .reset                 (core_reset_west),
    .core_reset            (core_reset),
    .core_rst_n            (core_rst_n),
    .west_valid            (west_valid),
    .west_data             (west_data),
    .west_ready            (west_ready),
    .banks_ready           (banks_ready),
    .head_write            (head_write),
    .head_uc_write_enable  (head_uc_write_enable),
    .head_uc_write_address (head_uc_write_address),
    .head_mc_write_enable  (head_mc_write_enable),
    .head_mc_write_address (head_mc_write_address),
    .head_write_data       (head_write_data),
    .head_uc_write_mask    (head_uc_write_mask),
    .quantum_write         (quantum_write),
    .group_write           (group_write),
    .multicast_hold        (multicast_hold),
    .config_write          (config_write)
  );

  cfg_regs u_cfg_regs (
    .clock                  (core_clk),
    .reset                  (core_reset_config),
    .scan_en                (scan_en),
    .config_write           (config_write),
    .class_weight           (class_weight),
    .refill                 (refill),
    .token_limit            (token_limit),
    .multicast_fanout_class (multicast_fanout_class),
    .grant_enable           (grant_enable),
    .walk_start             (walk_start)
  );

  // north side
  credit_intake #(
    .NUM_BANKS (NUM_BANKS)
  ) u_credit_intake (
    .core_clk     (core_clk),
    .fab_clk      (fab_clk),
    .core_rst_n   (core_rst_n),
    .fab_rst_n    (fab_rst_n),
    .scan_mode    (scan_mode),
    .core_reset   (core_reset_credit),
    .fab_reset    (fab_reset),
    .banks_ready  (banks_ready),
    .north_valid  (north_valid),
    .north_data   (north_data),
    .credit       (credit),
    .credit_ready (credit_ready)
  );

  // head state
  sram_128x64 u_head_uc0 (
    .clk           (core_clk),
    .read_enable   (head_uc_read_enable[0]),
    .read_address  (head_uc_read_address),
    .read_data     (head_uc_read_data[0]),
    .write_enable  (head_uc_write_enable[0]),
    .write_address (head_uc_write_address),
    .write_data    (head_write_data),
    .write_mask    (head_uc_write_mask[0])
  );

  sram_128x64 u_head_uc1 (
    .clk           (core_clk),
    .read_enable   (head_uc_read_enable[1]),
    .read_address  (head_uc_read_address),
    .read_data     (head_uc_read_data[1]),
    .write_enable  (head_uc_write_enable[1]),
    .write_address (head_uc_write_address),
    .write_data    (head_write_data),
    .write_mask    (head_uc_write_mask[1])
  );

  sram_64x64 u_head_mc (
    .clk           (core_clk),
    .read_enable   (head_mc_read_enable),
    .read_address  (head_mc_read_address),
    .read_data     (head_mc_read_data),
    .write_enable  (head_mc_write_enable),
    .write_address (head_mc_write_address),
    .write_data    (head_write_data),
    .write_mask    ({32'd0, {32{1'b1}}})
  );

  // arbitration
  elig_arb #(
    .NUM_BANKS (NUM_BANKS)
  ) u_elig_arb (
    .clock                  (core_clk),
    .reset                  (core_reset_arbiter),
    .head_write             (head_write),
    .multicast_hold         (multicast_hold),
    .flag_return            (flag_return),
    .lane_full              (lane_full),
    .walk_start             (walk_start),
    .walk_active            (walk_active),
    .refresh_late           (refresh_late),
    .token_ok               (token_ok),
    .expander_full          (expander_full),
    .class_weight           (class_weight),
    .multicast_fanout_class (multicast_fanout_class),
    .grant_enable           (grant_enable),
    .grant                  (grant),
    .class_round            (class_round),
    .round_advance          (round_advance),
    .head_scan              (head_scan),
    .head_scan_first        (head_scan_first)
  );

  // grant word and charges
  grant_out u_grant_out (
    .clock                  (core_clk),
    .reset                  (core_reset),
    .core_rst_n             (core_rst_n),
    .grant                  (grant),
    .head_uc_read_enable    (head_uc_read_enable),
    .head_uc_read_address   (head_uc_read_address),
    .head_mc_read_enable    (head_mc_read_enable),
    .head_mc_read_address   (head_mc_read_address),
    .head_uc_read_data      (head_uc_read_data),
    .head_mc_read_data      (head_mc_read_data),
    .multicast_fanout_class (multicast_fanout_class),
    .east_valid             (east_valid),
    .east_data              (east_data),
    .charge                 (charge),
    .multicast_request      (multicast_request)
  );

  // multicast expansion
  fanout #(
    .NUM_BANKS (NUM_BANKS)
  ) u_fanout (
    .clock             (core_clk),
    .reset             (core_reset_fanout),
    .multicast_request (multicast_request),
    .group_write       (group_write),
    .refill            (refill),
    .token_limit       (token_limit),
    .token_ok          (token_ok),
    .expander_full     (expander_full),
    .copy              (copy),
    .copy_ready        (copy_ready)
  );

  // deficit banks
  // each lane sees only its own bank's words: the top decodes the bank of every request into the
  // lane's valid and appends the bank number to the flags that the lane returns
  lane_charge_t [NUM_BANKS-1:0]  lane_charge;
  lane_charge_t [NUM_BANKS-1:0]  lane_copy;
  lane_credit_t [NUM_BANKS-1:0]  lane_credit;
  lane_quantum_t [NUM_BANKS-1:0] lane_quantum;
  lane_flag_t [NUM_BANKS-1:0]    lane_flag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_BANKS-1:0]          lane_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar i = 0; i < NUM_BANKS; i++) begin : g_lane
    assign lane_charge[i].valid = charge.valid && (charge.destination % NUM_BANKS == i);
    assign lane_charge[i].index = charge.destination / NUM_BANKS;
    assign lane_charge[i].class_id = charge.class_id;
    assign lane_charge[i].length_m1 = charge.length_m1;

    assign lane_copy[i].valid = copy[i].valid;
    assign lane_copy[i].index = copy[i].destination / NUM_BANKS;
    assign lane_copy[i].class_id = copy[i].class_id;
    assign lane_copy[i].length_m1 = copy[i].length_m1;

    assign lane_credit[i].valid = credit[i].valid;
    assign lane_credit[i].index = credit[i].destination / NUM_BANKS;
    assign lane_credit[i].class_id = credit[i].class_id;
    assign lane_credit[i].amount = credit[i].amount;

    assign lane_quantum[i].valid = quantum_write.valid && (quantum_write.destination % NUM_BANKS == i);
    assign lane_quantum[i].index = quantum_write.destination / NUM_BANKS;
    assign lane_quantum[i].class_id = quantum_write.class_id;
    assign lane_quantum[i].quantum = quantum_write.quantum;

    assign flag_return[i].valid = lane_flag[i].valid;
    assign flag_return[i].destination = {lane_flag[i].index, 3'(i)};
    assign flag_return[i].class_id = lane_flag[i].class_id;
    assign flag_return[i].credit_ok = lane_flag[i].credit_ok;
    assign flag_return[i].deficit_now = lane_flag[i].deficit_now;
    assign flag_return[i].deficit_next = lane_flag[i].deficit_next;
    assign flag_return[i].round = lane_flag[i].round;
    assign flag_return[i].charge_done = lane_flag[i].charge_done;

    update_lane u_lane (
      .clock         (core_clk),
      .reset         (core_reset_lane[i]),
      .test_enable   (scan_en),
      .charge        (lane_charge[i]),
      .copy          (lane_copy[i]),
      .copy_ready    (copy_ready[i]),
      .credit        (lane_credit[i]),
      .credit_ready  (credit_ready[i]),
      .quantum_write (lane_quantum[i]),
      .class_round   (class_round),
      .round_advance (round_advance),
      .walk_start    (walk_start),
      .flag_return   (lane_flag[i]),
      .lane_full     (lane_full[i]),
      .init_done     (init_done[i]),
      .walk_active   (lane_walk_active[i]),
      .refresh_late  (lane_refresh_late[i]),
      .head_scan       (head_scan[i]),
      .head_scan_first (head_scan_first),
      .spare_in      (1'b0),
      .scan_in       (scan_in[i]),
      .scan_out      (lane_scan_out[i])
    );
  end

  assign banks_ready = &init_done;
  assign walk_active = |lane_walk_active;

  always_comb begin
    refresh_late = '0;
    for (int i = 0; i < NUM_BANKS; i++)
      refresh_late = refresh_late | lane_refresh_late[i];
  end

endmodule
