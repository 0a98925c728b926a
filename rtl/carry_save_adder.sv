module carry_save_adder #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-2:0] majority;

  // the top carry leaves the word, so arithmetic is modulo two to the width
  assign sum = a ^ b ^ c;
  assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

  // the carry word is weighted by two, so its free low bit takes the carry in
  assign carry = {majority, carry_in};

endmodule
