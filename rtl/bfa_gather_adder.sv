// Parallel-prefix adder of two words, for the short carry paths of the gather
module bfa_gather_adder #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  output logic [WIDTH-1:0] sum
);

  function automatic int level_count(int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(WIDTH);

  // Kogge-Stone tree: level l joins each group with the one 2^l bits below it.
  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];

  assign generate_bits[0] = in_a & in_b;
  assign propagate_bits[0] = in_a ^ in_b;

  for (genvar l = 1; l <= LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << (l - 1))) begin : g_join
        assign generate_bits[l][i] = generate_bits[l-1][i]
                                   | (propagate_bits[l-1][i] & generate_bits[l-1][i - (1 << (l - 1))]);
        assign propagate_bits[l][i] = propagate_bits[l-1][i] & propagate_bits[l-1][i - (1 << (l - 1))];
      end
      else begin : g_pass
        assign generate_bits[l][i] = generate_bits[l-1][i];
        assign propagate_bits[l][i] = propagate_bits[l-1][i];
      end
    end
  end

  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
