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
  logic        cell_valid;
  logic [31:0] cell_tag;
  logic [15:0] cell_offset;
  logic [15:0] cell_cost;

  if (LANES == 2) begin : g_lane1
    logic        lane1_valid;
    logic [31:0] lane1_tag;
    logic [15:0] lane1_offset;
    logic [15:0] lane1_cost;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        lane1_valid <= 1'b0;
      end
      else begin
        lane1_valid <= res_valid[1];
      end
    end

    always_ff @(posedge core_clk) begin
      lane1_tag <= res_tag[63:32];
      lane1_offset <= res_offset[31:16];
      lane1_cost <= res_cost[31:16];
    end

    assign cell_valid = res_valid[0] | lane1_valid;
    assign cell_tag = lane1_valid ? lane1_tag : res_tag[31:0];
    assign cell_offset = lane1_valid ? lane1_offset : res_offset[15:0];
    assign cell_cost = lane1_valid ? lane1_cost : res_cost[15:0];
  end
  else begin : g_lane0
    assign cell_valid = res_valid[0];
    assign cell_tag = res_tag[31:0];
    assign cell_offset = res_offset[15:0];
    assign cell_cost = res_cost[15:0];
  end

  // GATHER POSITION

  // px = 8 (x + 3) + efx + res_x, so ix = x + 3 + ((efx + res_x) >>> 3) and fx is the low
  // three bits of efx + res_x.
  logic [7:0] shift_x;
  logic [7:0] shift_y;
  logic [4:0] column;
  logic [4:0] row;
  logic [2:0] frac_x;
  logic [2:0] frac_y;

  assign shift_x = {{5{cell_tag[10]}}, cell_tag[10:8]} + cell_offset[7:0];
  assign shift_y = {{5{cell_tag[13]}}, cell_tag[13:11]} + cell_offset[15:8];
  assign column = {1'b0, cell_tag[3:0]} + 5'd3 + shift_x[7:3];
  assign row = {1'b0, cell_tag[7:4]} + 5'd3 + shift_y[7:3];
  assign frac_x = shift_x[2:0];
  assign frac_y = shift_y[2:0];

  // BANK ADDRESSES AND WEIGHTS

  // The even bank of an axis serves ix when ix is even and ix + 1 otherwise, so its
  // half-index is (ix + 1) >> 1; the odd bank's is ix >> 1. Weights follow the same pick.
  logic [3:0] half_column [2];
  logic [3:0] half_row [2];
  logic [3:0] weight_x [2];
  logic [3:0] weight_y [2];
  logic [7:0] bank_addr [4];

  assign half_column[0] = 4'((column + 5'd1) >> 1);
  assign half_column[1] = column[4:1];
  assign half_row[0] = 4'((row + 5'd1) >> 1);
  assign half_row[1] = row[4:1];

  assign weight_x[0] = column[0] ? {1'b0, frac_x} : 4'd8 - {1'b0, frac_x};
  assign weight_x[1] = column[0] ? 4'd8 - {1'b0, frac_x} : {1'b0, frac_x};
  assign weight_y[0] = row[0] ? {1'b0, frac_y} : 4'd8 - {1'b0, frac_y};
  assign weight_y[1] = row[0] ? 4'd8 - {1'b0, frac_y} : {1'b0, frac_y};

  for (genvar b = 0; b < 4; b++) begin : g_bank_addr
    assign bank_addr[b] = cell_tag[24:17] + 8'(half_row[b >> 1]) * 8'd11 + 8'(half_column[b & 1]);
  end

  // POSITION REGISTERS (EDGE 13)

  logic       pos_read;
  logic       pos_last;
  logic [7:0] pos_addr [4];
  logic [3:0] pos_weight_x [2];

  // Cell fields that ride beside the data to the blend, indexed by the edge that loads them
  typedef struct packed {
    logic        drop;
    logic        frame_end;
    logic [3:0]  weight_north;
    logic [3:0]  weight_south;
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
    pos_addr <= bank_addr;
    pos_weight_x <= weight_x;
    info_q[13] <= '{
      drop:         cell_tag[14],
      frame_end:    cell_tag[16],
      weight_north: weight_y[0],
      weight_south: weight_y[1],
      offset:       cell_offset,
      cost:         cell_cost
    };
    for (int e = 14; e <= 17; e++) begin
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
    else if (info_valid[13] && pos_last) begin
      tiles_released <= tiles_released + 3'd1;
    end
  end

  // FEATURE RING ARBITRATION

  // A loader write takes a cycle in which no gather enters the address registers.
  logic write_take;

  assign feat_wr_ready = !pos_read;
  assign write_take = feat_wr_valid & !pos_read;

  // MACRO GROUPS (EDGES 14 TO 17)

  logic [383:0] north_interp;
  logic [383:0] south_interp;

  bfa_gather_north u_north (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .rd_valid    (pos_read),
    .rd_addr     ({pos_addr[1], pos_addr[0]}),
    .weight      ({pos_weight_x[1], pos_weight_x[0]}),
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
    .rd_addr     ({pos_addr[3], pos_addr[2]}),
    .weight      ({pos_weight_x[1], pos_weight_x[0]}),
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
    .weight_north   (info_q[17].weight_north),
    .weight_south   (info_q[17].weight_south),
    .cell_offset    (info_q[17].offset),
    .cell_cost      (info_q[17].cost),
    .oq_valid       (oq_valid),
    .oq_feat        (oq_feat),
    .oq_offset      (oq_offset),
    .oq_cost        (oq_cost),
    .oq_frame_end   (oq_frame_end)
  );

endmodule
