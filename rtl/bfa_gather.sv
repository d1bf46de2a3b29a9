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

  if (LANES < 1 || LANES > 2) begin : g_lanes_check
    bfa_lanes_value_not_supported u_lanes_value_not_supported ();
  end

  // LANE SELECT

  // Lane 1 waits one register, so the banks see the two gathers of a beat in consecutive
  // cycles. A lane gives one result every five cycles at most, so the two never meet.
  // The lane pick is registered three times over, one copy for each axis and one for the
  // other fields, since the position logic is the tightest path of the unit.
  logic        cell_valid;
  logic [31:0] cell_tag;
  logic [15:0] cell_offset;
  logic [15:0] cell_cost;

  if (LANES == 2) begin : g_lane1
    logic        lane1_valid;
    logic [2:0]  lane1_pick;
    logic [31:0] lane1_tag;
    logic [15:0] lane1_offset;
    logic [15:0] lane1_cost;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        lane1_valid <= 1'b0;
        lane1_pick <= '0;
      end
      else begin
        lane1_valid <= res_valid[1];
        lane1_pick <= {3{res_valid[1]}};
      end
    end

    always_ff @(posedge core_clk) begin
      lane1_tag <= res_tag[63:32];
      lane1_offset <= res_offset[31:16];
      lane1_cost <= res_cost[31:16];
    end

    assign cell_valid = res_valid[0] | lane1_valid;
    assign cell_tag[3:0] = lane1_pick[0] ? lane1_tag[3:0] : res_tag[3:0];
    assign cell_tag[10:8] = lane1_pick[0] ? lane1_tag[10:8] : res_tag[10:8];
    assign cell_offset[7:0] = lane1_pick[0] ? lane1_offset[7:0] : res_offset[7:0];
    assign cell_tag[7:4] = lane1_pick[1] ? lane1_tag[7:4] : res_tag[7:4];
    assign cell_tag[13:11] = lane1_pick[1] ? lane1_tag[13:11] : res_tag[13:11];
    assign cell_offset[15:8] = lane1_pick[1] ? lane1_offset[15:8] : res_offset[15:8];
    assign cell_tag[31:14] = lane1_pick[2] ? lane1_tag[31:14] : res_tag[31:14];
    assign cell_cost = lane1_pick[2] ? lane1_cost : res_cost[15:0];
  end
  else begin : g_lane0
    assign cell_valid = res_valid[0];
    assign cell_tag = res_tag[31:0];
    assign cell_offset = res_offset[15:0];
    assign cell_cost = res_cost[15:0];
  end

  // GATHER POSITION

  logic [7:0] column [2];        // half-index of the even and the odd bank
  logic [7:0] row_offset [2];    // 11 times the half-index of the even and the odd bank
  logic [2:0] frac_x;
  logic [2:0] frac_y;
  logic       odd_x;
  logic       odd_y;

  bfa_gather_axis #(
    .ROW (1'b0)
  ) u_axis_x (
    .local_index (cell_tag[3:0]),
    .ego         (cell_tag[10:8]),
    .residual    (cell_offset[7:0]),
    .even_half   (column[0]),
    .odd_half    (column[1]),
    .frac        (frac_x),
    .odd         (odd_x)
  );

  bfa_gather_axis #(
    .ROW (1'b1)
  ) u_axis_y (
    .local_index (cell_tag[7:4]),
    .ego         (cell_tag[13:11]),
    .residual    (cell_offset[15:8]),
    .even_half   (row_offset[0]),
    .odd_half    (row_offset[1]),
    .frac        (frac_y),
    .odd         (odd_y)
  );

  // POSITION REGISTERS (EDGE 13)

  logic       pos_read;
  logic       pos_last;
  logic [3:0] pos_column [2];
  logic [6:0] pos_row_offset [2];
  logic [2:0] pos_frac_x;
  logic       pos_odd_x;
  logic [7:0] pos_base;

  // Cell fields that ride beside the data to the blend, indexed by the edge that loads them
  typedef struct packed {
    logic        drop;
    logic        frame_end;
    logic [2:0]  frac_y;
    logic        odd_y;
    logic [15:0] offset;
    logic [15:0] cost;
  } cell_info_t;

  logic       info_valid [13:17];
  cell_info_t info_q [13:17];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pos_read <= 1'b0;
      for (int e = 13; e <= 17; e++) begin
        info_valid[e] <= 1'b0;
      end
    end
    else begin
      pos_read <= cell_valid & !cell_tag[14];
      info_valid[13] <= cell_valid;
      for (int e = 14; e <= 17; e++) begin
        info_valid[e] <= info_valid[e-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    pos_last <= cell_tag[15];
    pos_column[0] <= column[0][3:0];
    pos_column[1] <= column[1][3:0];
    pos_row_offset[0] <= row_offset[0][6:0];
    pos_row_offset[1] <= row_offset[1][6:0];
    pos_frac_x <= frac_x;
    pos_odd_x <= odd_x;
    pos_base <= cell_tag[24:17];
    info_q[13] <= '{
      drop:      cell_tag[14],
      frame_end: cell_tag[16],
      frac_y:    frac_y,
      odd_y:     odd_y,
      offset:    cell_offset,
      cost:      cell_cost
    };
    for (int e = 14; e <= 17; e++) begin
      info_q[e] <= info_q[e-1];
    end
  end

  // BANK ADDRESSES

  // Bank b reads (base + 11 row + column) mod 256 at its own row and column half-index.
  logic [7:0] bank_addr [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank_addr
    assign bank_addr[b] = pos_base + {1'b0, pos_row_offset[b >> 1]} + {4'd0, pos_column[b & 1]};
  end

  // TILE RELEASE

  // A tile is released when its last cell enters the address registers. A loader write
  // seen after that reaches the macros one edge after that read at the earliest.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tiles_released <= '0;
    end
    else if (info_valid[13] && pos_last) begin
      tiles_released <= tiles_released + 3'd1;
    end
  end

  // FEATURE RING ARBITRATION

  // A loader write takes a cycle in which no gather enters the address registers. The
  // ready is a register of its own, so the loader sees it straight from a flop.
  logic write_take;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      feat_wr_ready <= 1'b1;
    end
    else begin
      feat_wr_ready <= !cell_valid | cell_tag[14];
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
    .rd_valid    (pos_read),
    .rd_addr     ({bank_addr[1], bank_addr[0]}),
    .frac        (pos_frac_x),
    .odd         (pos_odd_x),
    .wr_valid    (write_take),
    .wr_addr     (feat_wr_addr),
    .wr_data     (feat_wr_data[511:0]),
    .interp      (north_interp)
  );

  bfa_gather_south u_south (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .rd_valid    (pos_read),
    .rd_addr     ({bank_addr[3], bank_addr[2]}),
    .frac        (pos_frac_x),
    .odd         (pos_odd_x),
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
