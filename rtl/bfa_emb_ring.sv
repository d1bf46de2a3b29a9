// Prior embedding ring: four parity banks with reads ahead of loader writes.
module bfa_emb_ring (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         rd_valid,
  input  logic [7:0]   rd_addr,
  output logic [255:0] rd_data,

  input  logic         wr_valid,
  input  logic [7:0]   wr_addr,
  input  logic [255:0] wr_data,
  output logic         wr_ready
);

  // ARBITRATION
  assign wr_ready = !rd_valid;

  logic wr_take;
  assign wr_take = wr_valid && !rd_valid;

  // READ DATA ENABLE PIPELINE
  logic rd_stage1;
  logic rd_stage2;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rd_stage1 <= 1'b0;
      rd_stage2 <= 1'b0;
    end else begin
      rd_stage1 <= rd_valid;
      rd_stage2 <= rd_stage1;
    end
  end

  // BANKS
  logic wdata_clk;
  logic rdata_clk;

  bfa_clock_gate u_cg_wdata (
    .clk         (core_clk),
    .enable      (wr_take),
    .test_enable (test_en),
    .gated_clk   (wdata_clk)
  );

  bfa_clock_gate u_cg_rdata (
    .clk         (core_clk),
    .enable      (rd_stage2),
    .test_enable (test_en),
    .gated_clk   (rdata_clk)
  );

  logic [3:0]       ce_q;             // one copy beside each macro
  logic [3:0]       we_q;
  logic [3:0][7:0]  addr_q;
  logic [3:0][63:0] wdata_q;
  logic [3:0][63:0] macro_rdata;
  logic [3:0][63:0] rdata_q;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        ce_q[b] <= 1'b0;
        we_q[b] <= 1'b0;
      end else begin
        ce_q[b] <= rd_valid || wr_valid;
        we_q[b] <= wr_take;
      end
    end

    always_ff @(posedge core_clk) begin
      addr_q[b] <= rd_valid ? rd_addr : wr_addr;
    end

    always_ff @(posedge wdata_clk) begin
      wdata_q[b] <= wr_data[64*b +: 64];
    end

    always_ff @(posedge rdata_clk) begin
      rdata_q[b] <= macro_rdata[b];
    end

    assign rd_data[64*b +: 64] = rdata_q[b];
  end

  bfa_sram_256x64 u_emb_b0 (
    .clk   (core_clk),
    .ce    (ce_q[0]),
    .we    (we_q[0]),
    .addr  (addr_q[0]),
    .wdata (wdata_q[0]),
    .rdata (macro_rdata[0])
  );

  bfa_sram_256x64 u_emb_b1 (
    .clk   (core_clk),
    .ce    (ce_q[1]),
    .we    (we_q[1]),
    .addr  (addr_q[1]),
    .wdata (wdata_q[1]),
    .rdata (macro_rdata[1])
  );

  bfa_sram_256x64 u_emb_b2 (
    .clk   (core_clk),
    .ce    (ce_q[2]),
    .we    (we_q[2]),
    .addr  (addr_q[2]),
    .wdata (wdata_q[2]),
    .rdata (macro_rdata[2])
  );

  bfa_sram_256x64 u_emb_b3 (
    .clk   (core_clk),
    .ce    (ce_q[3]),
    .we    (we_q[3]),
    .addr  (addr_q[3]),
    .wdata (wdata_q[3]),
    .rdata (macro_rdata[3])
  );

endmodule
