// Bank partition

module atc_bank #(
  parameter int LARGE_ENTRIES = 6  // 4 to 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  input  logic        req_fill,
  input  logic [44:0] req_vpn,
  input  logic [19:0] req_pasid,
  input  logic [4:0]  fill_size,
  input  logic [39:0] fill_ppn,
  input  logic [5:0]  fill_perm,

  output logic        rsp_valid,
  output logic        rsp_hit,
  output logic [39:0] rsp_ppn,
  output logic [5:0]  rsp_perm,

  input  logic        sweep_load,
  input  logic [1:0]  sweep_index,
  input  logic [44:0] sweep_base,
  input  logic [5:0]  sweep_size,
  input  logic [19:0] sweep_pasid,
  input  logic        sweep_start,
  output logic        sweep_done,
  input  logic        clear_all,

  input  logic        scan_en,
  // Scan insertion stitches the chains to these pins.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic              reset;
  logic              req_valid_q;
  logic              req_fill_q;
  logic [44:0]       req_vpn_q;
  logic [19:0]       req_pasid_q;
  logic [4:0]        fill_size_q;
  logic [39:0]       fill_ppn_q;
  logic [5:0]        fill_perm_q;
  logic              sweep_load_q;
  logic [1:0]        sweep_index_q;
  logic [44:0]       sweep_base_q;
  logic [5:0]        sweep_size_q;
  logic [19:0]       sweep_pasid_q;
  logic              sweep_start_q;
  logic              clear_all_q;

  logic              lookup;
  logic              fill_small;
  logic              fill_large;
  logic              fill_small_q;
  logic [1:0]        victim;
  logic [3:0]        set_valid_q;

  logic              sweep_read;
  logic [7:0]        sweep_set;
  logic [3:0]        sweep_clear;
  logic [7:0]        sweep_clear_set;
  logic [3:0]        range_active;
  logic [3:0][44:0]  range_base;
  logic [3:0][44:0]  range_mask;
  logic [3:0][19:0]  range_pasid;

  logic [7:0]        sram_address;
  logic [3:0]        sram_enable;
  logic              sram_clock_enable;
  logic [3:0]        sram_write;
  logic [127:0]      write_word;
  // Bits 127:114 of every word are spare, written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][127:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][44:0]  way_base;
  logic [3:0][36:0]  way_tag;
  logic [3:0][2:0]   way_size;
  logic [3:0][19:0]  way_pasid;
  logic [3:0][39:0]  way_page;
  logic [3:0][5:0]   way_perm;

  logic              lookup_q;
  logic [17:0]       vpn_low_q;
  logic              small_hit_q;
  logic [1:0]        small_way_q;
  logic [39:0]       small_page_q;
  logic [5:0]        small_perm_q;
  logic [2:0]        small_size_q;
  logic              large_hit_q;
  logic [39:5]       large_page_q;
  logic [5:0]        large_perm_q;
  logic [4:0]        large_size_q;

  // Input register
  atc_bank_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_fill      (req_fill),
    .req_vpn       (req_vpn),
    .req_pasid     (req_pasid),
    .fill_size     (fill_size),
    .fill_ppn      (fill_ppn),
    .fill_perm     (fill_perm),
    .sweep_load    (sweep_load),
    .sweep_index   (sweep_index),
    .sweep_base    (sweep_base),
    .sweep_size    (sweep_size),
    .sweep_pasid   (sweep_pasid),
    .sweep_start   (sweep_start),
    .clear_all     (clear_all),
    .reset         (reset),
    .req_valid_q   (req_valid_q),
    .req_fill_q    (req_fill_q),
    .req_vpn_q     (req_vpn_q),
    .req_pasid_q   (req_pasid_q),
    .fill_size_q   (fill_size_q),
    .fill_ppn_q    (fill_ppn_q),
    .fill_perm_q   (fill_perm_q),
    .sweep_load_q  (sweep_load_q),
    .sweep_index_q (sweep_index_q),
    .sweep_base_q  (sweep_base_q),
    .sweep_size_q  (sweep_size_q),
    .sweep_pasid_q (sweep_pasid_q),
    .sweep_start_q (sweep_start_q),
    .clear_all_q   (clear_all_q)
  );

  // Decode the request
  assign lookup = req_valid_q && !req_fill_q;
  assign fill_small = req_valid_q && req_fill_q && fill_size_q <= 5'd4;
  assign fill_large = req_valid_q && req_fill_q && fill_size_q > 5'd4;

  // Valid and replacement state
  atc_bank_state u_state (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (reset),
    .clear           (clear_all_q),
    .set             (sram_address),
    .fill            (fill_small),
    .hit             (small_hit_q),
    .hit_set         (vpn_low_q[13:6]),
    .hit_way         (small_way_q),
    .sweep_clear     (sweep_clear),
    .sweep_clear_set (sweep_clear_set),
    .fill_q          (fill_small_q),
    .victim          (victim),
    .set_valid_q     (set_valid_q)
  );

  // SRAM ways
  // A small fill writes its victim way one cycle after it is loaded, from the set state
  // registered in between. The input register holds the fill's fields through that cycle,
  // because the top sends the bank nothing in the cycle after a fill.
  assign sram_address = (req_valid_q || fill_small_q) ? req_vpn_q[13:6] : sweep_set;
  assign write_word = {14'd0, fill_perm_q, fill_ppn_q, req_pasid_q, fill_size_q[2:0], req_vpn_q};

  // Clock the SRAMs in any cycle that may enable one
  // The way's own enable waits for the victim decode, which is too late for
  // a gate clocked ahead of the SRAM.
  assign sram_clock_enable = lookup || sweep_read || fill_small_q;

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign sram_write[w] = fill_small_q && victim == 2'(w);
    assign sram_enable[w] = lookup || sweep_read || sram_write[w];

    atc_sram_256x128 u_sram (
      .clk          (clk),
      .test_enable  (scan_en),
      .clock_enable (sram_clock_enable),
      .enable       (sram_enable[w]),
      .write        (sram_write[w]),
      .address      (sram_address),
      .write_data   (write_word),
      .read_data    (read_word[w])
    );

    assign way_base[w] = read_word[w][44:0];
    assign way_tag[w] = {read_word[w][44:14], read_word[w][5:0]};
    assign way_size[w] = read_word[w][47:45];
    assign way_pasid[w] = read_word[w][67:48];
    assign way_page[w] = read_word[w][107:68];
    assign way_perm[w] = read_word[w][113:108];
  end

  // Way compare
  atc_bank_ways u_ways (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .lookup      (lookup),
    .vpn         (req_vpn_q),
    .pasid       (req_pasid_q),
    .set_valid_q (set_valid_q),
    .way_tag     (way_tag),
    .way_size    (way_size),
    .way_pasid   (way_pasid),
    .way_page    (way_page),
    .way_perm    (way_perm),
    .lookup_q    (lookup_q),
    .hit_q       (small_hit_q),
    .hit_way_q   (small_way_q),
    .page_q      (small_page_q),
    .perm_q      (small_perm_q),
    .size_q      (small_size_q),
    .vpn_low_q   (vpn_low_q)
  );

  // Large pages
  atc_bank_large #(
    .LARGE_ENTRIES (LARGE_ENTRIES)
  ) u_large (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .clear        (clear_all_q),
    .lookup       (lookup),
    .fill         (fill_large),
    .vpn          (req_vpn_q[44:5]),
    .pasid        (req_pasid_q),
    .fill_size    (fill_size_q),
    .fill_page    (fill_ppn_q[39:5]),
    .fill_perm    (fill_perm_q),
    .check_start  (sweep_start_q),
    .range_active (range_active),
    .range_base   (range_base),
    .range_mask   (range_mask),
    .range_pasid  (range_pasid),
    .hit_q        (large_hit_q),
    .page_q       (large_page_q),
    .perm_q       (large_perm_q),
    .size_q       (large_size_q)
  );

  // Sweep
  atc_bank_sweep u_sweep (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .load           (sweep_load_q),
    .index          (sweep_index_q),
    .base           (sweep_base_q),
    .size           (sweep_size_q),
    .pasid          (sweep_pasid_q),
    .start          (sweep_start_q),
    .busy           (req_valid_q),
    .fill           (req_valid_q && req_fill_q),
    .set_valid_q    (set_valid_q),
    .way_base       (way_base),
    .way_size       (way_size),
    .way_pasid      (way_pasid),
    .read           (sweep_read),
    .read_set       (sweep_set),
    .clear_q        (sweep_clear),
    .clear_set_q    (sweep_clear_set),
    .done_q         (sweep_done),
    .range_active_q (range_active),
    .range_base_q   (range_base),
    .range_mask     (range_mask),
    .range_pasid_q  (range_pasid)
  );

  // Output register
  atc_bank_output u_output (
    .clk        (clk),
    .reset      (reset),
    .lookup     (lookup_q),
    .vpn_low    (vpn_low_q),
    .small_hit  (small_hit_q),
    .small_page (small_page_q),
    .small_perm (small_perm_q),
    .small_size (small_size_q),
    .large_hit  (large_hit_q),
    .large_page (large_page_q),
    .large_perm (large_perm_q),
    .large_size (large_size_q),
    .rsp_valid  (rsp_valid),
    .rsp_hit    (rsp_hit),
    .rsp_ppn    (rsp_ppn),
    .rsp_perm   (rsp_perm)
  );

  assign scan_out = 8'd0;

endmodule
