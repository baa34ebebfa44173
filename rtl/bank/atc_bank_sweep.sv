// Sweep ranges and pass control

module atc_bank_sweep (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             load,
  input  logic [1:0]       index,
  input  logic [44:0]      base,
  input  logic [5:0]       size,
  input  logic [19:0]      pasid,
  input  logic             start,
  input  logic             busy,
  input  logic             fill,

  input  logic [3:0]       set_valid_q,
  input  logic [3:0][44:0] way_base,
  input  logic [3:0][2:0]  way_size,
  input  logic [3:0][19:0] way_pasid,

  output logic             read,
  output logic [7:0]       read_set,
  output logic [3:0]       clear_q,
  output logic [7:0]       clear_set_q,
  output logic             done_q,

  output logic [3:0]       range_active_q,
  output logic [3:0][44:0] range_base_q,
  output logic [3:0][44:0] range_mask,
  output logic [3:0][19:0] range_pasid_q
);

  logic [3:0]       range_load;
  logic [3:0]       range_clk;
  logic [3:0]       range_loaded_q;

  logic             fill_q;
  logic             pass_q;
  logic [7:0]       set_q;
  logic             read_q;
  logic             read_last_q;
  logic [7:0]       read_set_q;
  logic             clear_last_q;

  logic [3:0][44:0] way_mask;
  logic [3:0][3:0]  match;
  logic [3:0]       way_match;

  // Range registers
  for (genvar r = 0; r < 4; r++) begin : g_range
    assign range_load[r] = load && index == 2'(r);

    atc_clock_gate u_gate (
      .clk         (clk),
      .enable      (range_load[r]),
      .test_enable (scan_en),
      .gated_clk   (range_clk[r])
    );

    logic [44:0] base_q;
    logic [5:0]  size_q;
    logic [19:0] pasid_q;

    always_ff @(posedge range_clk[r]) begin
      base_q <= base;
      size_q <= size;
      pasid_q <= pasid;
    end

    assign range_base_q[r] = base_q;
    assign range_pasid_q[r] = pasid_q;

    // Compare address bits at or above the range size
    for (genvar b = 0; b < 45; b++) begin : g_mask
      assign range_mask[r][b] = {1'b0, size_q} <= 7'(b + 12);
    end
  end

  // Ranges loaded since the last start take part in the next pass
  always_ff @(posedge clk) begin
    if (reset) begin
      range_loaded_q <= 4'b0000;
      range_active_q <= 4'b0000;
    end else if (start) begin
      range_loaded_q <= 4'b0000;
      range_active_q <= range_loaded_q;
    end else if (load) begin
      range_loaded_q <= range_loaded_q | range_load;
    end
  end

  // Read one set in each cycle without a request, except the cycle after a fill
  // That cycle's edge carries the fill's SRAM write.
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_q <= 1'b0;
    end else begin
      fill_q <= fill;
    end
  end

  assign read = pass_q && !busy && !fill_q;
  assign read_set = set_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_q <= 1'b0;
      set_q <= 8'd0;
    end else if (start) begin
      pass_q <= 1'b1;
      set_q <= 8'd0;
    end else if (read) begin
      pass_q <= set_q != 8'd255;
      set_q <= set_q + 8'd1;
    end
  end

  // Compare the ways of the read set with every range
  for (genvar w = 0; w < 4; w++) begin : g_way
    assign way_mask[w][44:4] = '1;

    for (genvar b = 0; b < 4; b++) begin : g_mask
      assign way_mask[w][b] = way_size[w] <= 3'(b);
    end

    for (genvar r = 0; r < 4; r++) begin : g_range
      atc_bank_range_match u_match (
        .active      (range_active_q[r]),
        .range_base  (range_base_q[r]),
        .range_mask  (range_mask[r]),
        .range_pasid (range_pasid_q[r]),
        .entry_base  (way_base[w]),
        .entry_mask  (way_mask[w]),
        .entry_pasid (way_pasid[w]),
        .match       (match[w][r])
      );
    end

    assign way_match[w] = set_valid_q[w] && match[w] != 4'b0000;
  end

  // Clear two cycles after the read, and report done with the last clear
  // The large-page check ends LARGE_ENTRIES + 2 cycles after the start, long before the
  // last of the 256 set reads, so done follows the set reads alone.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= 1'b0;
      read_last_q <= 1'b0;
      clear_q <= 4'b0000;
      clear_last_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      read_q <= read;
      read_last_q <= read && set_q == 8'd255;
      clear_q <= read_q ? way_match : 4'b0000;
      clear_last_q <= read_last_q;
      done_q <= clear_last_q;
    end
  end

  always_ff @(posedge clk) begin
    read_set_q <= set_q;
    clear_set_q <= read_set_q;
  end

endmodule
