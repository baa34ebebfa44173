// Ungated shadow of a bank SRAM

module atc_sram_check
  import gate_check_pkg::*;
(
  input logic         clk,
  input logic         test_enable,
  input logic         enable,
  input logic         write,
  input logic [7:0]   address,
  input logic [127:0] write_data,
  input logic [127:0] read_data
);

  logic [127:0] shadow_read;
  logic [255:0] written = '0;
  logic [7:0]   last_address;
  bit           read_known = 1'b0;
  bit           reported = 1'b0;
  longint       cycle = 0;
  longint       compared = 0;
  string        path;

  initial begin
    path = $sformatf("%m");
    instances[SRAM]++;
  end

  fakeram_256x128 u_shadow (
    .rd_out  (shadow_read),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

  // Track which words hold data
  // A word that was never written reads as unknown in a four-state run, so its reads are not compared.
  always @(posedge clk) begin
    cycle++;
    if (compared > 0 && enable !== 1'b1 && test_enable !== 1'b1) closed_edges[SRAM]++;
    if (enable === 1'b1) begin
      read_known <= written[address] === 1'b1;
      last_address <= address;
      if (write === 1'b1) written[address] <= 1'b1;
    end
  end

  // Compare the read words
  always @(negedge clk) begin
    if (read_known) begin
      if (read_data !== shadow_read) begin
        mismatches[SRAM]++;
        if (!reported)
          $display("ERROR gate-check: %s: read word differs at cycle %0d (%0.3f ns), address %0d: gated %h, ungated %h",
                   path, cycle, $realtime, last_address, read_data, shadow_read);
        reported = 1'b1;
      end
      if (compared == 0) compared_instances[SRAM]++;
      compared++;
      compared_cycles[SRAM]++;
    end
  end

endmodule
