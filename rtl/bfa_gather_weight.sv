// Shift-and-add form of a bilinear weight from 0 to 8
module bfa_gather_weight (
  input  logic [3:0] weight,
  output logic [6:0] select       // major 1x, 2x, 4x, 8x; minor +1x, -1x, -2x
);

  // Each weight is one power of two plus at most one small correction, so a product
  // becomes two selected terms.
  always_comb begin
    case (weight)
      4'd1:    select = 7'b000_0001;
      4'd2:    select = 7'b000_0010;
      4'd3:    select = 7'b010_0100;
      4'd4:    select = 7'b000_0100;
      4'd5:    select = 7'b001_0100;
      4'd6:    select = 7'b100_1000;
      4'd7:    select = 7'b010_1000;
      4'd8:    select = 7'b000_1000;
      default: select = 7'b000_0000;
    endcase
  end

endmodule
