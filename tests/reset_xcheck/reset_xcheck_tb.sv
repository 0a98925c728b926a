module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic        west_valid = 1'bx;
  logic [63:0] west_data = 'x;
  logic        north_valid = 1'bx;
  logic [31:0] north_data = 'x;
  logic        scan_en = 1'bx;
  logic        scan_mode = 1'bx;
  logic [8:0]  scan_in = 'x;
  wire         west_ready;
  wire         east_valid;
  wire  [47:0] east_data;
  wire  [8:0]  scan_out;

  mcs_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .fab_clk     (fab_clk),
    .fab_rst_n   (fab_rst_n),
    .west_valid  (west_valid),
    .west_data   (west_data),
    .west_ready  (west_ready),
    .east_valid  (east_valid),
    .east_data   (east_data),
    .north_valid (north_valid),
    .north_data  (north_data),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #0.5555 core_clk = ~core_clk;
  always #0.625 fab_clk = ~fab_clk;

  integer errors = 0;
  integer checks = 0;

  task check(input [8*24-1:0] when);
    begin
      checks = checks + 1;
      if ((^west_ready === 1'bx) || (^east_valid === 1'bx) || (^scan_out === 1'bx)) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("unknown control output %0s at %0t: west_ready %b east_valid %b scan_out %b",
                   when, $realtime, west_ready, east_valid, scan_out);
      end
    end
  endtask

  initial begin
    // the bad case samples before any clock edge has let the reset act
    if ($test$plusargs("sample_before_reset")) begin
      #0.1;
      check("before reset");
    end

    repeat (10) @(posedge core_clk);
    #0.1;
    check("in reset");

    // release with the valid inputs low and the data inputs still unknown
    #0.2;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    west_valid = 1'b0;
    north_valid = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    repeat (150) begin
      @(posedge core_clk);
      #0.1;
      check("after reset");
    end
    if (west_ready !== 1'b1) begin
      errors = errors + 1;
      $display("west_ready is %b 150 cycles after reset", west_ready);
    end

    if (errors == 0)
      $display("XCHECK PASS %0d checks", checks);
    else
      $display("XCHECK FAIL %0d of %0d checks", errors, checks);
    $finish;
  end

endmodule
