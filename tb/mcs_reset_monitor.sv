module mcs_reset_monitor (
  input  logic core_rst_n,
  input  logic west_ready,
  input  logic armed,
  output int   violations
);

  timeunit 1ns;
  timeprecision 1ps;

  initial violations = 0;

  // west_ready must fall with core_rst_n, not at the next core_clk edge
  always @(negedge core_rst_n)
    if (armed) begin
      #0.02;
      if (west_ready !== 1'b0) begin
        violations++;
        $display("MISMATCH at %0t: west_ready is %b 20 ps after core_rst_n fell", $realtime, west_ready);
      end
    end

  always @(posedge west_ready)
    if (armed && !core_rst_n) begin
      violations++;
      $display("MISMATCH at %0t: west_ready rose while core_rst_n is low", $realtime);
    end

endmodule
