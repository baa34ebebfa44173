// Miss table

module atc_miss_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Lookup at E6, and the result in the east output register
  input  logic        context_valid,
  input  logic [44:0] context_vpn,
  input  logic [19:0] context_pasid,
  input  logic        result_miss,
  input  logic [44:0] result_vpn,
  input  logic [19:0] result_pasid,

  // Fill in the east input register, and its check three cycles later
  input  logic        fill_valid,
  input  logic [44:0] fill_vpn,
  input  logic [19:0] fill_pasid,
  input  logic        fill_check,
  input  logic [5:0]  fill_size_log2,
  output logic        fill_matched,
  output logic        fill_poisoned,

  // Decoded invalidation range
  input  logic        poison_valid,
  input  logic [44:0] poison_base,
  input  logic [44:0] poison_keep,
  input  logic [19:0] poison_pasid,

  output logic        table_full,
  output logic [5:0]  entries_in_use
);

  localparam int ENTRIES = 32;
  localparam int COUNT_BITS = 12;
  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;
  // Fewer than 10 free entries stops lookups: 22 in use is the last open state
  localparam logic [5:0] LAST_OPEN = 6'd22;

  logic [ENTRIES-1:0]    entry_valid;
  logic [44:0]           entry_vpn          [ENTRIES];
  logic [19:0]           entry_pasid        [ENTRIES];
  logic [COUNT_BITS-1:0] entry_count        [ENTRIES];
  logic [COUNT_BITS-1:0] entry_poison_count [ENTRIES];
  logic [5:0]            entry_level        [ENTRIES];

  logic [ENTRIES-1:0]    lookup_match;
  logic [ENTRIES-1:0]    record_match_q;
  logic                  record_previous_q;
  logic [ENTRIES-1:0]    record_entry_q;
  logic [ENTRIES-1:0]    record_alloc_q;
  logic [ENTRIES-1:0]    record_fresh;
  logic [ENTRIES-1:0]    record_free;
  logic [ENTRIES-1:0]    record_target;
  logic                  record_new;
  logic [ENTRIES-1:0]    entry_alloc;
  logic [ENTRIES-1:0]    entry_increment;

  logic [ENTRIES-1:0]    fill_match;
  logic [ENTRIES-1:0]    fill_match_q;
  logic                  fill_match_clk;
  logic [ENTRIES-1:0]    entry_decrement;
  logic [5:0]            fill_level;
  logic                  fill_poison_held;

  logic [ENTRIES-1:0]    poison_hit_q;
  logic [5:0]            poison_level_q     [ENTRIES];
  logic                  poison_clk;
  logic [ENTRIES-1:0]    entry_poison;

  logic [ENTRIES-1:0]    entry_freed;
  logic [5:0]            in_use_next;

  // Compare the lookup at E6 with every entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_lookup_match
    assign lookup_match[entry] = entry_valid[entry] & (entry_vpn[entry] == context_vpn) & (entry_pasid[entry] == context_pasid);
  end

  // Compare with the miss ahead too, because it is recorded at the same edge as this compare.
  always_ff @(posedge clk) begin
    record_match_q <= lookup_match;
    record_previous_q <= context_valid & result_miss & (context_vpn == result_vpn) & (context_pasid == result_pasid);
  end

  // Pick the entry for the recorded miss
  // An entry allocated at the last edge was compared with its old contents, so it is masked.
  assign record_fresh = record_match_q & entry_valid & ~record_alloc_q;
  assign record_free = ~entry_valid & (entry_valid + 32'd1);
  assign record_new = result_miss & ~record_previous_q & (record_fresh == '0);

  always_comb begin
    if (record_previous_q) begin
      record_target = record_entry_q;
    end else if (record_fresh != '0) begin
      record_target = record_fresh;
    end else begin
      record_target = record_free;
    end
  end

  assign entry_alloc = {ENTRIES{record_new}} & record_free;
  assign entry_increment = {ENTRIES{result_miss & ~record_new}} & record_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_alloc_q <= '0;
    end else begin
      record_alloc_q <= entry_alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (result_miss) begin
      record_entry_q <= record_target;
    end
  end

  // Match the fill in the cycle after acceptance
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_fill_match
    assign fill_match[entry] = entry_valid[entry] & (entry_vpn[entry] == fill_vpn) & (entry_pasid[entry] == fill_pasid);
  end

  atc_clock_gate u_gate_fill (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_match_clk)
  );

  always_ff @(posedge fill_match_clk) begin
    fill_match_q <= fill_match;
  end

  // Read the poison state of the matched entry
  always_comb begin
    fill_level = '0;
    fill_poison_held = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      fill_level = fill_level | ({6{fill_match_q[entry]}} & entry_level[entry]);
      fill_poison_held = fill_poison_held | (fill_match_q[entry] & (entry_poison_count[entry] != '0));
    end
  end

  assign fill_matched = fill_match_q != '0;
  assign fill_poisoned = fill_poison_held & (fill_size_log2 >= fill_level);
  assign entry_decrement = {ENTRIES{fill_check}} & fill_match_q;

  // Find the poison level of every entry
  // The level is the smallest aligned block around the page that meets the range.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_poison_level
    logic [47:0] difference;
    logic [5:0]  group_any;
    logic [2:0]  group_top [6];
    logic [5:0]  level;

    assign difference = {3'b000, (entry_vpn[entry] ^ poison_base) & poison_keep};

    // Find the highest differing bit in groups of eight
    for (genvar group = 0; group < 6; group++) begin : g_group
      assign group_any[group] = difference[group*8 +: 8] != 8'h00;

      always_comb begin
        group_top[group] = 3'd0;
        for (int bit_index = 1; bit_index < 8; bit_index++) begin
          if (difference[group*8+bit_index]) begin
            group_top[group] = 3'(bit_index);
          end
        end
      end
    end

    always_comb begin
      level = 6'd12;
      for (int group = 0; group < 6; group++) begin
        if (group_any[group]) begin
          level = 6'(group * 8) + 6'(group_top[group]) + 6'd13;
        end
      end
    end

    always_ff @(posedge poison_clk) begin
      poison_level_q[entry] <= level;
    end
  end

  atc_clock_gate u_gate_poison (
    .clk         (clk),
    .enable      (poison_valid),
    .test_enable (scan_en),
    .gated_clk   (poison_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poison_hit_q <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        poison_hit_q[entry] <= poison_valid & entry_valid[entry] & (entry_pasid[entry] == poison_pasid);
      end
    end
  end

  // Apply the poison
  // An entry reallocated at the last edge was compared with its old page, so it is masked.
  assign entry_poison = poison_hit_q & entry_valid & ~record_alloc_q;

  // Update the entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                  tag_clk;
    logic                  state_clk;
    logic                  state_enable;
    logic [COUNT_BITS-1:0] count_next;
    logic [COUNT_BITS-1:0] poison_count_after_fill;
    logic [COUNT_BITS-1:0] poison_count_next;
    logic [5:0]            level_next;

    atc_clock_gate u_gate_tag (
      .clk         (clk),
      .enable      (entry_alloc[entry]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    logic [44:0]           vpn_q;
    logic [19:0]           pasid_q;
    logic [COUNT_BITS-1:0] count_q;
    logic [COUNT_BITS-1:0] poison_count_q;
    logic [5:0]            level_q;

    always_ff @(posedge tag_clk) begin
      vpn_q <= result_vpn;
      pasid_q <= result_pasid;
    end

    assign entry_vpn[entry] = vpn_q;
    assign entry_pasid[entry] = pasid_q;

    // A miss, a fill and an invalidation can meet on one entry in one cycle
    always_comb begin
      if (entry_alloc[entry]) begin
        count_next = COUNT_BITS'(1);
      end else if (entry_increment[entry] & ~entry_decrement[entry]) begin
        count_next = entry_count[entry] + COUNT_BITS'(entry_count[entry] != COUNT_MAX);
      end else if (entry_decrement[entry] & ~entry_increment[entry]) begin
        count_next = entry_count[entry] - COUNT_BITS'(1);
      end else begin
        count_next = entry_count[entry];
      end
    end

    // The fill lowers the poison count before a new invalidation sets it
    always_comb begin
      if (entry_decrement[entry] & (entry_poison_count[entry] != '0)) begin
        poison_count_after_fill = entry_poison_count[entry] - COUNT_BITS'(1);
      end else begin
        poison_count_after_fill = entry_poison_count[entry];
      end

      if (entry_alloc[entry]) begin
        poison_count_next = '0;
      end else if (entry_poison[entry]) begin
        poison_count_next = count_next;
      end else begin
        poison_count_next = poison_count_after_fill;
      end

      if (entry_poison[entry] & (poison_count_after_fill != '0) & (entry_level[entry] < poison_level_q[entry])) begin
        level_next = entry_level[entry];
      end else if (entry_poison[entry]) begin
        level_next = poison_level_q[entry];
      end else begin
        level_next = entry_level[entry];
      end
    end

    assign state_enable = entry_alloc[entry] | entry_increment[entry] | entry_decrement[entry] | entry_poison[entry];

    atc_clock_gate u_gate_state (
      .clk         (clk),
      .enable      (state_enable),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      count_q <= count_next;
      poison_count_q <= poison_count_next;
      level_q <= level_next;
    end

    assign entry_count[entry] = count_q;
    assign entry_poison_count[entry] = poison_count_q;
    assign entry_level[entry] = level_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
      end else if (state_enable) begin
        entry_valid[entry] <= count_next != '0;
      end
    end

    assign entry_freed[entry] = entry_decrement[entry] & ~entry_increment[entry] & (entry_count[entry] == COUNT_BITS'(1));
  end

  // Count the entries in use
  assign in_use_next = entries_in_use + 6'(record_new & (record_free != '0)) - 6'(entry_freed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_in_use <= 6'd0;
      table_full <= 1'b0;
    end else begin
      entries_in_use <= in_use_next;
      table_full <= in_use_next > LAST_OPEN;
    end
  end

endmodule
