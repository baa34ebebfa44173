// Reset stages

module atc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_stage1_n,
  output logic rst_stage2_n
);

  always_ff @(posedge clk) begin
    rst_stage1_n <= rst_n;
    rst_stage2_n <= rst_stage1_n;
  end

endmodule
