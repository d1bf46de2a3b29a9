// Running maximum over the window rows, ties to the first offset in raster order
module bfa_lane_argmax (
  input  logic               clk,
  input  logic               first,       // row 0 of a cell in the score register
  input  logic [4:0]         row_select,  // one-hot row in the score register
  input  logic [94:0]        row_score,
  output logic signed [18:0] best_score,
  output logic [24:0]        best_place,  // one-hot, bit 5*row+col
  output logic [4:0]         best_col,    // one-hot, dx = -2 at bit 0
  output logic [4:0]         best_row     // one-hot, dy = -2 at bit 0
);

  logic signed [18:0] candidate [6];
  logic [5:0]         ahead [6];
  logic [5:0]         win;
  logic [18:0]        next_score;

  // Candidate 0 is the best of the earlier rows, so it keeps its place on a tie.
  always_comb begin
    candidate[0] = best_score;
    for (int c = 0; c < 5; c++) begin
      candidate[c + 1] = row_score[19*c +: 19];
    end
  end

  // PAIRWISE ORDER
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      ahead[i] = '0;
      for (int j = i + 1; j < 6; j++) begin
        ahead[i][j] = candidate[i] >= candidate[j];
      end
    end
    if (first) begin
      ahead[0] = '0;
    end
  end

  // WINNER
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      win[i] = 1'b1;
      for (int j = 0; j < 6; j++) begin
        if (j > i) begin
          win[i] = win[i] & ahead[i][j];
        end
        if (j < i) begin
          win[i] = win[i] & !ahead[j][i];
        end
      end
    end
  end

  always_comb begin
    next_score = '0;
    for (int i = 0; i < 6; i++) begin
      next_score = next_score | (candidate[i] & {19{win[i]}});
    end
  end

  always_ff @(posedge clk) begin
    best_score <= next_score;
    if (!win[0]) begin
      for (int r = 0; r < 5; r++) begin
        best_place[5*r +: 5] <= win[5:1] & {5{row_select[r]}};
      end
    end
  end

  always_comb begin
    best_col = '0;
    for (int r = 0; r < 5; r++) begin
      best_col = best_col | best_place[5*r +: 5];
      best_row[r] = |best_place[5*r +: 5];
    end
  end

endmodule
