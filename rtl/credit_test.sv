module credit_test (
  input  logic signed [23:0] balance,
  output logic               credit_ok
);

  assign credit_ok = balance > 24'sd0;

endmodule
