// Gather position along one axis: bank half-indexes, fraction and index parity
module bfa_gather_axis #(
  parameter bit ROW = 1'b0                // give 11 times the half-index, for rows
) (
  input  logic [3:0] local_index,        // x or y of the cell in its tile
  input  logic [2:0] ego,                // ego fraction, signed
  input  logic [7:0] residual,           // res in 1/8 cell, signed, -20 to 20
  output logic [7:0] even_half,          // half-index served by the even bank
  output logic [7:0] odd_half,           // half-index served by the odd bank
  output logic [2:0] frac,
  output logic       odd                 // the index ix is odd
);

  // The position is 8 (local + 3) + ego + residual, so ix = local + j with
  // j = 3 + (residual >>> 3) + c, where c = (ego + residual[2:0]) >>> 3 is -1, 0 or 1.
  // The half-indexes (local + m) >> 1 are formed from the tag alone, and the late residual
  // only picks among them: first by its coarse part for each c, then by c.
  logic [4:0] low;                       // ego + residual[2:0], signed
  logic [2:0] coarse;                    // residual >>> 3
  logic [7:0] candidate [8];
  logic [7:0] odd_pick [3];
  logic [7:0] even_pick [3];

  assign low = {{2{ego[2]}}, ego} + {2'b00, residual[2:0]};
  assign coarse = residual[5:3];
  assign frac = low[2:0];
  assign odd = local_index[0] ^ !coarse[0] ^ low[3];

  for (genvar m = 0; m < 8; m++) begin : g_candidate
    logic [3:0] half;

    assign half = 4'(({1'b0, local_index} + 5'(m)) >> 1);
    assign candidate[m] = ROW ? 8'(half) * 8'd11 : 8'(half);
  end

  for (genvar k = 0; k < 3; k++) begin : g_pick
    assign odd_pick[k] = candidate[3'(coarse + 3'(2 + k))];
    assign even_pick[k] = candidate[3'(coarse + 3'(3 + k))];
  end

  always_comb begin
    case (low[4:3])
      2'b11: begin
        odd_half = odd_pick[0];
        even_half = even_pick[0];
      end
      2'b01: begin
        odd_half = odd_pick[2];
        even_half = even_pick[2];
      end
      default: begin
        odd_half = odd_pick[1];
        even_half = even_pick[1];
      end
    endcase
  end

endmodule
