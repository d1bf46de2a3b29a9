// Bilinear gather of the prior features at each lane result, and the blend into the queue
module bfa_gather #(
  parameter int LANES = 2
) (
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                test_en,

  input  logic [LANES-1:0]    res_valid,
  input  logic [LANES*32-1:0] res_tag,
  input  logic [LANES*16-1:0] res_offset,
  input  logic [LANES*16-1:0] res_cost,

  input  logic                feat_wr_valid,
  input  logic [7:0]          feat_wr_addr,
  input  logic [1023:0]       feat_wr_data,
  output logic                feat_wr_ready,

  output logic [2:0]          tiles_released,

  output logic                oq_valid,
  output logic [255:0]        oq_feat,
  output logic [15:0]         oq_offset,
  output logic [15:0]         oq_cost,
  output logic                oq_frame_end
);

  if (LANES < 1 || LANES > 3) begin : g_lanes_check
    bfa_lanes_value_not_supported u_lanes_value_not_supported ();
  end

  // POSITION OF EACH LANE'S CELL (EDGE 13)

  // Both lanes compute their positions from the lane output registers at once. Lane 1's
  // position register then holds its cell one cycle longer, so the banks see the two
  // gathers of a beat in consecutive cycles. A lane gives one result every five cycles at
  // most, so the two turns never meet.
  typedef struct packed {
    logic        drop;
    logic        last;
    logic        frame_end;
    logic [3:0]  column_even;    // half-index of the column of the even bank
    logic [3:0]  column_odd;
    logic [6:0]  row_even;       // 11 times the half-index of the row of the even bank
    logic [6:0]  row_odd;
    logic [2:0]  frac_x;
    logic        odd_x;
    logic [2:0]  frac_y;
    logic        odd_y;
    logic [7:0]  base;
    logic [15:0] offset;
    logic [15:0] cost;
  } position_t;

  position_t position_d [LANES];
  position_t lane0_position;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [31:0] tag;
    logic [7:0]  column_even;
    logic [7:0]  column_odd;
    logic [7:0]  row_even;
    logic [7:0]  row_odd;
    logic [2:0]  frac_x;
    logic [2:0]  frac_y;
    logic        odd_x;
    logic        odd_y;

    assign tag = res_tag[32*i +: 32];

    bfa_gather_axis #(
      .ROW (1'b0)
    ) u_axis_x (
      .local_index (tag[3:0]),
      .ego         (tag[10:8]),
      .residual    (res_offset[16*i +: 8]),
      .even_half   (column_even),
      .odd_half    (column_odd),
      .frac        (frac_x),
      .odd         (odd_x)
    );

    bfa_gather_axis #(
      .ROW (1'b1)
    ) u_axis_y (
      .local_index (tag[7:4]),
      .ego         (tag[13:11]),
      .residual    (res_offset[16*i + 8 +: 8]),
      .even_half   (row_even),
      .odd_half    (row_odd),
      .frac        (frac_y),
      .odd         (odd_y)
    );

    assign position_d[i] = '{
      drop:        tag[14],
      last:        tag[15],
      frame_end:   tag[16],
      column_even: column_even[3:0],
      column_odd:  column_odd[3:0],
      row_even:    row_even[6:0],
      row_odd:     row_odd[6:0],
      frac_x:      frac_x,
      odd_x:       odd_x,
      frac_y:      frac_y,
      odd_y:       odd_y,
      base:        tag[24:17],
      offset:      res_offset[16*i +: 16],
      cost:        res_cost[16*i +: 16]
    };
  end

  always_ff @(posedge core_clk) begin
    lane0_position <= position_d[0];
  end

  // ISSUE TURNS

  // Lane 0 issues in the cycle after edge 13 and lane 1 in the cycle after edge 14.
  logic      lane0_valid;
  logic      later_turn;                // a lane other than lane 0 issues
  logic      later_read_next;           // a lane other than lane 0 reads in the next turn
  logic      issue_valid;
  position_t issue;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane0_valid <= 1'b0;
    end
    else begin
      lane0_valid <= res_valid[0];
    end
  end

  if (LANES == 2) begin : g_lane1_turn
    position_t lane1_position;
    logic      lane1_clk;
    logic      lane1_loaded;
    logic      lane1_turn;

    bfa_clock_gate u_lane1_gate (
      .clk         (core_clk),
      .enable      (res_valid[1]),
      .test_enable (test_en),
      .gated_clk   (lane1_clk)
    );

    always_ff @(posedge lane1_clk) begin
      lane1_position <= position_d[1];
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        lane1_loaded <= 1'b0;
        lane1_turn <= 1'b0;
      end
      else begin
        lane1_loaded <= res_valid[1];
        lane1_turn <= lane1_loaded;
      end
    end

    assign later_turn = lane1_turn;
    assign issue = lane1_turn ? lane1_position : lane0_position;
    assign later_read_next = lane1_loaded & !lane1_position.drop;
  end
  else if (LANES == 3) begin : g_lane_rotate
    position_t  later_position [1:2];
    logic [2:1] lane_turn;
    logic [2:1] lane_read_next;

    // With three lanes the dispatcher starts the two cells of a beat a cycle apart and no
    // two cells in the same cycle, so every lane issues in the cycle after its result.
    for (genvar i = 1; i < 3; i++) begin : g_later
      position_t position;
      logic      later_clk;

      bfa_clock_gate u_later_gate (
        .clk         (core_clk),
        .enable      (res_valid[i]),
        .test_enable (test_en),
        .gated_clk   (later_clk)
      );

      always_ff @(posedge later_clk) begin
        position <= position_d[i];
      end

      assign later_position[i] = position;
      assign lane_read_next[i] = res_valid[i] & !position_d[i].drop;

      always_ff @(posedge core_clk) begin
        if (!rst_n) begin
          lane_turn[i] <= 1'b0;
        end
        else begin
          lane_turn[i] <= res_valid[i];
        end
      end
    end

    assign later_turn = lane_turn[1] | lane_turn[2];
    assign issue = lane_turn[1] ? later_position[1] : lane_turn[2] ? later_position[2] : lane0_position;
    assign later_read_next = lane_read_next[1] | lane_read_next[2];
  end
  else begin : g_lane0_turn
    assign later_turn = 1'b0;
    assign issue = lane0_position;
    assign later_read_next = 1'b0;
  end

  assign issue_valid = lane0_valid | later_turn;

  // BANK ADDRESSES

  // Bank b reads (base + 11 row + column) mod 256 at its own row and column half-index.
  // The three words meet in one full-adder row ahead of a fast adder.
  logic       issue_read;
  logic [7:0] bank_addr [4];

  assign issue_read = issue_valid & !issue.drop;

  for (genvar b = 0; b < 4; b++) begin : g_bank_addr
    logic [7:0] row_word;
    logic [7:0] column_word;
    logic [7:0] first_sum;
    logic [7:0] first_carry;

    assign row_word = {1'b0, (b >= 2) ? issue.row_odd : issue.row_even};
    assign column_word = {4'd0, (b % 2 == 1) ? issue.column_odd : issue.column_even};
    assign first_sum = issue.base ^ row_word ^ column_word;
    assign first_carry = ((issue.base & row_word) | (issue.base & column_word) | (row_word & column_word)) << 1;

    bfa_gather_adder #(
      .WIDTH (8)
    ) u_addr (
      .in_a (first_sum),
      .in_b (first_carry),
      .sum  (bank_addr[b])
    );
  end

  // CELL FIELDS ALONG THE DATA (EDGES 14 TO 17)

  typedef struct packed {
    logic        drop;
    logic        frame_end;
    logic [2:0]  frac_y;
    logic        odd_y;
    logic [15:0] offset;
    logic [15:0] cost;
  } cell_info_t;

  logic       info_valid [14:17];
  cell_info_t info_q [14:17];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int e = 14; e <= 17; e++) begin
        info_valid[e] <= 1'b0;
      end
    end
    else begin
      info_valid[14] <= issue_valid;
      for (int e = 15; e <= 17; e++) begin
        info_valid[e] <= info_valid[e-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    info_q[14] <= '{
      drop:      issue.drop,
      frame_end: issue.frame_end,
      frac_y:    issue.frac_y,
      odd_y:     issue.odd_y,
      offset:    issue.offset,
      cost:      issue.cost
    };
    for (int e = 15; e <= 17; e++) begin
      info_q[e] <= info_q[e-1];
    end
  end

  // TILE RELEASE

  // A tile is released when its last cell enters the address registers. A loader write
  // seen after that reaches the macros one edge after that read at the earliest.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tiles_released <= '0;
    end
    else if (issue_valid && issue.last) begin
      tiles_released <= tiles_released + 3'd1;
    end
  end

  // FEATURE RING ARBITRATION

  // A loader write takes a cycle in which no gather enters the address registers. The
  // ready is a register of its own, set for the next issue turn, so the loader sees it
  // straight from a flop.
  logic write_take;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      feat_wr_ready <= 1'b1;
    end
    else begin
      feat_wr_ready <= !(res_valid[0] & !res_tag[14]) & !later_read_next;
    end
  end

  assign write_take = feat_wr_valid & feat_wr_ready;

  // MACRO GROUPS (EDGES 14 TO 17)

  logic [383:0] north_interp;
  logic [383:0] south_interp;

  bfa_gather_north u_north (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .rd_valid    (issue_read),
    .rd_addr     ({bank_addr[1], bank_addr[0]}),
    .frac        (issue.frac_x),
    .odd         (issue.odd_x),
    .wr_valid    (write_take),
    .wr_addr     (feat_wr_addr),
    .wr_data     (feat_wr_data[511:0]),
    .interp      (north_interp)
  );

  bfa_gather_south u_south (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .rd_valid    (issue_read),
    .rd_addr     ({bank_addr[3], bank_addr[2]}),
    .frac        (issue.frac_x),
    .odd         (issue.odd_x),
    .wr_valid    (write_take),
    .wr_addr     (feat_wr_addr),
    .wr_data     (feat_wr_data[1023:512]),
    .interp      (south_interp)
  );

  // BLEND (EDGES 18 AND 19)

  bfa_gather_blend u_blend (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .interp_valid   (info_valid[17] & !info_q[17].drop),
    .north_interp   (north_interp),
    .south_interp   (south_interp),
    .cell_valid     (info_valid[17]),
    .cell_drop      (info_q[17].drop),
    .cell_frame_end (info_q[17].frame_end),
    .frac_y         (info_q[17].frac_y),
    .odd_y          (info_q[17].odd_y),
    .cell_offset    (info_q[17].offset),
    .cell_cost      (info_q[17].cost),
    .oq_valid       (oq_valid),
    .oq_feat        (oq_feat),
    .oq_offset      (oq_offset),
    .oq_cost        (oq_cost),
    .oq_frame_end   (oq_frame_end)
  );

endmodule
