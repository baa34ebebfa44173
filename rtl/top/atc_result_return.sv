// Pair merges and east output register

module atc_result_return (
  input  logic            clk,
  input  logic            rst_pin_n,
  input  logic            rst_hold_n,
  input  logic            scan_en,

  input  logic [3:0]      rsp_valid,
  input  logic [3:0]      rsp_hit,
  input  logic [3:0][39:0] rsp_ppn,
  input  logic [3:0][5:0] rsp_perm,

  input  logic            context_valid,
  input  logic [56:0]     context_addr,
  input  logic [19:0]     context_pasid,
  input  logic [11:0]     context_id,

  output logic            result_valid,
  output logic            result_hit,
  output logic [11:0]     result_id,
  output logic [56:0]     result_addr,
  output logic [19:0]     result_pasid,
  output logic [39:0]     result_page,
  output logic [5:0]      result_perm,

  output logic            record_miss,
  output logic [44:0]     record_vpn,
  output logic [19:0]     record_pasid
);

  logic [3:0]  bank_hit;
  logic [1:0]  pair_hit;
  logic [1:0]  pair_enable;
  logic [1:0]  pair_clk;
  logic [1:0]  pair_hit_q;
  logic [39:0] pair_ppn_q  [2];
  logic [5:0]  pair_perm_q [2];

  logic        output_valid;
  logic        output_hit;
  logic        result_valid_next;
  logic        output_enable;
  logic        output_clk;
  logic        record_clk;

  assign bank_hit = rsp_valid & rsp_hit;

  // Merge banks 0 and 2 (west) and banks 1 and 3 (east) next to each pair
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    assign pair_hit[pair] = bank_hit[pair] | bank_hit[pair+2];
    assign pair_enable[pair] = rsp_valid[pair] | rsp_valid[pair+2];

    atc_clock_gate u_gate (
      .clk         (clk),
      .enable      (pair_enable[pair]),
      .test_enable (scan_en),
      .gated_clk   (pair_clk[pair])
    );

    logic [39:0] ppn_stage;
    logic [5:0]  perm_stage;

    always_ff @(posedge pair_clk[pair]) begin
      ppn_stage <= ({40{bank_hit[pair]}} & rsp_ppn[pair]) | ({40{bank_hit[pair+2]}} & rsp_ppn[pair+2]);
      perm_stage <= ({6{bank_hit[pair]}} & rsp_perm[pair]) | ({6{bank_hit[pair+2]}} & rsp_perm[pair+2]);
    end

    assign pair_ppn_q[pair] = ppn_stage;
    assign pair_perm_q[pair] = perm_stage;

    always_ff @(posedge clk) begin
      pair_hit_q[pair] <= pair_hit[pair];
    end
  end

  // Merge the pairs with the context
  // Only result_valid takes the reset pin, as its last gate. The fields clear a cycle later from the hold flag.
  assign output_valid = rst_hold_n & context_valid;
  assign output_hit = output_valid & (pair_hit_q != 2'b00);
  assign output_enable = context_valid | result_valid | ~rst_hold_n;
  assign result_valid_next = rst_pin_n & output_valid;

  atc_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    result_valid <= result_valid_next;
    result_hit <= output_hit;
    result_id <= {12{output_valid}} & context_id;
    result_addr <= {57{output_valid}} & context_addr;
    result_pasid <= {20{output_valid}} & context_pasid;
    result_page <= ({40{output_hit & pair_hit_q[0]}} & pair_ppn_q[0]) | ({40{output_hit & pair_hit_q[1]}} & pair_ppn_q[1]);
    result_perm <= ({6{output_hit & pair_hit_q[0]}} & pair_perm_q[0]) | ({6{output_hit & pair_hit_q[1]}} & pair_perm_q[1]);
  end

  // Copy each miss for the miss table, so the table does not load the output pins
  atc_clock_gate u_gate_record (
    .clk         (clk),
    .enable      (context_valid),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_vpn <= context_addr[56:12];
    record_pasid <= context_pasid;
  end

  always_ff @(posedge clk) begin
    record_miss <= output_valid & ~output_hit;
  end

endmodule
