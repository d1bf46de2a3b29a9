// Cost store of the 25 window scores and the neighbours of the best offset
module bfa_lane_store (
  input  logic               clk,
  input  logic               test_enable,
  input  logic [4:0]         load_row,    // one-hot row in the score register
  input  logic [94:0]        row_score,
  input  logic [4:0]         best_col,
  input  logic [4:0]         best_row,
  output logic signed [18:0] x_minus,
  output logic signed [18:0] x_plus,
  output logic signed [18:0] y_minus,
  output logic signed [18:0] y_plus
);

  logic [94:0] cost [5];
  logic [18:0] row_pick [5];  // best row, one score per column
  logic [18:0] col_pick [5];  // best column, one score per row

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

  // BEST ROW AND COLUMN
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      row_pick[k] = '0;
      col_pick[k] = '0;
    end
    for (int r = 0; r < 5; r++) begin
      for (int c = 0; c < 5; c++) begin
        row_pick[c] = row_pick[c] | (cost[r][19*c +: 19] & {19{best_row[r]}});
        col_pick[r] = col_pick[r] | (cost[r][19*c +: 19] & {19{best_col[c]}});
      end
    end
  end

  // NEIGHBOURS
  always_comb begin
    x_minus = '0;
    x_plus = '0;
    y_minus = '0;
    y_plus = '0;
    for (int k = 1; k < 5; k++) begin
      x_minus = x_minus | (row_pick[k - 1] & {19{best_col[k]}});
      y_minus = y_minus | (col_pick[k - 1] & {19{best_row[k]}});
    end
    for (int k = 0; k < 4; k++) begin
      x_plus = x_plus | (row_pick[k + 1] & {19{best_col[k]}});
      y_plus = y_plus | (col_pick[k + 1] & {19{best_row[k]}});
    end
  end

endmodule
