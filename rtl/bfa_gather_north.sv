// North macro group: banks 0 and 1 with their registers and x interpolation
module bfa_gather_north (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         rd_valid,
  input  logic [15:0]  rd_addr,        // bank 1 at 15:8
  input  logic [2:0]   frac,           // x fraction
  input  logic         odd,            // x index is odd
  input  logic         wr_valid,
  input  logic [7:0]   wr_addr,
  input  logic [511:0] wr_data,        // bank 1 at 511:256

  output logic [383:0] interp
);

  logic         mem_ce;
  logic         mem_we;
  logic [15:0]  mem_addr;
  logic [511:0] mem_wdata;
  logic [511:0] mem_rdata;

  bfa_gather_group u_group (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .rd_valid  (rd_valid),
    .rd_addr   (rd_addr),
    .frac      (frac),
    .odd       (odd),
    .wr_valid  (wr_valid),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .mem_ce    (mem_ce),
    .mem_we    (mem_we),
    .mem_addr  (mem_addr),
    .mem_wdata (mem_wdata),
    .mem_rdata (mem_rdata),
    .interp    (interp)
  );

  // MACROS

  // Slice s of a bank holds channels 8s to 8s+7.
  bfa_sram_256x64 u_feat_b0_s0 (
    .clk   (core_clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr[7:0]),
    .wdata (mem_wdata[63:0]),
    .rdata (mem_rdata[63:0])
  );

  bfa_sram_256x64 u_feat_b0_s1 (
    .clk   (core_clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr[7:0]),
    .wdata (mem_wdata[127:64]),
    .rdata (mem_rdata[127:64])
  );

  bfa_sram_256x64 u_feat_b0_s2 (
    .clk   (core_clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr[7:0]),
    .wdata (mem_wdata[191:128]),
    .rdata (mem_rdata[191:128])
  );

  bfa_sram_256x64 u_feat_b0_s3 (
    .clk   (core_clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr[7:0]),
    .wdata (mem_wdata[255:192]),
    .rdata (mem_rdata[255:192])
  );

  bfa_sram_256x64 u_feat_b1_s0 (
    .clk   (core_clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr[15:8]),
    .wdata (mem_wdata[319:256]),
    .rdata (mem_rdata[319:256])
  );

  bfa_sram_256x64 u_feat_b1_s1 (
    .clk   (core_clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr[15:8]),
    .wdata (mem_wdata[383:320]),
    .rdata (mem_rdata[383:320])
  );

  bfa_sram_256x64 u_feat_b1_s2 (
    .clk   (core_clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr[15:8]),
    .wdata (mem_wdata[447:384]),
    .rdata (mem_rdata[447:384])
  );

  bfa_sram_256x64 u_feat_b1_s3 (
    .clk   (core_clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr[15:8]),
    .wdata (mem_wdata[511:448]),
    .rdata (mem_rdata[511:448])
  );

endmodule
