module cfg_regs (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   scan_en,
  // data bits above the widest register are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  mcs_pkg::config_write_t config_write,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0][3:0]        class_weight,
  output logic [31:0][15:0]      refill,
  output logic [31:0][23:0]      token_limit,
  output logic [63:0][4:0]       multicast_fanout_class,
  output logic                   grant_enable,
  output logic                   walk_start
);

  import mcs_pkg::*;

  localparam logic [3:0] RESET_WEIGHT = 4'd1;

  logic [CONFIG_ADDRESS_BITS-1:0] address;

  assign address = config_write.address;

  // class weights
  always_ff @(posedge clock)
    for (int c = 0; c < NUM_CLASSES; c++)
      if (reset)
        class_weight[c] <= RESET_WEIGHT;
      else if (config_write.valid & address == WEIGHT_BASE + CONFIG_ADDRESS_BITS'(c))
        class_weight[c] <= config_write.data[WEIGHT_BITS-1:0];

  // fanout-class refill and limit, one clock gate per class
  for (genvar f = 0; f < NUM_FANOUT_CLASSES; f++) begin : g_fanout_class
    logic              write;
    logic              gated_clock;
    logic [15:0]       refill_value;
    logic [23:0]       limit_value;

    assign write = config_write.valid & address == FANOUT_CLASS_BASE + CONFIG_ADDRESS_BITS'(f);

    clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (write | reset),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock)
      if (reset) begin
        refill_value <= '0;
        limit_value <= '0;
      end else begin
        refill_value <= config_write.data[REFILL_BITS-1:0];
        limit_value <= config_write.data[REFILL_BITS +: TOKEN_BITS];
      end

    assign refill[f] = refill_value;
    assign token_limit[f] = limit_value;
  end

  // fanout class of each multicast queue, one clock gate per queue
  for (genvar m = 0; m < NUM_MULTICAST; m++) begin : g_multicast_class
    logic       write;
    logic       gated_clock;
    logic [4:0] class_value;

    assign write = config_write.valid & address == MULTICAST_CLASS_BASE + CONFIG_ADDRESS_BITS'(m);

    clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (write | reset),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock)
      if (reset)
        class_value <= FANOUT_CLASS_BITS'(m);
      else
        class_value <= config_write.data[FANOUT_CLASS_BITS-1:0];

    assign multicast_fanout_class[m] = class_value;
  end

  // global control; bit 1 is reserved and has no flop
  logic global_write;

  assign global_write = config_write.valid & address == GLOBAL_CONTROL_ADDRESS;

  always_ff @(posedge clock)
    if (reset) begin
      grant_enable <= 1'b1;
      walk_start <= 1'b0;
    end else begin
      if (global_write)
        grant_enable <= config_write.data[0];
      walk_start <= global_write;
    end

endmodule
