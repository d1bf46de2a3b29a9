// Parabolic subpixel fit along one axis, in 1/8 cell
module bfa_lane_fit (
  input  logic               clk,
  input  logic signed [18:0] center,
  input  logic signed [18:0] minus,
  input  logic signed [18:0] plus,
  input  logic               border,         // best offset at -2 or +2
  output logic [2:0]         sub_magnitude,  // 0 to 4
  output logic               sub_negative
);

  logic signed [19:0] numer;
  logic signed [20:0] denom;
  logic               at_border;
  logic [19:0]        magnitude;
  logic [22:0]        scaled;
  logic [22:0]        denom_1;
  logic [22:0]        denom_3;
  logic [22:0]        denom_5;
  logic [22:0]        denom_7;
  logic [2:0]         level;

  // FIT TERMS
  always_ff @(posedge clk) begin
    numer <= 20'(plus) - 20'(minus);
    denom <= 21'(center) + 21'(center) - 21'(minus) - 21'(plus);
    at_border <= border;
  end

  // QUOTIENT
  // Ties go to the earlier offset, so cm < c0 and cp <= c0 inside the window. Then d is positive
  // and |n| <= d, and the quotient needs neither a clamp nor a zero test.
  always_comb begin
    magnitude = numer[19] ? 20'(-numer) : 20'(numer);
    scaled = {magnitude, 3'b000};
    denom_1 = {2'b00, denom};
    denom_3 = denom_1 + (denom_1 << 1);
    denom_5 = denom_1 + (denom_1 << 2);
    denom_7 = (denom_1 << 3) - denom_1;
    level = 3'(scaled >= denom_1) + 3'(scaled >= denom_3) + 3'(scaled >= denom_5) + 3'(scaled >= denom_7);
  end

  always_ff @(posedge clk) begin
    sub_magnitude <= at_border ? 3'd0 : level;
    sub_negative <= numer[19];
  end

endmodule
