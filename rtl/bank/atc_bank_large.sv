// Large-page array

module atc_bank_large #(
  parameter int LARGE_ENTRIES = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             clear,

  input  logic             lookup,
  input  logic             fill,
  input  logic [44:5]      vpn,
  input  logic [19:0]      pasid,
  input  logic [4:0]       fill_size,
  input  logic [39:5]      fill_page,
  input  logic [5:0]       fill_perm,

  input  logic             check_start,
  input  logic [3:0]       range_active,
  input  logic [3:0][44:0] range_base,
  input  logic [3:0][44:0] range_mask,
  input  logic [3:0][19:0] range_pasid,

  output logic             hit_q,
  output logic [39:5]      page_q,
  output logic [5:0]       perm_q,
  output logic [4:0]       size_q
);

  localparam int INDEX_WIDTH = $clog2(LARGE_ENTRIES);
  localparam logic [INDEX_WIDTH-1:0] LAST = INDEX_WIDTH'(LARGE_ENTRIES - 1);

  logic [LARGE_ENTRIES-1:0]        valid_q;
  logic [LARGE_ENTRIES-1:0][44:5]  entry_base;
  logic [LARGE_ENTRIES-1:0][4:0]   entry_size;
  logic [LARGE_ENTRIES-1:0][19:0]  entry_pasid;
  logic [LARGE_ENTRIES-1:0][39:5]  entry_page;
  logic [LARGE_ENTRIES-1:0][5:0]   entry_perm;
  logic [LARGE_ENTRIES-1:0][44:5]  entry_mask;
  logic [LARGE_ENTRIES-1:0]        entry_clk;

  logic [INDEX_WIDTH-1:0]          slot;
  logic                            free;
  logic [INDEX_WIDTH-1:0]          next_q;
  logic [LARGE_ENTRIES-1:0]        write;

  logic [LARGE_ENTRIES-1:0]        lookup_match;
  logic [LARGE_ENTRIES-1:0]        match_q;
  logic [LARGE_ENTRIES-1:0]        select;
  logic                            selected;
  logic [39:5]                     select_page;
  logic [5:0]                      select_perm;
  logic [4:0]                      select_size;
  logic                            result_clk;

  logic [LARGE_ENTRIES-1:0]        check_q;
  logic                            check_valid;
  logic [4:0]                      check_size;
  logic [44:5]                     check_entry;
  logic [19:0]                     check_pasid;
  logic [44:0]                     check_base;
  logic [44:0]                     check_mask;
  logic [3:0]                      check_match;
  logic                            check_hit_q;
  logic [LARGE_ENTRIES-1:0]        check_hit_entry_q;
  logic [LARGE_ENTRIES-1:0]        check_clear;

  // Take the lowest free entry, else the round-robin one
  always_comb begin
    free = 1'b0;
    slot = next_q;
    for (int i = LARGE_ENTRIES - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        free = 1'b1;
        slot = INDEX_WIDTH'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_q <= '0;
    end else if (fill && !free) begin
      next_q <= next_q == LAST ? '0 : next_q + 1'b1;
    end
  end

  // Entries
  for (genvar i = 0; i < LARGE_ENTRIES; i++) begin : g_entry
    assign write[i] = fill && slot == INDEX_WIDTH'(i);

    atc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [44:5] entry_base_q;
    logic [4:0]  entry_size_q;
    logic [19:0] entry_pasid_q;
    logic [39:5] entry_page_q;
    logic [5:0]  entry_perm_q;

    always_ff @(posedge entry_clk[i]) begin
      entry_base_q <= vpn;
      entry_size_q <= fill_size;
      entry_pasid_q <= pasid;
      entry_page_q <= fill_page;
      entry_perm_q <= fill_perm;
    end

    assign entry_base[i] = entry_base_q;
    assign entry_size[i] = entry_size_q;
    assign entry_pasid[i] = entry_pasid_q;
    assign entry_page[i] = entry_page_q;
    assign entry_perm[i] = entry_perm_q;

    // Compare address bits at or above the entry size
    assign entry_mask[i][44:18] = '1;

    for (genvar b = 5; b < 18; b++) begin : g_mask
      assign entry_mask[i][b] = entry_size[i] <= 5'(b);
    end

    assign lookup_match[i] = valid_q[i] && entry_pasid[i] == pasid && ((entry_base[i] ^ vpn) & entry_mask[i]) == 40'd0;
  end

  // Valid bits
  // A sweep clear wins over a fill of the same entry in the same cycle.
  assign check_clear = check_hit_q ? check_hit_entry_q : '0;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q | write) & ~check_clear;
    end
  end

  // Register the lookup compare
  always_ff @(posedge clk) begin
    if (reset) begin
      match_q <= '0;
    end else begin
      match_q <= lookup ? lookup_match : '0;
    end
  end

  // Select the lowest matching entry
  always_comb begin
    selected = 1'b0;
    for (int i = 0; i < LARGE_ENTRIES; i++) begin
      select[i] = match_q[i] && !selected;
      selected = selected || match_q[i];
    end
  end

  always_comb begin
    select_page = '0;
    select_perm = '0;
    select_size = '0;
    for (int i = 0; i < LARGE_ENTRIES; i++) begin
      select_page = select_page | ({35{select[i]}} & entry_page[i]);
      select_perm = select_perm | ({6{select[i]}} & entry_perm[i]);
      select_size = select_size | ({5{select[i]}} & entry_size[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_q <= 1'b0;
    end else begin
      hit_q <= selected;
    end
  end

  atc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (selected),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    page_q <= select_page;
    perm_q <= select_perm;
    size_q <= select_size;
  end

  // Check one entry a cycle against the sweep ranges
  // The entry is selected by a one-hot pointer to keep the select shallow.
  always_ff @(posedge clk) begin
    if (reset) begin
      check_q <= '0;
    end else if (check_start) begin
      check_q <= LARGE_ENTRIES'(1);
    end else begin
      check_q <= check_q << 1;
    end
  end

  always_comb begin
    check_valid = 1'b0;
    check_size = '0;
    check_entry = '0;
    check_pasid = '0;
    for (int i = 0; i < LARGE_ENTRIES; i++) begin
      check_valid = check_valid | (check_q[i] & valid_q[i]);
      check_size = check_size | ({5{check_q[i]}} & entry_size[i]);
      check_entry = check_entry | ({40{check_q[i]}} & entry_base[i]);
      check_pasid = check_pasid | ({20{check_q[i]}} & entry_pasid[i]);
    end
  end

  assign check_base = {check_entry, 5'd0};
  assign check_mask[44:18] = '1;
  assign check_mask[4:0] = 5'd0;

  for (genvar b = 5; b < 18; b++) begin : g_check_mask
    assign check_mask[b] = check_size <= 5'(b);
  end

  for (genvar r = 0; r < 4; r++) begin : g_range
    atc_bank_range_match u_match (
      .active      (range_active[r]),
      .range_base  (range_base[r]),
      .range_mask  (range_mask[r]),
      .range_pasid (range_pasid[r]),
      .entry_base  (check_base),
      .entry_mask  (check_mask),
      .entry_pasid (check_pasid),
      .match       (check_match[r])
    );
  end

  // Clear a matching valid entry in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      check_hit_q <= 1'b0;
    end else begin
      check_hit_q <= check_valid && check_match != 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    check_hit_entry_q <= check_q;
  end

endmodule
