// The two terms of a signed value times a weight in shift-and-add form
module bfa_gather_term #(
  parameter int IN_WIDTH = 8,
  parameter int OUT_WIDTH = 12
) (
  input  logic [IN_WIDTH-1:0]  value,
  input  logic [4:0]           select,
  output logic [OUT_WIDTH-1:0] major,
  output logic [OUT_WIDTH-1:0] minor
);

  logic [OUT_WIDTH-1:0] wide;

  assign wide = OUT_WIDTH'(signed'(value));

  // A negative minor term is the inverted value. Its +1 goes into bit 0 of the major
  // term, which is zero there.
  assign major = ({OUT_WIDTH{select[0]}} & (wide << 2))
               | ({OUT_WIDTH{select[1]}} & (wide << 3))
               | OUT_WIDTH'(select[4]);
  assign minor = ({OUT_WIDTH{select[2]}} & wide)
               | ({OUT_WIDTH{select[3]}} & (wide << 1))
               | ({OUT_WIDTH{select[4]}} & ~wide);

endmodule
