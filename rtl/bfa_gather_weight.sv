// Shift-and-add form of the bilinear weight of one bank
module bfa_gather_weight (
  input  logic [2:0] frac,        // fraction of the position, 0 to 7
  input  logic       far,         // the bank serves index + 1: weight frac, else 8 - frac
  output logic [4:0] select       // major 4x, 8x; minor +1x, +2x, -1x
);

  // Each weight is 0, 4 or 8 plus a correction of -1, 0, 1 or 2, so a product becomes
  // two selected terms.
  logic [3:0] weight;

  assign weight = far ? {1'b0, frac} : 4'd8 - {1'b0, frac};

  always_comb begin
    case (weight)
      4'd1:    select = 5'b0_0100;
      4'd2:    select = 5'b0_1000;
      4'd3:    select = 5'b1_0001;
      4'd4:    select = 5'b0_0001;
      4'd5:    select = 5'b0_0101;
      4'd6:    select = 5'b0_1001;
      4'd7:    select = 5'b1_0010;
      4'd8:    select = 5'b0_0010;
      default: select = 5'b0_0000;
    endcase
  end

endmodule
