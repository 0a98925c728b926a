module reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out
);

  logic stage1;
  logic stage2;

  // both stages clear at once when reset_in_n falls and release two edges after it rises
  always_ff @(posedge clock or negedge reset_in_n)
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end

  // the tester drives the reset directly in scan mode
  assign reset_out = scan_mode ? !reset_in_n : !stage2;

endmodule
