// Cost store of the 25 window scores and the neighbours of the best offset
module bfa_lane_store (
  input  logic               clk,
  input  logic               test_enable,
  input  logic [4:0]         load_row,    // one-hot row in the score register
  input  logic [94:0]        row_score,
  input  logic [24:0]        best_place,  // one-hot, bit 5*row+col
  output logic signed [18:0] x_minus,
  output logic signed [18:0] x_plus,
  output logic signed [18:0] y_minus,
  output logic signed [18:0] y_plus
);

  logic [94:0] cost [5];

  // ROW REGISTERS
  for (genvar r = 0; r < 5; r++) begin : g_row
    logic        row_clk;
    logic [94:0] stored;

    bfa_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_row[r]),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored <= row_score;
    end

    assign cost[r] = stored;
  end

  // NEIGHBOURS
  // Each neighbour is one flat AND-OR over the store, selected by the best place shifted one step.
  // This keeps the select fanout and depth low ahead of the fit adders.
  always_comb begin
    x_minus = '0;
    x_plus = '0;
    y_minus = '0;
    y_plus = '0;
    for (int r = 0; r < 5; r++) begin
      for (int c = 0; c < 5; c++) begin
        if (c < 4) begin
          x_minus = x_minus | (cost[r][19*c +: 19] & {19{best_place[5*r + c + 1]}});
        end
        if (c > 0) begin
          x_plus = x_plus | (cost[r][19*c +: 19] & {19{best_place[5*r + c - 1]}});
        end
        if (r < 4) begin
          y_minus = y_minus | (cost[r][19*c +: 19] & {19{best_place[5*r + c + 5]}});
        end
        if (r > 0) begin
          y_plus = y_plus | (cost[r][19*c +: 19] & {19{best_place[5*r + c - 5]}});
        end
      end
    end
  end

endmodule
