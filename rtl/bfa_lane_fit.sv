// Parabolic subpixel fit along one axis, in 1/8 cell
module bfa_lane_fit (
  input  logic               clk,
  input  logic signed [18:0] center,
  input  logic signed [18:0] minus,
  input  logic signed [18:0] plus,
  input  logic               border,  // best offset at -2 or +2
  output logic signed [3:0]  sub
);

  logic signed [19:0] numerator;
  logic [17:0]        numerator_size;
  logic [18:0]        denominator;
  logic               at_border;
  logic [21:0]        scaled;
  logic [21:0]        denominator_1;
  logic [21:0]        denominator_3;
  logic [21:0]        denominator_5;
  logic [21:0]        denominator_7;
  logic [3:0]         passed;   // 8|n| reached d, 3d, 5d, 7d
  logic               negative;
  logic [2:0]         steps;

  // FIT TERMS
  // Ties go to the earlier offset, so cm < c0 and cp <= c0 inside the window. Then d lies in
  // 1 to 522,240 and |n| <= d, so 19 bits hold d exactly, 18 bits hold |n|, and the quotient
  // needs neither a clamp nor a zero test.
  always_ff @(posedge clk) begin
    numerator <= 20'(plus) - 20'(minus);
    denominator <= center + center - minus - plus;
    at_border <= border;
  end

  // QUOTIENT
  always_comb begin
    numerator_size = numerator[19] ? 18'(-numerator) : 18'(numerator);
    scaled = {1'b0, numerator_size, 3'b000};
    denominator_1 = 22'(denominator);
    denominator_3 = denominator_1 + (denominator_1 << 1);
    denominator_5 = denominator_1 + (denominator_1 << 2);
    denominator_7 = (denominator_1 << 3) - denominator_1;
  end

  always_ff @(posedge clk) begin
    passed[0] <= !at_border && scaled >= denominator_1;
    passed[1] <= !at_border && scaled >= denominator_3;
    passed[2] <= !at_border && scaled >= denominator_5;
    passed[3] <= !at_border && scaled >= denominator_7;
    negative <= numerator[19];
  end

  // SIGNED STEP
  always_comb begin
    steps = 3'(passed[0]) + 3'(passed[1]) + 3'(passed[2]) + 3'(passed[3]);
    sub = negative ? -4'(steps) : 4'(steps);
  end

endmodule
