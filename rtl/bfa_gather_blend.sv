// Transport of the two group results, y interpolation and rounding into the queue
module bfa_gather_blend (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         interp_valid,     // group results of a read, edge 17
  input  logic [383:0] north_interp,
  input  logic [383:0] south_interp,

  input  logic         cell_valid,       // cell fields, edge 17
  input  logic         cell_drop,
  input  logic         cell_frame_end,
  input  logic [3:0]   weight_north,
  input  logic [3:0]   weight_south,
  input  logic [15:0]  cell_offset,
  input  logic [15:0]  cell_cost,

  output logic         oq_valid,
  output logic [255:0] oq_feat,
  output logic [15:0]  oq_offset,
  output logic [15:0]  oq_cost,
  output logic         oq_frame_end
);

  localparam logic [15:0] DROP_COST = 16'h8000;

  // TRANSPORT REGISTERS (EDGE 18)

  logic [383:0] north_q;
  logic [383:0] south_q;
  logic         transport_clk;

  bfa_clock_gate u_transport_gate (
    .clk         (core_clk),
    .enable      (interp_valid),
    .test_enable (test_en),
    .gated_clk   (transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    north_q <= north_interp;
    south_q <= south_interp;
  end

  // CELL FIELDS (EDGE 18)

  // One copy of the y selects for each eight channels keeps their fanout low.
  logic        valid_q;
  logic        drop_q;
  logic        frame_end_q;
  logic [15:0] offset_q;
  logic [15:0] cost_q;
  logic [6:0]  north_select_d;
  logic [6:0]  south_select_d;
  logic [6:0]  north_select_q [4];
  logic [6:0]  south_select_q [4];

  bfa_gather_weight u_north_weight (
    .weight (weight_north),
    .select (north_select_d)
  );

  bfa_gather_weight u_south_weight (
    .weight (weight_south),
    .select (south_select_d)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end
    else begin
      valid_q <= cell_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    drop_q <= cell_drop;
    frame_end_q <= cell_frame_end;
    offset_q <= cell_offset;
    cost_q <= cell_cost;
    for (int s = 0; s < 4; s++) begin
      north_select_q[s] <= north_select_d;
      south_select_q[s] <= south_select_d;
    end
  end

  // Y INTERPOLATION AND ROUNDING (EDGE 19)

  // The weights add up to 64, so bits 13:6 of the rounded sum hold the INT8 result.
  logic [255:0] feat_d;
  logic         feat_clk;

  for (genvar c = 0; c < 32; c++) begin : g_channel
    logic [15:0] north_major;
    logic [15:0] north_minor;
    logic [15:0] south_major;
    logic [15:0] south_minor;
    logic [15:0] sum;

    bfa_gather_term #(
      .IN_WIDTH  (12),
      .OUT_WIDTH (16)
    ) u_north_term (
      .value  (north_q[12*c +: 12]),
      .select (north_select_q[c / 8]),
      .major  (north_major),
      .minor  (north_minor)
    );

    bfa_gather_term #(
      .IN_WIDTH  (12),
      .OUT_WIDTH (16)
    ) u_south_term (
      .value  (south_q[12*c +: 12]),
      .select (south_select_q[c / 8]),
      .major  (south_major),
      .minor  (south_minor)
    );

    assign sum = north_major + north_minor + south_major + south_minor + 16'd32;
    assign feat_d[8*c +: 8] = drop_q ? 8'd0 : sum[13:6];
  end

  bfa_clock_gate u_feat_gate (
    .clk         (core_clk),
    .enable      (valid_q),
    .test_enable (test_en),
    .gated_clk   (feat_clk)
  );

  always_ff @(posedge feat_clk) begin
    oq_feat <= feat_d;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      oq_valid <= 1'b0;
    end
    else begin
      oq_valid <= valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    oq_offset <= drop_q ? 16'd0 : offset_q;
    oq_cost <= drop_q ? DROP_COST : cost_q;
    oq_frame_end <= frame_end_q;
  end

endmodule
