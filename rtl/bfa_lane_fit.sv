// Parabolic subpixel fit along one axis, in 1/8 cell
module bfa_lane_fit (
  input  logic               clk,
  input  logic signed [18:0] center,
  input  logic signed [18:0] minus,
  input  logic signed [18:0] plus,
  input  logic               border,  // best offset at -2 or +2
  output logic signed [3:0]  sub
);

  logic signed [19:0] numer;
  logic [17:0]        numer_size;
  logic [18:0]        denom;
  logic               at_border;
  logic [21:0]        scaled;
  logic [21:0]        denom_1;
  logic [21:0]        denom_3;
  logic [21:0]        denom_5;
  logic [21:0]        denom_7;
  logic [3:0]         passed;   // 8|n| reached d, 3d, 5d, 7d
  logic               negative;
  logic [2:0]         steps;

  // FIT TERMS
  // Ties go to the earlier offset, so cm < c0 and cp <= c0 inside the window. Then d lies in
  // 1 to 522,240 and |n| <= d, so 19 bits hold d exactly, 18 bits hold |n|, and the quotient
  // needs neither a clamp nor a zero test.
  always_ff @(posedge clk) begin
    numer <= 20'(plus) - 20'(minus);
    denom <= center + center - minus - plus;
    at_border <= border;
  end

  // QUOTIENT
  always_comb begin
    numer_size = numer[19] ? 18'(-numer) : 18'(numer);
    scaled = {1'b0, numer_size, 3'b000};
    denom_1 = 22'(denom);
    denom_3 = denom_1 + (denom_1 << 1);
    denom_5 = denom_1 + (denom_1 << 2);
    denom_7 = (denom_1 << 3) - denom_1;
  end

  always_ff @(posedge clk) begin
    passed[0] <= !at_border && scaled >= denom_1;
    passed[1] <= !at_border && scaled >= denom_3;
    passed[2] <= !at_border && scaled >= denom_5;
    passed[3] <= !at_border && scaled >= denom_7;
    negative <= numer[19];
  end

  // SIGNED STEP
  always_comb begin
    steps = 3'(passed[0]) + 3'(passed[1]) + 3'(passed[2]) + 3'(passed[3]);
    sub = negative ? -4'(steps) : 4'(steps);
  end

endmodule
