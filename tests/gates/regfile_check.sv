// Ungated shadow of a queue register file

module atc_regfile_check
  import gate_check_pkg::*;
(
  input logic        clk,
  input logic        test_enable,
  input logic        write_enable,
  input logic [4:0]  write_address,
  input logic [45:0] write_data,
  input logic        read_enable,
  input logic [4:0]  read_address,
  input logic [45:0] read_data
);

  logic [45:0] shadow_read;
  logic [31:0] written = '0;
  logic [4:0]  last_address;
  bit          read_known = 1'b0;
  bit          reported = 1'b0;
  longint      cycle = 0;
  longint      compared = 0;
  string       path;

  initial begin
    path = $sformatf("%m");
    instances[REGFILE]++;
  end

  fakeregfile_32x46 u_shadow (
    .rdata_out (shadow_read),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

  // Track which entries hold data
  // An entry that was never written reads as unknown in a four-state run, so its reads are not compared.
  always @(posedge clk) begin
    cycle++;
    if (compared > 0 && test_enable !== 1'b1)
      closed_edges[REGFILE] += (write_enable !== 1'b1) + (read_enable !== 1'b1);
    if (read_enable === 1'b1) begin
      read_known <= written[read_address] === 1'b1;
      last_address <= read_address;
    end
    if (write_enable === 1'b1) written[write_address] <= 1'b1;
  end

  // Compare the read words
  always @(negedge clk) begin
    if (read_known) begin
      if (read_data !== shadow_read) begin
        mismatches[REGFILE]++;
        if (!reported)
          $display("ERROR gate-check: %s: read word differs at cycle %0d (%0.3f ns), address %0d: gated %h, ungated %h",
                   path, cycle, $realtime, last_address, read_data, shadow_read);
        reported = 1'b1;
      end
      if (compared == 0) compared_instances[REGFILE]++;
      compared++;
      compared_cycles[REGFILE]++;
    end
  end

endmodule
