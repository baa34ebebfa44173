// Miss table

module atc_miss_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Lookup at E5 and E6, and the result in the east output register
  input  logic        ahead_valid,
  input  logic [44:0] ahead_vpn,
  input  logic [19:0] ahead_pasid,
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
  input  logic        fill_check_ahead,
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
  localparam int TAG_BITS = 65;
  localparam int GROUPS = 7;
  localparam int GROUP_BITS = 10;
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
  logic [ENTRIES-1:0]    entry_poison_held;

  logic [TAG_BITS-1:0]   entry_tag          [ENTRIES];
  logic [TAG_BITS-1:0]   ahead_tag;
  logic [TAG_BITS-1:0]   fill_tag;

  logic                  ahead_clk;
  logic [GROUPS-1:0]     lookup_group       [ENTRIES];
  logic [GROUPS-1:0]     lookup_group_q     [ENTRIES];
  logic                  alloc_clk;
  logic [TAG_BITS-1:0]   alloc_tag_q;
  logic                  alloc_match;
  logic [ENTRIES-1:0]    lookup_match;
  logic [ENTRIES-1:0]    record_match_q;
  logic                  record_previous_q;
  logic [ENTRIES-1:0]    record_entry_q;
  logic [ENTRIES-1:0]    record_alloc_q;
  logic [ENTRIES-1:0]    record_fresh;
  logic [ENTRIES-1:0]    record_free;
  logic [ENTRIES-1:0]    record_target;
  logic                  record_new;
  logic                  record_any_fresh;
  logic                  table_open;
  logic [ENTRIES-1:0]    entry_alloc;
  logic [ENTRIES-1:0]    entry_increment;

  logic [GROUPS-1:0]     fill_group         [ENTRIES];
  logic [GROUPS-1:0]     fill_group_q       [ENTRIES];
  logic                  fill_group_clk;
  logic                  fill_pending_q;
  logic [ENTRIES-1:0]    fill_match_q;
  logic                  fill_match_clk;
  logic [ENTRIES-1:0]    entry_decrement;
  logic [5:0]            fill_level;
  logic                  fill_poison_held;

  logic [ENTRIES-1:0]    poison_hit_q;
  logic [5:0]            poison_level_q     [ENTRIES];
  logic                  poison_clk;
  logic [ENTRIES-1:0]    entry_poison;

  logic [ENTRIES-1:0]    free_candidate;
  logic                  free_plain;
  logic                  free_beside_previous;
  logic                  free_beside_fresh;
  logic                  count_up;
  logic                  count_down;
  logic [5:0]            in_use_up;
  logic [5:0]            in_use_down;
  logic [5:0]            in_use_next;
  logic                  full_next;

  // Compare the lookup with every entry, in groups at E5
  // An entry allocated at the E6 edge was compared with its old contents, so it takes a compare with a copy of its new tag.
  assign ahead_tag = {ahead_pasid, ahead_vpn};
  assign fill_tag = {fill_pasid, fill_vpn};

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_tag
    assign entry_tag[entry] = {entry_pasid[entry], entry_vpn[entry]};
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_group
    for (genvar group = 0; group < GROUPS; group++) begin : g_bits
      localparam int LOW = group * GROUP_BITS;
      localparam int HIGH = (group == GROUPS - 1) ? TAG_BITS - 1 : LOW + GROUP_BITS - 1;

      assign lookup_group[entry][group] = entry_tag[entry][HIGH:LOW] == ahead_tag[HIGH:LOW];

      if (group == 0) begin : g_valid
        assign fill_group[entry][group] = entry_valid[entry] & (entry_tag[entry][HIGH:LOW] == fill_tag[HIGH:LOW]);
      end else begin : g_tag_only
        assign fill_group[entry][group] = entry_tag[entry][HIGH:LOW] == fill_tag[HIGH:LOW];
      end
    end
  end

  atc_clock_gate u_gate_ahead (
    .clk         (clk),
    .enable      (ahead_valid),
    .test_enable (scan_en),
    .gated_clk   (ahead_clk)
  );

  always_ff @(posedge ahead_clk) begin
    lookup_group_q <= lookup_group;
  end

  atc_clock_gate u_gate_alloc (
    .clk         (clk),
    .enable      (result_miss),
    .test_enable (scan_en),
    .gated_clk   (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    alloc_tag_q <= {result_pasid, result_vpn};
  end

  assign alloc_match = {context_pasid, context_vpn} == alloc_tag_q;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_lookup_match
    assign lookup_match[entry] = entry_valid[entry] & (record_alloc_q[entry] ? alloc_match : (lookup_group_q[entry] == '1));
  end

  // Compare with the miss ahead too, because it is recorded at the same edge as this compare.
  always_ff @(posedge clk) begin
    record_match_q <= lookup_match;
    record_previous_q <= context_valid & result_miss & (context_vpn == result_vpn) & (context_pasid == result_pasid);
  end

  // Pick the entry for the recorded miss
  // An entry allocated at the last edge was compared with its old contents, so it is masked.
  assign record_fresh = record_match_q & entry_valid & ~record_alloc_q;
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_free
    if (entry == 0) begin : g_first
      assign record_free[entry] = ~entry_valid[entry];
    end else begin : g_next
      assign record_free[entry] = ~entry_valid[entry] & (entry_valid[entry-1:0] == '1);
    end
  end

  assign record_any_fresh = record_fresh != '0;
  assign record_new = result_miss & ~record_previous_q & ~record_any_fresh;
  assign table_open = entry_valid != '1;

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
  assign entry_increment = {ENTRIES{result_miss}} & (record_previous_q ? record_entry_q : record_fresh);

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

  // Match the fill in groups in the cycle after acceptance
  // The groups are combined a cycle later, still ahead of the check.
  atc_clock_gate u_gate_fill (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_group_clk)
  );

  always_ff @(posedge fill_group_clk) begin
    fill_group_q <= fill_group;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending_q <= 1'b0;
    end else begin
      fill_pending_q <= fill_valid;
    end
  end

  atc_clock_gate u_gate_fill_match (
    .clk         (clk),
    .enable      (fill_pending_q),
    .test_enable (scan_en),
    .gated_clk   (fill_match_clk)
  );

  always_ff @(posedge fill_match_clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      fill_match_q[entry] <= fill_group_q[entry] == '1;
    end
  end

  // Read the poison state of the matched entry
  always_comb begin
    fill_level = '0;
    fill_poison_held = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      fill_level = fill_level | ({6{fill_match_q[entry]}} & entry_level[entry]);
      fill_poison_held = fill_poison_held | (fill_match_q[entry] & entry_poison_held[entry]);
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
    logic                  valid_next;
    logic                  single_next;
    logic                  held_next;
    logic                  held_q;
    logic                  free_ahead_q;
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

    // Derive the valid bit from the old count, so it does not wait for the new one
    always_comb begin
      if (entry_alloc[entry]) begin
        valid_next = 1'b1;
      end else if (entry_increment[entry] & ~entry_decrement[entry]) begin
        valid_next = 1'b1;
      end else if (entry_decrement[entry] & ~entry_increment[entry]) begin
        valid_next = entry_count[entry] != COUNT_BITS'(1);
      end else begin
        valid_next = entry_count[entry] != '0;
      end
    end

    // Track a nonzero poison count in a flag of its own
    always_comb begin
      if (entry_alloc[entry]) begin
        held_next = 1'b0;
      end else if (entry_poison[entry]) begin
        held_next = valid_next;
      end else if (entry_decrement[entry] & entry_poison_held[entry]) begin
        held_next = entry_poison_count[entry] != COUNT_BITS'(1);
      end else begin
        held_next = entry_poison_held[entry];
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
      held_q <= held_next;
      level_q <= level_next;
    end

    assign entry_poison_held[entry] = held_q;
    assign entry_count[entry] = count_q;
    assign entry_poison_count[entry] = poison_count_q;
    assign entry_level[entry] = level_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
      end else if (state_enable) begin
        entry_valid[entry] <= valid_next;
      end
    end

    // Find a cycle ahead whether the fill check will free the entry
    // The matched entry is valid until its check, so only a miss can change its count in the cycle before.
    always_comb begin
      if (entry_alloc[entry]) begin
        single_next = 1'b1;
      end else if (entry_increment[entry] & ~entry_decrement[entry]) begin
        single_next = entry_count[entry] == '0;
      end else if (entry_decrement[entry] & ~entry_increment[entry]) begin
        single_next = entry_count[entry] == COUNT_BITS'(2);
      end else begin
        single_next = entry_count[entry] == COUNT_BITS'(1);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_ahead_q <= 1'b0;
      end else begin
        free_ahead_q <= fill_check_ahead & fill_match_q[entry] & single_next;
      end
    end

    assign free_candidate[entry] = free_ahead_q;
  end

  // Count the entries in use
  // The count's neighbours and their flags are computed from registers, so the miss and the fill only select one.
  assign free_plain = free_candidate != '0;
  assign free_beside_previous = (free_candidate & ~record_entry_q) != '0;
  assign free_beside_fresh = (free_candidate & ~record_fresh) != '0;
  assign count_up = record_new & table_open;

  always_comb begin
    if (!result_miss) begin
      count_down = free_plain;
    end else if (record_previous_q) begin
      count_down = free_beside_previous;
    end else begin
      count_down = free_beside_fresh;
    end
  end

  assign in_use_up = entries_in_use + 6'd1;
  assign in_use_down = entries_in_use - 6'd1;

  always_comb begin
    if (count_up & ~count_down) begin
      in_use_next = in_use_up;
      full_next = in_use_up > LAST_OPEN;
    end else if (count_down & ~count_up) begin
      in_use_next = in_use_down;
      full_next = in_use_down > LAST_OPEN;
    end else begin
      in_use_next = entries_in_use;
      full_next = entries_in_use > LAST_OPEN;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_in_use <= 6'd0;
      table_full <= 1'b0;
    end else begin
      entries_in_use <= in_use_next;
      table_full <= full_next;
    end
  end

endmodule
