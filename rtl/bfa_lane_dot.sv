// Eight-channel signed dot product of the cell embedding with one prior embedding
module bfa_lane_dot (
  input  logic               clk,
  input  logic [63:0]        emb,
  input  logic [63:0]        prior,
  output logic signed [18:0] score
);

  logic signed [7:0]  emb_channel [8];
  logic signed [7:0]  prior_channel [8];
  logic signed [15:0] product [8];
  logic signed [18:0] total;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      emb_channel[c] = emb[8*c +: 8];
      prior_channel[c] = prior[8*c +: 8];
    end
  end

  // PRODUCTS
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      product[c] <= emb_channel[c] * prior_channel[c];
    end
  end

  // CHANNEL SUM
  always_comb begin
    total = '0;
    for (int c = 0; c < 8; c++) begin
      total = total + 19'(product[c]);
    end
  end

  always_ff @(posedge clk) begin
    score <= total;
  end

endmodule
