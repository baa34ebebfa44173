// Reset from an unknown state

`timescale 1ns/1ps

module reset_tb;

  localparam int RESET_CYCLES = 6;
  localparam int IDLE_CYCLES = 20;
  localparam int TIMEOUT = 3000;
  localparam int SHOWN = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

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

  always #5 clk = ~clk;

  int errors = 0;
  int shown = 0;
  int edge_count = 0;
  int release_edge = 0;
  bit checking = 1'b0;
  bit released = 1'b0;
  bit pass_running = 1'b0;
  int results = 0;

  function automatic void report(string text);
    errors++;
    if (shown < SHOWN) begin
      $display("ERROR edge %0d: %s", edge_count, text);
      shown++;
    end
  endfunction

  // Check the outputs as the next edge samples them
  task automatic check_outputs();
    logic [5:0] control = {lookup_ready, inval_ready, fill_ready, result_valid, cpl_valid, reg_ack};
    string names [6] = '{"reg_ack", "cpl_valid", "result_valid", "fill_ready", "inval_ready", "lookup_ready"};
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if ($isunknown(control[bit_index])) begin
        report($sformatf("%s is %b", names[bit_index], control[bit_index]));
      end else if (!released && control[bit_index]) begin
        report($sformatf("%s is high during reset", names[bit_index]));
      end
    end
    if (result_valid !== 1'b1 && (result_hit !== 1'b0 || result_addr !== '0 || result_pasid !== '0
                                  || result_id !== '0 || result_page !== '0 || result_perm !== '0)) begin
      report($sformatf("result outputs are not zero while result_valid is %b (hit %b, page %h, perm %b, id %h)",
                       result_valid, result_hit, result_page, result_perm, result_id));
    end
    if (cpl_valid !== 1'b1 && !pass_running && (cpl_itag_vector !== '0 || cpl_local !== 1'b0)) begin
      report($sformatf("completion outputs are %h and %b while cpl_valid is %b", cpl_itag_vector, cpl_local,
                       cpl_valid));
    end
    if (cpl_valid !== 1'b1 && pass_running && ($isunknown(cpl_itag_vector) || $isunknown(cpl_local))) begin
      report($sformatf("completion outputs are %h and %b during a pass", cpl_itag_vector, cpl_local));
    end
    if (reg_ack !== 1'b1 && reg_rdata !== '0) begin
      report($sformatf("reg_rdata is %h while reg_ack is %b", reg_rdata, reg_ack));
    end
    if (result_valid === 1'b1 && $isunknown({result_hit, result_addr, result_pasid, result_id, result_page,
                                             result_perm})) begin
      report($sformatf("a result has unknown bits (hit %b, page %h, perm %b)", result_hit, result_page, result_perm));
    end
    if (cpl_valid === 1'b1 && $isunknown({cpl_itag_vector, cpl_local})) begin
      report($sformatf("a completion has unknown bits (%h, %b)", cpl_itag_vector, cpl_local));
    end
    if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
      report($sformatf("reg_rdata is %h with reg_ack high", reg_rdata));
    end
  endtask

  // Sample 1 ns before each rising edge
  initial begin
    forever begin
      @(negedge clk);
      #4;
      if (checking) begin
        check_outputs();
      end
      if (released && result_valid === 1'b1) begin
        results++;
        if (result_hit !== 1'b0) begin
          report($sformatf("result %h hit %b in an empty cache", result_id, result_hit));
        end
      end
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic cycle();
    @(negedge clk);
  endtask

  // Offer one lookup and wait until it is accepted
  task automatic lookup(logic [56:0] address, logic [11:0] id);
    logic seen;
    lookup_valid = 1'b1;
    lookup_addr = address;
    lookup_pasid = 20'h00042;
    lookup_id = id;
    do begin
      #4;
      seen = lookup_ready;
      @(negedge clk);
    end while (seen !== 1'b1 && edge_count < TIMEOUT);
    lookup_valid = 1'b0;
    lookup_addr = '0;
    lookup_pasid = '0;
    lookup_id = '0;
  endtask

  logic seen, local_bit;
  logic [31:0] data;

  initial begin
    // Hold reset from an unknown start
    $display("reset: %0d cycles of reset from an unknown state", RESET_CYCLES);
    #4;
    begin
      logic [206:0] outputs = {lookup_ready, inval_ready, fill_ready, result_valid, result_hit, result_addr, result_pasid,
                               result_id, result_page, result_perm, cpl_valid, cpl_itag_vector, cpl_local, reg_ack,
                               reg_rdata};
      int unknown = 0;
      foreach (outputs[index]) begin
        unknown += $isunknown(outputs[index]);
      end
      $display("reset: %0d of %0d output bits unknown at the first edge", unknown, $bits(outputs));
    end
    repeat (3) cycle();
    checking = 1'b1;
    repeat (RESET_CYCLES - 3) cycle();
    $display("reset: outputs checked in reset, %0d errors", errors);

    // Release and wait for the readies
    rst_n = 1'b1;
    @(posedge clk);
    release_edge = edge_count + 1;
    released = 1'b1;
    @(negedge clk);
    repeat (3) cycle();
    #4;
    if (lookup_ready !== 1'b1 || inval_ready !== 1'b1 || fill_ready !== 1'b1) begin
      report($sformatf("readies %b %b %b four edges after reset", lookup_ready, inval_ready, fill_ready));
    end
    @(negedge clk);
    repeat (IDLE_CYCLES) cycle();
    $display("reset: %0d idle cycles after reset, %0d errors", IDLE_CYCLES, errors);

    // Read the ID register
    reg_req = 1'b1;
    reg_addr = 12'h000;
    do begin
      #4;
      seen = reg_ack;
      data = reg_rdata;
      @(negedge clk);
    end while (seen !== 1'b1 && edge_count < TIMEOUT);
    if (seen !== 1'b1 || data !== 32'h4154_4302) begin
      report($sformatf("ID read gave %h with reg_ack %b", data, seen));
    end
    reg_req = 1'b0;
    do begin
      #4;
      seen = reg_ack;
      @(negedge clk);
    end while (seen !== 1'b0 && edge_count < TIMEOUT);
    $display("reset: ID register read, %0d errors", errors);

    // Look up three pages in different banks
    lookup(57'h0_0000_0001_0000, 12'h001);
    lookup(57'h0_0000_0002_0000, 12'h002);
    lookup(57'h0_0000_0003_0000, 12'h003);
    repeat (12) cycle();
    if (results != 3) begin
      report($sformatf("%0d results for 3 lookups", results));
    end
    $display("reset: 3 lookups gave %0d results, %0d errors", results, errors);

    // Run one invalidation pass to its completion
    inval_valid = 1'b1;
    inval_addr = 45'h10;
    inval_pasid = 20'h00042;
    inval_itag = 5'd3;
    pass_running = 1'b1;
    do begin
      #4;
      seen = inval_ready;
      @(negedge clk);
    end while (seen !== 1'b1 && edge_count < TIMEOUT);
    inval_valid = 1'b0;
    inval_addr = '0;
    inval_pasid = '0;
    inval_itag = '0;
    cpl_ready = 1'b1;
    do begin
      #4;
      seen = cpl_valid;
      data = cpl_itag_vector;
      local_bit = cpl_local;
      @(negedge clk);
    end while (seen !== 1'b1 && edge_count < TIMEOUT);
    if (seen !== 1'b1) begin
      report("no completion for the invalidation");
    end else if (data !== 32'h0000_0008 || local_bit !== 1'b0) begin
      report($sformatf("completion %h local %b", data, local_bit));
    end
    cpl_ready = 1'b0;
    pass_running = 1'b0;
    repeat (5) cycle();
    if (seen === 1'b1) begin
      $display("reset: invalidation completed at edge %0d, %0d errors", edge_count, errors);
    end else begin
      $display("reset: no completion by edge %0d, %0d errors", edge_count, errors);
    end

    if (errors == 0) begin
      $display("RESET PASS");
      $finish;
    end
    $display("RESET FAIL (%0d errors)", errors);
    $fatal(1, "reset check failed");
  end

endmodule
