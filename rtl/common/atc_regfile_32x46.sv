// Register file, 32 words of 46 bits

module atc_regfile_32x46 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data
);

  logic write_clk;
  logic read_clk;

  // Clock each port only when it is enabled
  atc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  atc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  fakeregfile_32x46 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clk),
    .wclk      (write_clk)
  );

endmodule
