// Correlation lane: window scores, best offset and subpixel residual of one cell
module bfa_lane (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         cell_valid,
  input  logic [63:0]  cell_emb,
  input  logic [31:0]  cell_tag,
  input  logic [319:0] win_row,
  output logic         res_valid,
  output logic [31:0]  res_tag,
  output logic [15:0]  res_offset,
  output logic [15:0]  res_cost
);

  logic               reset_n;
  logic [9:0]         valid_pipe;   // bit k: cell k edges past the input register
  logic               cell_clk;
  logic               tag_mid_clk;
  logic               tag_out_clk;
  logic [63:0]        emb_q;
  logic [31:0]        tag_q;
  logic [31:0]        tag_mid;
  logic [319:0]       row_q;
  logic [94:0]        row_score;
  logic signed [18:0] best_score;
  logic [24:0]        best_place;
  logic [4:0]         best_col;
  logic [4:0]         best_row;
  logic signed [18:0] x_minus;
  logic signed [18:0] x_plus;
  logic signed [18:0] y_minus;
  logic signed [18:0] y_plus;
  logic signed [3:0]  sub_x;
  logic signed [3:0]  sub_y;
  logic signed [16:0] cost_wide;
  logic [15:0]        cost_fit;
  logic [15:0]        cost_quotient;
  logic signed [2:0]  best_dx;
  logic signed [2:0]  best_dy;
  logic signed [2:0]  dx_fit;
  logic signed [2:0]  dy_fit;
  logic signed [2:0]  dx_quotient;
  logic signed [2:0]  dy_quotient;

  assign scan_out = '0;

  // INPUT REGISTERS
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
    row_q <= win_row;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      valid_pipe <= '0;
      res_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[8:0], cell_valid};
      res_valid <= valid_pipe[9];
    end
  end

  bfa_clock_gate u_cell_gate (
    .clk         (core_clk),
    .enable      (cell_valid),
    .test_enable (scan_en),
    .gated_clk   (cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    emb_q <= cell_emb;
    tag_q <= cell_tag;
  end

  // TAG
  // The next cell may reload the input tag five edges later, so the tag moves to a middle register first.
  bfa_clock_gate u_tag_mid_gate (
    .clk         (core_clk),
    .enable      (valid_pipe[4]),
    .test_enable (scan_en),
    .gated_clk   (tag_mid_clk)
  );

  always_ff @(posedge tag_mid_clk) begin
    tag_mid <= tag_q;
  end

  bfa_clock_gate u_tag_out_gate (
    .clk         (core_clk),
    .enable      (valid_pipe[9]),
    .test_enable (scan_en),
    .gated_clk   (tag_out_clk)
  );

  always_ff @(posedge tag_out_clk) begin
    res_tag <= tag_mid;
  end

  // SCORES
  for (genvar dx = 0; dx < 5; dx++) begin : g_dot
    bfa_lane_dot u_dot (
      .clk   (core_clk),
      .emb   (emb_q),
      .prior (row_q[64*dx +: 64]),
      .score (row_score[19*dx +: 19])
    );
  end

  // BEST OFFSET
  bfa_lane_argmax u_argmax (
    .clk        (core_clk),
    .first      (valid_pipe[2]),
    .row_select (valid_pipe[6:2]),
    .row_score  (row_score),
    .best_score (best_score),
    .best_place (best_place),
    .best_col   (best_col),
    .best_row   (best_row)
  );

  bfa_lane_store u_store (
    .clk         (core_clk),
    .test_enable (scan_en),
    .load_row    (valid_pipe[6:2]),
    .row_score   (row_score),
    .best_place  (best_place),
    .x_minus     (x_minus),
    .x_plus      (x_plus),
    .y_minus     (y_minus),
    .y_plus      (y_plus)
  );

  // SUBPIXEL FIT
  bfa_lane_fit u_fit_x (
    .clk           (core_clk),
    .center        (best_score),
    .minus         (x_minus),
    .plus          (x_plus),
    .border        (best_col[0] | best_col[4]),
    .sub           (sub_x)
  );

  bfa_lane_fit u_fit_y (
    .clk           (core_clk),
    .center        (best_score),
    .minus         (y_minus),
    .plus          (y_plus),
    .border        (best_row[0] | best_row[4]),
    .sub           (sub_y)
  );

  // COST AND INTEGER OFFSET
  // Scores never fall below -130,048, so only the upper bound can saturate.
  always_comb begin
    cost_wide = 17'(best_score >>> 2);
    best_dx = '0;
    best_dy = '0;
    for (int k = 0; k < 5; k++) begin
      if (best_col[k]) begin
        best_dx = 3'(k - 2);
      end
      if (best_row[k]) begin
        best_dy = 3'(k - 2);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    cost_fit <= (cost_wide > 17'sd32767) ? 16'h7fff : cost_wide[15:0];
    dx_fit <= best_dx;
    dy_fit <= best_dy;
    cost_quotient <= cost_fit;
    dx_quotient <= dx_fit;
    dy_quotient <= dy_fit;
  end

  // OUTPUT REGISTERS
  always_ff @(posedge core_clk) begin
    res_cost <= cost_quotient;
    res_offset[15:8] <= {{2{dy_quotient[2]}}, dy_quotient, 3'b000} + {{4{sub_y[3]}}, sub_y};
    res_offset[7:0] <= {{2{dx_quotient[2]}}, dx_quotient, 3'b000} + {{4{sub_x[3]}}, sub_x};
  end

endmodule
