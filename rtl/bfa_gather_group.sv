// Address, read-data and x-interpolation registers of one macro group of two banks
module bfa_gather_group (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         rd_valid,
  input  logic [15:0]  rd_addr,        // odd bank at 15:8
  input  logic [2:0]   frac,           // x fraction
  input  logic         odd,            // x index is odd
  input  logic         wr_valid,
  input  logic [7:0]   wr_addr,
  input  logic [511:0] wr_data,        // odd bank at 511:256

  output logic         mem_ce,
  output logic         mem_we,
  output logic [15:0]  mem_addr,
  output logic [511:0] mem_wdata,
  input  logic [511:0] mem_rdata,

  output logic [383:0] interp          // 32 channels of 12 bits
);

  // ADDRESS REGISTERS (EDGE 14)

  // The even bank serves index + 1 when the index is odd, and the odd bank when it is even.
  logic       read_q [14:16];
  logic [4:0] select_d [2];
  logic [4:0] select_q [14:15][2];
  logic       wdata_clk;

  bfa_gather_weight u_even_weight (
    .frac   (frac),
    .far    (odd),
    .select (select_d[0])
  );

  bfa_gather_weight u_odd_weight (
    .frac   (frac),
    .far    (!odd),
    .select (select_d[1])
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      for (int e = 14; e <= 16; e++) begin
        read_q[e] <= 1'b0;
      end
    end
    else begin
      mem_ce <= rd_valid | wr_valid;
      mem_we <= wr_valid;
      read_q[14] <= rd_valid;
      read_q[15] <= read_q[14];
      read_q[16] <= read_q[15];
    end
  end

  always_ff @(posedge core_clk) begin
    mem_addr[7:0] <= rd_valid ? rd_addr[7:0] : wr_addr;
    mem_addr[15:8] <= rd_valid ? rd_addr[15:8] : wr_addr;
    select_q[14] <= select_d;
    select_q[15] <= select_q[14];
  end

  bfa_clock_gate u_wdata_gate (
    .clk         (core_clk),
    .enable      (wr_valid),
    .test_enable (test_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    mem_wdata <= wr_data;
  end

  // READ DATA REGISTERS (EDGE 16)

  // The macro output is unknown after an idle or write cycle, so each read is taken at once.
  logic [511:0] rdata_q;
  logic         rdata_clk;

  bfa_clock_gate u_rdata_gate (
    .clk         (core_clk),
    .enable      (read_q[15]),
    .test_enable (test_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= mem_rdata;
  end

  // SELECT COPIES (EDGE 16)

  // One copy of the selects for each four channels keeps their fanout low.
  logic [4:0] select_copy [8][2];

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 8; i++) begin
      select_copy[i] <= select_q[15];
    end
  end

  // X INTERPOLATION (EDGE 17)

  // The four terms are kept as a sum and a carry word. The carry-propagate add runs
  // behind the registers, on the way to the transport registers in the inside corner.
  logic [383:0] sum_d;
  logic [383:0] carry_d;
  logic [383:0] sum_q;
  logic [383:0] carry_q;
  logic         interp_clk;

  for (genvar c = 0; c < 32; c++) begin : g_channel
    logic [11:0] even_major;
    logic [11:0] even_minor;
    logic [11:0] odd_major;
    logic [11:0] odd_minor;

    bfa_gather_term #(
      .IN_WIDTH  (8),
      .OUT_WIDTH (12)
    ) u_even_term (
      .value  (rdata_q[8*c +: 8]),
      .select (select_copy[c / 4][0]),
      .major  (even_major),
      .minor  (even_minor)
    );

    bfa_gather_term #(
      .IN_WIDTH  (8),
      .OUT_WIDTH (12)
    ) u_odd_term (
      .value  (rdata_q[256 + 8*c +: 8]),
      .select (select_copy[c / 4][1]),
      .major  (odd_major),
      .minor  (odd_minor)
    );

    bfa_gather_compress #(
      .WIDTH (12)
    ) u_compress (
      .in_a  (even_major),
      .in_b  (even_minor),
      .in_c  (odd_major),
      .in_d  (odd_minor),
      .sum   (sum_d[12*c +: 12]),
      .carry (carry_d[12*c +: 12])
    );

    bfa_gather_adder #(
      .WIDTH (12)
    ) u_resolve (
      .in_a (sum_q[12*c +: 12]),
      .in_b (carry_q[12*c +: 12]),
      .sum  (interp[12*c +: 12])
    );
  end

  bfa_clock_gate u_interp_gate (
    .clk         (core_clk),
    .enable      (read_q[16]),
    .test_enable (test_en),
    .gated_clk   (interp_clk)
  );

  always_ff @(posedge interp_clk) begin
    sum_q <= sum_d;
    carry_q <= carry_d;
  end

endmodule
