// Scan shift and capture

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int FLUSH = 200;
  localparam int SHOWN = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

`ifdef SCAN_TOP
  logic lookup_valid = 1'b0;
  logic [56:0] lookup_addr = '0;
  logic [19:0] lookup_pasid = '0;
  logic [11:0] lookup_id = '0;
  logic inval_valid = 1'b0;
  logic [44:0] inval_addr = '0;
  logic inval_s = 1'b0;
  logic [19:0] inval_pasid = '0;
  logic [4:0] inval_itag = '0;
  logic inval_local = 1'b0;
  logic cpl_ready = 1'b0;
  logic fill_valid = 1'b0;
  logic [44:0] fill_addr = '0;
  logic [19:0] fill_pasid = '0;
  logic [39:0] fill_page = '0;
  logic fill_s = 1'b0;
  logic [5:0] fill_perm = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire lookup_ready, inval_ready, fill_ready, result_valid, result_hit, cpl_valid, cpl_local, reg_ack;
  wire [56:0] result_addr;
  wire [19:0] result_pasid;
  wire [11:0] result_id;
  wire [39:0] result_page;
  wire [5:0] result_perm;
  wire [31:0] cpl_itag_vector, reg_rdata;

  atc_top dut (.*);
`else
  logic req_valid = 1'b0;
  logic req_fill = 1'b0;
  logic [44:0] req_vpn = '0;
  logic [19:0] req_pasid = '0;
  logic [4:0] fill_size = '0;
  logic [39:0] fill_ppn = '0;
  logic [5:0] fill_perm = '0;
  logic sweep_load = 1'b0;
  logic [1:0] sweep_index = '0;
  logic [44:0] sweep_base = '0;
  logic [5:0] sweep_size = '0;
  logic [19:0] sweep_pasid = '0;
  logic sweep_start = 1'b0;
  logic clear_all = 1'b0;
  wire rsp_valid, rsp_hit, sweep_done;
  wire [39:0] rsp_ppn;
  wire [5:0] rsp_perm;

  atc_bank dut (.*);
`endif

  `include "chains.svh"

  always #5 clk = ~clk;

  // Pattern source, one sequence a chain
  logic [31:0] state [CHAINS];
  bit pattern [CHAINS][$];

  function automatic bit next_bit(int chain);
    logic [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  int errors = 0;
  int shown = 0;

  function automatic void report(string text);
    errors++;
    if (shown < SHOWN) begin
      $display("ERROR %s", text);
      shown++;
    end
  endfunction

  function automatic string where(int flop);
    for (int chain = CHAINS - 1; chain >= 0; chain--) begin
      if (flop >= START[chain]) begin
        return $sformatf("chain %0d flop %0d (line %0d of the flop list)", chain, flop - START[chain], flop + 1);
      end
    end
    return "";
  endfunction

  int cycles;
  int longest;
  logic [FLOPS-1:0] d_before, qn_before, clk_seen, qn_after, expected;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
      longest = (TRACED[chain] > longest) ? TRACED[chain] : longest;
      $display("scan: chain %0d has %0d flops traced and %0d stitched, parity %0d", chain, TRACED[chain],
               LENGTH[chain], PARITY[chain]);
      if (TRACED[chain] != LENGTH[chain]) begin
        report($sformatf("chain %0d: %0d flops traced, %0d stitched", chain, TRACED[chain], LENGTH[chain]));
      end
    end

    // Flush a sequence through every chain
    cycles = longest + FLUSH;
    $display("scan: flush of %0d cycles", cycles);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(next_bit(chain));
        scan_in[chain] = pattern[chain][n];
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (n >= LENGTH[chain] && n < LENGTH[chain] + FLUSH) begin
          if (scan_out[chain] !== (pattern[chain][n - LENGTH[chain]] ^ PARITY[chain])) begin
            report($sformatf("flush: chain %0d cycle %0d gave %b, expected %b", chain, n, scan_out[chain],
                             pattern[chain][n - LENGTH[chain]] ^ PARITY[chain]));
          end
        end
      end
      if (n > 0 && n % 500 == 0) begin
        $display("scan: flush cycle %0d, %0d errors", n, errors);
      end
    end
    $display("scan: flush done, %0d errors", errors);

    // Check the loaded state of every flop
    @(negedge clk);
    scan_en = 1'b0;
    scan_in = '0;
    #4;
    d_before = probe_d;
    qn_before = probe_qn;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < TRACED[chain]; position++) begin
        int flop = START[chain] + position;
        bit value = pattern[chain][cycles - 1 - position] ^ PARITY[chain] ^ AFTER[flop];
        if (qn_before[flop] !== value) begin
          report($sformatf("load: chain %0d flop %0d holds %b, expected %b", chain, position, qn_before[flop], value));
        end
      end
    end
    $display("scan: load checked, %0d errors", errors);

    // Capture once with scan_en low
    @(posedge clk);
    #2.5;
    clk_seen = probe_clk;
    qn_after = probe_qn;
    begin
      int checked = 0;
      int unknown = 0;
      int held = 0;
      for (int flop = 0; flop < FLOPS; flop++) begin
        if (clk_seen[flop] === 1'b1 && !$isunknown(d_before[flop])) begin
          expected[flop] = ~d_before[flop];
        end else if (clk_seen[flop] === 1'b0) begin
          expected[flop] = qn_before[flop];
          held++;
        end else begin
          expected[flop] = 1'bx;
        end
        if ($isunknown(expected[flop])) begin
          unknown++;
        end else begin
          checked++;
          if (qn_after[flop] !== expected[flop]) begin
            report($sformatf("capture: %s holds %b, expected %b", where(flop), qn_after[flop], expected[flop]));
          end
        end
      end
      $display("scan: capture of %0d flops: %0d checked (%0d with the clock gated off), %0d unknown, %0d errors",
               FLOPS, checked, held, unknown, errors);
      if (checked * 2 < FLOPS) begin
        report($sformatf("capture: only %0d of %0d flops have a known value", checked, FLOPS));
      end
    end

    // Unload and compare with the captured state
    @(negedge clk);
    scan_en = 1'b1;
    for (int n = 0; n < longest; n++) begin
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (n < TRACED[chain]) begin
          int flop = START[chain] + TRACED[chain] - 1 - n;
          logic value = expected[flop] ^ AFTER[flop];
          if (!$isunknown(value) && scan_out[chain] !== value) begin
            report($sformatf("unload: chain %0d bit %0d gave %b, expected %b", chain, n, scan_out[chain], value));
          end
        end
      end
      @(negedge clk);
    end
    $display("scan: unload done, %0d errors", errors);

    if (errors == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL (%0d errors)", errors);
    $fatal(1, "scan check failed");
  end

endmodule
