// Reset stages

module atc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_stage2_n,
  output logic rst_hold_n
);

  logic rst_stage1_n;

  always_ff @(posedge clk) begin
    rst_stage1_n <= rst_n;
    rst_stage2_n <= rst_stage1_n;
  end

  // Hold the top in reset from the first low pin until the banks leave their own stage
  always_ff @(posedge clk) begin
    rst_hold_n <= rst_n & rst_stage1_n & rst_stage2_n;
  end

endmodule
