// Result merge and output register

module atc_bank_output (
  input  logic        clk,
  input  logic        reset,

  input  logic        lookup,
  input  logic [17:0] vpn_low,

  input  logic        small_hit,
  input  logic [39:0] small_page,
  input  logic [5:0]  small_perm,
  input  logic [2:0]  small_size,

  input  logic        large_hit,
  input  logic [39:5] large_page,
  input  logic [5:0]  large_perm,
  input  logic [4:0]  large_size,

  output logic        rsp_valid,
  output logic        rsp_hit,
  output logic [39:0] rsp_ppn,
  output logic [5:0]  rsp_perm
);

  logic [39:0] small_result;
  logic [39:0] large_result;
  logic [39:0] page;
  logic [5:0]  perm;

  // Take the page bits below the entry size from the VA
  assign small_result[39:4] = small_page[39:4];

  for (genvar b = 0; b < 4; b++) begin : g_small
    assign small_result[b] = small_size > 3'(b) ? vpn_low[b] : small_page[b];
  end

  assign large_result[39:18] = large_page[39:18];
  assign large_result[4:0] = vpn_low[4:0];

  for (genvar b = 5; b < 18; b++) begin : g_large
    assign large_result[b] = large_size > 5'(b) ? vpn_low[b] : large_page[b];
  end

  // The smaller page wins
  always_comb begin
    if (small_hit) begin
      page = small_result;
      perm = small_perm;
    end else if (large_hit) begin
      page = large_result;
      perm = large_perm;
    end else begin
      page = 40'd0;
      perm = 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      rsp_hit <= 1'b0;
      rsp_ppn <= 40'd0;
      rsp_perm <= 6'd0;
    end else begin
      rsp_valid <= lookup;
      rsp_hit <= small_hit || large_hit;
      rsp_ppn <= page;
      rsp_perm <= perm;
    end
  end

endmodule
