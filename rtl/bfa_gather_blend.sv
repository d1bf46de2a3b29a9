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
  input  logic [2:0]   frac_y,
  input  logic         odd_y,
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

  // The north group holds the even rows. A drop cell gets no weight at all, so its terms
  // are zero. One copy of the selects for each four channels keeps their fanout low.
  logic        valid_q;
  logic        drop_q;
  logic        frame_end_q;
  logic [15:0] offset_q;
  logic [15:0] cost_q;
  logic [4:0]  north_select_d;
  logic [4:0]  south_select_d;
  logic [4:0]  north_select_q [8];
  logic [4:0]  south_select_q [8];

  bfa_gather_weight u_north_weight (
    .frac   (frac_y),
    .far    (odd_y),
    .select (north_select_d)
  );

  bfa_gather_weight u_south_weight (
    .frac   (frac_y),
    .far    (!odd_y),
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
    for (int i = 0; i < 8; i++) begin
      north_select_q[i] <= cell_drop ? '0 : north_select_d;
      south_select_q[i] <= cell_drop ? '0 : south_select_d;
    end
  end

  // Y INTERPOLATION (EDGE 19)

  // The four terms are registered as a sum and a carry word. Only bits 13:0 count, since
  // the weights add up to 64 and the result is INT8.
  logic [447:0] sum_d;
  logic [447:0] carry_d;
  logic [447:0] sum_q;
  logic [447:0] carry_q;
  logic         interp_clk;

  for (genvar c = 0; c < 32; c++) begin : g_channel
    logic [13:0] north_major;
    logic [13:0] north_minor;
    logic [13:0] south_major;
    logic [13:0] south_minor;

    bfa_gather_term #(
      .IN_WIDTH  (12),
      .OUT_WIDTH (14)
    ) u_north_term (
      .value  (north_q[12*c +: 12]),
      .select (north_select_q[c / 4]),
      .major  (north_major),
      .minor  (north_minor)
    );

    bfa_gather_term #(
      .IN_WIDTH  (12),
      .OUT_WIDTH (14)
    ) u_south_term (
      .value  (south_q[12*c +: 12]),
      .select (south_select_q[c / 4]),
      .major  (south_major),
      .minor  (south_minor)
    );

    bfa_gather_compress #(
      .WIDTH (14)
    ) u_compress (
      .in_a  (north_major),
      .in_b  (north_minor),
      .in_c  (south_major),
      .in_d  (south_minor),
      .sum   (sum_d[14*c +: 14]),
      .carry (carry_d[14*c +: 14])
    );
  end

  bfa_clock_gate u_interp_gate (
    .clk         (core_clk),
    .enable      (valid_q),
    .test_enable (test_en),
    .gated_clk   (interp_clk)
  );

  always_ff @(posedge interp_clk) begin
    sum_q <= sum_d;
    carry_q <= carry_d;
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

  // ROUNDING (INTO THE QUEUE HEAD AT EDGE 20)

  // The rounding constant 32 joins the two words in one full-adder row.
  localparam logic [13:0] HALF = 14'd32;

  for (genvar c = 0; c < 32; c++) begin : g_round
    logic [13:0] sum_word;
    logic [13:0] carry_word;
    logic [13:0] round_sum;
    logic [13:0] round_carry;
    logic [13:0] total;

    assign sum_word = sum_q[14*c +: 14];
    assign carry_word = carry_q[14*c +: 14];
    assign round_sum = sum_word ^ carry_word ^ HALF;
    assign round_carry = ((sum_word & carry_word) | (sum_word & HALF) | (carry_word & HALF)) << 1;

    bfa_gather_adder #(
      .WIDTH (14)
    ) u_round (
      .in_a (round_sum),
      .in_b (round_carry),
      .sum  (total)
    );

    assign oq_feat[8*c +: 8] = total[13:6];
  end

endmodule
