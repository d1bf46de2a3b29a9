// Four-to-two carry-save compressor of two full-adder rows
module bfa_gather_compress #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic [WIDTH-1:0] in_c,
  input  logic [WIDTH-1:0] in_d,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-1:0] first_carry;

  assign first_sum = in_a ^ in_b ^ in_c;
  assign first_carry = ((in_a & in_b) | (in_a & in_c) | (in_b & in_c)) << 1;
  assign sum = first_sum ^ first_carry ^ in_d;
  assign carry = ((first_sum & first_carry) | (first_sum & in_d) | (first_carry & in_d)) << 1;

endmodule
