module bfa_job_start_check (
  input logic core_clk,
  input logic rst_n,
  input logic job_pend,
  input logic start_job
);

  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  // One reset cycle, then any input sequence
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // A beat job starts in the cycle after the slot that took it
  always_comb begin
    if (started) begin
      assert (!job_pend || start_job);
    end
  end

endmodule

bind bfa_dispatch_reads bfa_job_start_check u_job_start_check (.*);
