// Fill guard

module atc_fill_guard (
  input  logic        clk,
  input  logic        rst_pin_n,
  input  logic        rst_hold_n,
  input  logic        scan_en,

  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [44:0] fill_addr,
  input  logic [19:0] fill_pasid,
  input  logic [39:0] fill_page,
  input  logic        fill_s,
  input  logic [5:0]  fill_perm,

  input  logic        ahead_valid,
  input  logic [44:0] ahead_vpn,
  input  logic [19:0] ahead_pasid,
  input  logic        context_valid,
  input  logic [44:0] context_vpn,
  input  logic [19:0] context_pasid,
  input  logic        result_miss,
  input  logic [44:0] result_vpn,
  input  logic [19:0] result_pasid,

  input  logic        poison_valid,
  input  logic [44:0] poison_base,
  input  logic [44:0] poison_keep,
  input  logic [19:0] poison_pasid,

  input  logic        pass_hold,
  output logic        guard_idle,

  output logic        write_request,
  output logic [44:0] write_vpn,
  output logic [19:0] write_pasid,
  output logic [4:0]  write_size,
  output logic [39:0] write_ppn,
  output logic [5:0]  write_perm,
  output logic [1:0]  write_bank,
  input  logic        write_slot,

  output logic        table_full,
  output logic [5:0]  entries_in_use,
  output logic        written_event,
  output logic        poisoned_event,
  output logic        unmatched_event,
  output logic        failed_event
);

  logic        input_valid_q;
  logic [44:0] input_addr_q;
  logic [19:0] input_pasid_q;
  logic [39:0] input_page_q;
  logic        input_s_q;
  logic [5:0]  input_perm_q;
  logic        accept;

  logic [39:0] below;
  logic [5:0]  size_log2;
  logic        stage_clk;
  logic [5:0]  size_log2_q;
  logic        permitted_q;

  logic [2:0]  check_q;
  logic        slot_wait_q;
  logic        busy_next;
  logic        fill_matched;
  logic        fill_poisoned;
  logic        write_now;

  // Register the fill pins
  assign accept = fill_valid & fill_ready;

  always_ff @(posedge clk) begin
    input_addr_q <= fill_addr;
    input_pasid_q <= fill_pasid;
    input_page_q <= fill_page;
    input_s_q <= fill_s;
    input_perm_q <= fill_perm;
  end

  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= accept;
    end
  end

  // Decode the translation size
  atc_size_decode #(
    .WIDTH (40),
    .LIMIT (53)
  ) u_size (
    .field     (input_page_q),
    .s         (input_s_q),
    .below     (below),
    .size_log2 (size_log2)
  );

  // Stage the bank request
  // A translation above 1 GB is cached as the 1 GB block that holds the address.
  atc_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (input_valid_q),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    write_vpn <= input_addr_q & ~{27'd0, below[17:0]};
    write_pasid <= input_pasid_q;
    write_size <= (size_log2 > 6'd30) ? 5'd18 : 5'(size_log2 - 6'd12);
    write_ppn <= (input_page_q & ~below) | (input_addr_q[39:0] & below & {{22{1'b1}}, 18'd0});
    write_perm <= input_perm_q;
    write_bank <= input_addr_q[5:4] ^ input_addr_q[15:14] ^ input_addr_q[25:24] ^ input_addr_q[35:34];
    size_log2_q <= size_log2;
    permitted_q <= input_perm_q[0] | input_perm_q[1];
  end

  // Check the fill three cycles after its match
  // By then every invalidation accepted up to the fill's own edge has poisoned the table.
  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      check_q <= 3'b000;
    end else begin
      check_q <= {check_q[1:0], input_valid_q};
    end
  end

  atc_miss_table u_table (
    .clk              (clk),
    .rst_n            (rst_hold_n),
    .scan_en          (scan_en),
    .ahead_valid      (ahead_valid),
    .ahead_vpn        (ahead_vpn),
    .ahead_pasid      (ahead_pasid),
    .context_valid    (context_valid),
    .context_vpn      (context_vpn),
    .context_pasid    (context_pasid),
    .result_miss      (result_miss),
    .result_vpn       (result_vpn),
    .result_pasid     (result_pasid),
    .fill_valid       (input_valid_q),
    .fill_vpn         (input_addr_q),
    .fill_pasid       (input_pasid_q),
    .fill_check_ahead (check_q[1]),
    .fill_check       (check_q[2]),
    .fill_size_log2   (size_log2_q),
    .fill_matched     (fill_matched),
    .fill_poisoned    (fill_poisoned),
    .poison_valid     (poison_valid),
    .poison_base      (poison_base),
    .poison_keep      (poison_keep),
    .poison_pasid     (poison_pasid),
    .table_full       (table_full),
    .entries_in_use   (entries_in_use)
  );

  // Decide the outcome
  assign write_now = check_q[2] & fill_matched & ~fill_poisoned & permitted_q;

  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      write_request <= 1'b0;
      written_event <= 1'b0;
      poisoned_event <= 1'b0;
      unmatched_event <= 1'b0;
      failed_event <= 1'b0;
    end else begin
      write_request <= write_now;
      written_event <= write_now;
      poisoned_event <= check_q[2] & fill_matched & fill_poisoned;
      unmatched_event <= check_q[2] & ~fill_matched;
      failed_event <= check_q[2] & fill_matched & ~fill_poisoned & ~permitted_q;
    end
  end

  // Wait for the fill slot
  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      slot_wait_q <= 1'b0;
    end else begin
      slot_wait_q <= write_now | (slot_wait_q & ~write_slot);
    end
  end

  // Take one fill at a time, until its check or its slot
  assign busy_next = accept | input_valid_q | check_q[0] | check_q[1] | write_now | (slot_wait_q & ~write_slot);

  // Apply the reset pin last, because its input budget leaves room for one gate
  always_ff @(posedge clk) begin
    fill_ready <= rst_pin_n & (rst_hold_n & ~pass_hold & ~busy_next);
  end

  assign guard_idle = ~fill_ready & ~input_valid_q & (check_q == 3'b000) & ~write_request & ~slot_wait_q;

endmodule
