module credit_intake #(
  parameter int NUM_BANKS = 8
) (
  input  logic                             core_clk,
  input  logic                             fab_clk,
  input  logic                             core_rst_n,
  input  logic                             fab_rst_n,
  input  logic                             scan_mode,
  input  logic                             core_reset,
  input  logic                             fab_reset,
  input  logic                             banks_ready,
  input  logic                             north_valid,
  input  logic [31:0]                      north_data,
  output mcs_pkg::credit_t [NUM_BANKS-1:0] credit,
  input  logic [NUM_BANKS-1:0]             credit_ready
);

  import mcs_pkg::*;

  localparam int BANK_BITS = (NUM_BANKS == 8) ? 3 : 2;

  // each reset is also brought into the other domain; either one holds both FIFO pointers
  logic core_reset_fab;
  logic fab_reset_core;
  logic write_reset;
  logic read_reset;

  reset_sync u_core_reset_fab (
    .clock      (fab_clk),
    .reset_in_n (core_rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (core_reset_fab)
  );

  reset_sync u_fab_reset_core (
    .clock      (core_clk),
    .reset_in_n (fab_rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (fab_reset_core)
  );

  assign write_reset = fab_reset || core_reset_fab;
  assign read_reset = core_reset || fab_reset_core;

  // north input register
  logic        north_valid_q;
  logic [31:0] north_data_q;

  always_ff @(posedge fab_clk) begin
    north_valid_q <= north_valid;
    north_data_q <= north_data;
    if (fab_reset)
      north_valid_q <= 1'b0;
  end

  // clock-domain crossing
  logic        fifo_valid;
  logic [31:0] fifo_data;
  logic        pop;

  credit_fifo #(.WIDTH(32)) u_credit_fifo (
    .write_clock (fab_clk),
    .write_reset (write_reset),
    .write_valid (north_valid_q),
    .write_data  (north_data_q),
    .read_clock  (core_clk),
    .read_reset  (read_reset),
    .read_pop    (pop),
    .read_valid  (fifo_valid),
    .read_data   (fifo_data)
  );

  // one credit a cycle to the lane of its destination; credits popped before the banks are
  // initialized are dropped
  logic [NUM_BANKS-1:0]     out_valid;
  logic [5:0]               out_destination;
  logic [2:0]               out_class;
  logic [22:0]              out_amount;
  logic                     out_free;
  logic [BANK_BITS-1:0]     fifo_lane;
  logic [NUM_BANKS-1:0]     fifo_lane_select;

  assign out_free = (out_valid & ~credit_ready) == '0;
  assign pop = fifo_valid && out_free && !read_reset;
  assign fifo_lane = fifo_data[23 +: BANK_BITS];

  always_comb
    for (int lane = 0; lane < NUM_BANKS; lane++)
      fifo_lane_select[lane] = fifo_lane == BANK_BITS'(lane);

  always_ff @(posedge core_clk) begin
    if (pop) begin
      out_valid <= banks_ready ? fifo_lane_select : '0;
      out_class <= fifo_data[31:29];
      out_destination <= fifo_data[28:23];
      out_amount <= fifo_data[22:0];
    end else if (out_free)
      out_valid <= '0;
    if (core_reset)
      out_valid <= '0;
  end

  always_comb
    for (int lane = 0; lane < NUM_BANKS; lane++) begin
      credit[lane].valid = out_valid[lane];
      credit[lane].destination = out_destination;
      credit[lane].class_id = out_class;
      credit[lane].amount = out_amount;
    end

endmodule
