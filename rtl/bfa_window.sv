// Window store: active window, staging column pairs, turn buffer and lane row feed.
module bfa_window #(
  parameter int LANES = 2
) (
  input  logic                 core_clk,
  input  logic                 test_en,

  input  logic [255:0]         rd_data,
  input  logic                 fill_active,     // active window takes ring data
  input  logic [17:0]          fill_en,         // window row * 3 + column group
  input  logic [7:0]           stage_en,        // staging pair * 4 + quad row offset
  input  logic [9:0]           turn_en,         // turn row * 5 + column
  input  logic                 turn_odd,        // turn buffer for the end of an odd strip

  input  logic                 shift_take,
  input  logic                 shift_up,
  input  logic                 shift_left,
  input  logic [3:0]           stage_sel,       // pair 0 low, pair 0 high, pair 1 low, pair 1 high

  input  logic                 feed_en,
  input  logic [LANES*6-1:0]   row_sel,
  input  logic [1:0]           late_row,        // row 4 or 5 as before the last shift
  input  logic [LANES-1:0]     lane_late,       // lane takes that row
  output logic [LANES*320-1:0] lane_win_row
);

  wire  [63:0] win       [6][5];
  wire  [63:0] stage_lo  [2][6];
  wire  [63:0] stage_hi  [2][6];
  wire  [63:0] turn_buf  [2][5];
  logic [63:0] edge_col  [6];

  // RING DATA BANKS
  logic [63:0] bank [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank[b] = rd_data[64*b +: 64];
  end

  // STAGING PAIRS
  for (genvar p = 0; p < 2; p++) begin : g_stage
    for (genvar q = 0; q < 4; q++) begin : g_quad
      logic stage_clk;

      bfa_clock_gate u_cg (
        .clk         (core_clk),
        .enable      (stage_en[4*p + q]),
        .test_enable (test_en),
        .gated_clk   (stage_clk)
      );

      // Quad row offset q covers window rows 2q-1 and 2q.
      for (genvar s = (q == 0 ? 0 : 2*q - 1); s <= (q == 3 ? 5 : 2*q); s++) begin : g_row
        logic [63:0] low_word;
        logic [63:0] high_word;

        always_ff @(posedge stage_clk) begin
          low_word  <= bank[(s % 2 == 1) ? 0 : 2];
          high_word <= bank[(s % 2 == 1) ? 1 : 3];
        end

        assign stage_lo[p][s] = low_word;
        assign stage_hi[p][s] = high_word;
      end
    end
  end

  // TURN BUFFER
  for (genvar t = 0; t < 2; t++) begin : g_turn
    for (genvar c = 0; c < 5; c++) begin : g_col
      logic        turn_clk;
      logic        take_low;
      logic [63:0] word;

      bfa_clock_gate u_cg (
        .clk         (core_clk),
        .enable      (turn_en[5*t + c]),
        .test_enable (test_en),
        .gated_clk   (turn_clk)
      );

      assign take_low = ((c % 2) == 1) == turn_odd;

      always_ff @(posedge turn_clk) begin
        word <= take_low ? bank[(t == 0) ? 2 : 0] : bank[(t == 0) ? 3 : 1];
      end

      assign turn_buf[t][c] = word;
    end
  end

  // ENTERING COLUMN
  for (genvar a = 0; a < 6; a++) begin : g_edge
    assign edge_col[a] = ({64{stage_sel[0]}} & stage_lo[0][a])
                       | ({64{stage_sel[1]}} & stage_hi[0][a])
                       | ({64{stage_sel[2]}} & stage_lo[1][a])
                       | ({64{stage_sel[3]}} & stage_hi[1][a]);
  end

  // ACTIVE WINDOW
  for (genvar a = 0; a < 6; a++) begin : g_win_row
    for (genvar g = 0; g < 3; g++) begin : g_group
      logic win_clk;

      bfa_clock_gate u_cg (
        .clk         (core_clk),
        .enable      (shift_take || fill_en[3*a + g]),
        .test_enable (test_en),
        .gated_clk   (win_clk)
      );

      for (genvar c = (g == 0 ? 0 : 2*g - 1); c <= 2*g; c++) begin : g_col
        logic [63:0] fill_word;
        logic [63:0] up_word;
        logic [63:0] left_word;
        logic [63:0] right_word;
        logic [63:0] word;

        // Ring bank of region cell (c + 1, a + 1) at the first window of a tile
        assign fill_word  = bank[((a % 2 == 0) ? 2 : 0) + ((c % 2 == 0) ? 1 : 0)];
        assign up_word    = (a < 4) ? win[(a + 2) % 6][c] : turn_buf[a % 2][c];
        assign left_word  = (c < 4) ? win[a][(c + 1) % 5] : edge_col[a];
        assign right_word = (c > 0) ? win[a][(c + 4) % 5] : edge_col[a];

        always_ff @(posedge win_clk) begin
          if (fill_active) begin
            word <= fill_word;
          end else if (shift_up) begin
            word <= up_word;
          end else if (shift_left) begin
            word <= left_word;
          end else begin
            word <= right_word;
          end
        end

        assign win[a][c] = word;
      end
    end
  end

  // LATE ROWS
  logic [319:0] late_word;

  if (LANES < 3) begin : g_no_late
    assign late_word = '0;
  end else begin : g_late
    logic        keep_clk;
    logic        moved_up;
    logic        moved_left;
    logic [63:0] gone [4:5];                // column that the last shift dropped

    // Only rows 4 and 5 are read after a shift, and only until the next one, so the
    // dropped column is kept for those two rows and the rest comes from the moved window.
    bfa_clock_gate u_cg_keep (
      .clk         (core_clk),
      .enable      (shift_take),
      .test_enable (test_en),
      .gated_clk   (keep_clk)
    );

    always_ff @(posedge keep_clk) begin
      moved_up   <= shift_up;
      moved_left <= shift_left;
      for (int a = 4; a <= 5; a++) begin
        gone[a] <= shift_left ? win[a][0] : win[a][4];
      end
    end

    always_comb begin
      late_word = '0;
      for (int a = 4; a <= 5; a++) begin
        late_word = late_word
                  | ({320{late_row[a-4] && moved_up}}
                     & {win[a-2][4], win[a-2][3], win[a-2][2], win[a-2][1], win[a-2][0]})
                  | ({320{late_row[a-4] && !moved_up && moved_left}}
                     & {win[a][3], win[a][2], win[a][1], win[a][0], gone[a]})
                  | ({320{late_row[a-4] && !moved_up && !moved_left}}
                     & {gone[a], win[a][4], win[a][3], win[a][2], win[a][1]});
      end
    end
  end

  // LANE ROW FEED
  logic feed_clk;

  bfa_clock_gate u_cg_feed (
    .clk         (core_clk),
    .enable      (feed_en),
    .test_enable (test_en),
    .gated_clk   (feed_clk)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [319:0] row_mux;

    always_comb begin
      row_mux = {320{lane_late[i]}} & late_word;
      for (int a = 0; a < 6; a++) begin
        row_mux = row_mux | ({320{row_sel[6*i + a]}}
                             & {win[a][4], win[a][3], win[a][2], win[a][1], win[a][0]});
      end
    end

    always_ff @(posedge feed_clk) begin
      lane_win_row[320*i +: 320] <= row_mux;
    end
  end

endmodule
