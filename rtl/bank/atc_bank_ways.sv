// Way compare and hit select

module atc_bank_ways (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             lookup,
  input  logic [44:0]      vpn,
  input  logic [19:0]      pasid,

  input  logic [3:0]       set_valid_q,
  input  logic [3:0][36:0] way_tag,
  input  logic [3:0][2:0]  way_size,
  input  logic [3:0][19:0] way_pasid,
  input  logic [3:0][39:0] way_page,
  input  logic [3:0][5:0]  way_perm,

  output logic             lookup_q,
  output logic             hit_q,
  output logic [1:0]       hit_way_q,
  output logic [39:0]      page_q,
  output logic [5:0]       perm_q,
  output logic [2:0]       size_q,
  output logic [17:0]      vpn_low_q
);

  logic             lookup_clk;
  logic             result_clk;
  logic             compare_q;
  logic [44:0]      vpn_q;
  logic [19:0]      pasid_q;
  logic [36:0]      tag;
  logic [3:0][36:0] tag_mask;
  logic [3:0]       hit;
  logic [1:0]       hit_way;
  logic [3:0]       select;
  logic [39:0]      select_page;
  logic [5:0]       select_perm;
  logic [2:0]       select_size;

  // Hold the lookup while the SRAMs read
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_q <= 1'b0;
    end else begin
      compare_q <= lookup;
    end
  end

  atc_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    vpn_q <= vpn;
    pasid_q <= pasid;
  end

  // Compare every way
  // VA[25:18] is the set index and always equals the stored base there, so the tag leaves it out.
  assign tag = {vpn_q[44:14], vpn_q[5:0]};

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign tag_mask[w][36:4] = '1;

    for (genvar b = 0; b < 4; b++) begin : g_mask
      assign tag_mask[w][b] = way_size[w] <= 3'(b);
    end

    assign hit[w] = set_valid_q[w] && way_pasid[w] == pasid_q && ((way_tag[w] ^ tag) & tag_mask[w]) == 37'd0;
  end

  // Select the lowest hit way
  assign select[0] = hit[0];
  assign select[1] = hit[1] && !hit[0];
  assign select[2] = hit[2] && hit[1:0] == 2'b00;
  assign select[3] = hit[3] && hit[2:0] == 3'b000;

  assign hit_way[0] = select[1] || select[3];
  assign hit_way[1] = select[2] || select[3];

  always_comb begin
    select_page = '0;
    select_perm = '0;
    select_size = '0;
    for (int w = 0; w < 4; w++) begin
      select_page = select_page | ({40{select[w]}} & way_page[w]);
      select_perm = select_perm | ({6{select[w]}} & way_perm[w]);
      select_size = select_size | ({3{select[w]}} & way_size[w]);
    end
  end

  // Register the way result
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_q <= 1'b0;
      hit_q <= 1'b0;
    end else begin
      lookup_q <= compare_q;
      hit_q <= compare_q && hit != 4'b0000;
    end
  end

  atc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (compare_q),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    hit_way_q <= hit_way;
    page_q <= select_page;
    perm_q <= select_perm;
    size_q <= select_size;
    vpn_low_q <= vpn_q[17:0];
  end

endmodule
