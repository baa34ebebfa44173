// Bank replacement beside a fill

`timescale 1ns/1ps

module bank_lru_tb;

  localparam int BANKS = 3;
  localparam int LARGE_SIZES [BANKS] = '{4, 6, 16};
  localparam longint TIMEOUT = 4000;
  localparam logic [19:0] PASID = 20'h0_0a11;
  localparam logic [5:0] PERM_RW = 6'b00_0011;

  typedef logic [44:0] vpn_t;
  typedef logic [39:0] ppn_t;

  typedef struct packed {
    logic fill;
    vpn_t vpn;
  } request_t;

  typedef struct packed {
    logic [BANKS-1:0]       hit;
    logic [BANKS-1:0][39:0] ppn;
    logic [BANKS-1:0][5:0]  perm;
  } outcome_t;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // Banks with each accepted size of the large-page array, all driven alike

  logic        rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic        req_fill = 1'b0;
  vpn_t        req_vpn = '0;
  logic [19:0] req_pasid = '0;
  logic [4:0]  fill_size = '0;
  ppn_t        fill_ppn = '0;
  logic [5:0]  fill_perm = '0;

  logic [BANKS-1:0]       rsp_valid;
  logic [BANKS-1:0]       rsp_hit;
  logic [BANKS-1:0][39:0] rsp_ppn;
  logic [BANKS-1:0][5:0]  rsp_perm;
  logic [BANKS-1:0]       sweep_done;
  logic [BANKS-1:0][7:0]  scan_out;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    atc_bank #(.LARGE_ENTRIES(LARGE_SIZES[b])) u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .req_valid   (req_valid),
      .req_fill    (req_fill),
      .req_vpn     (req_vpn),
      .req_pasid   (req_pasid),
      .fill_size   (fill_size),
      .fill_ppn    (fill_ppn),
      .fill_perm   (fill_perm),
      .rsp_valid   (rsp_valid[b]),
      .rsp_hit     (rsp_hit[b]),
      .rsp_ppn     (rsp_ppn[b]),
      .rsp_perm    (rsp_perm[b]),
      .sweep_load  (1'b0),
      .sweep_index (2'd0),
      .sweep_base  (45'd0),
      .sweep_size  (6'd0),
      .sweep_pasid (20'd0),
      .sweep_start (1'b0),
      .sweep_done  (sweep_done[b]),
      .clear_all   (1'b0),
      .scan_en     (1'b0),
      .scan_in     (8'h00),
      .scan_out    (scan_out[b])
    );
  end

  // Requests by the edge at which the input register loads them

  longint   now = 0;
  event     tick;
  bit       in_reset = 1'b1;
  request_t schedule[longint];
  outcome_t outcomes[longint];
  int       errors = 0;
  string    first_error = "";

  function automatic void note(string text);
    $display("[%0d] bank_lru: %s", now, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors == 1) first_error = text;
    $display("[%0d] bank_lru: ERROR %s", now, text);
  endfunction

  function automatic void finish();
    if (errors == 0) $display("DIRECTED PASS bank_lru");
    else $display("DIRECTED FAIL bank_lru: %s (%0d errors)", first_error, errors);
    $finish;
  endfunction

  function automatic vpn_t page(int set, int tag);
    return {31'(tag + 1), 8'(set), 6'h00};
  endfunction

  function automatic ppn_t ppn_of(vpn_t vpn);
    return {8'h5c, vpn[31:0]};
  endfunction

  function automatic string name_of(vpn_t vpn);
    return $sformatf("set %0d page %0d", vpn[13:6], vpn[44:14] - 1);
  endfunction

  // Sample the results of the lookups loaded three edges earlier
  function automatic void observe();
    longint loaded;
    bit lookup;
    outcome_t o;
    loaded = now - 3;
    lookup = schedule.exists(loaded) && !schedule[loaded].fill;
    for (int b = 0; b < BANKS; b++) begin
      if (rsp_valid[b] !== lookup) begin
        fail($sformatf("bank %0d: rsp_valid %b at edge %0d, lookup loaded at %0d: %b", b, rsp_valid[b], now, loaded,
                       lookup));
        continue;
      end
      if (lookup) begin
        o.hit[b] = rsp_hit[b];
        o.ppn[b] = rsp_ppn[b];
        o.perm[b] = rsp_perm[b];
      end
    end
    if (lookup) outcomes[loaded] = o;
  endfunction

  function automatic void drive();
    longint next;
    next = now + 1;
    req_valid = !in_reset && schedule.exists(next);
    if (req_valid) begin
      req_fill = schedule[next].fill;
      req_vpn = schedule[next].vpn;
      req_pasid = PASID;
      fill_size = 5'd0;
      fill_ppn = req_fill ? ppn_of(req_vpn) : '0;
      fill_perm = req_fill ? PERM_RW : '0;
    end else begin
      req_fill = 1'b0;
      req_vpn = '0;
      req_pasid = '0;
      fill_size = '0;
      fill_ppn = '0;
      fill_perm = '0;
    end
  endfunction

  always @(negedge clk) begin
    now = now + 1;
    if (!in_reset) observe();
    drive();
    if (now > TIMEOUT) begin
      fail($sformatf("time-out at edge %0d", now));
      finish();
    end
    -> tick;
  end

  // Sequence helpers

  task automatic reset_banks();
    in_reset = 1'b1;
    schedule.delete();
    outcomes.delete();
    rst_n = 1'b0;
    repeat (4) @(tick);
    rst_n = 1'b1;
    repeat (4) @(tick);
    in_reset = 1'b0;
  endtask

  // Keep the bank's rule that no request follows a fill by one cycle
  function automatic void request(longint at, bit fill, vpn_t vpn);
    if (at <= now + 1 || schedule.exists(at) || (schedule.exists(at - 1) && schedule[at - 1].fill)
        || (fill && schedule.exists(at + 1)))
      fail($sformatf("bench: request at %0d cannot be placed", at));
    else schedule[at] = '{fill: fill, vpn: vpn};
  endfunction

  task automatic run_until(longint last);
    while (now < last) @(tick);
  endtask

  // Return bank b's hit for the lookup loaded at edge at, and check its translation
  function automatic bit hit_at(longint at, int b);
    outcome_t o;
    vpn_t vpn;
    if (!outcomes.exists(at)) begin
      fail($sformatf("bank %0d: no result for the lookup loaded at %0d", b, at));
      return 1'b0;
    end
    o = outcomes[at];
    vpn = schedule[at].vpn;
    if (o.hit[b] === 1'b1 && (o.ppn[b] !== ppn_of(vpn) || o.perm[b] !== PERM_RW))
      fail($sformatf("bank %0d: %s hit page %010h perm %02h, expected %010h %02h", b, name_of(vpn), o.ppn[b],
                     o.perm[b], ppn_of(vpn), PERM_RW));
    if (o.hit[b] === 1'b0 && (o.ppn[b] !== '0 || o.perm[b] !== '0))
      fail($sformatf("bank %0d: miss of %s carries page %010h perm %02h", b, name_of(vpn), o.ppn[b], o.perm[b]));
    return o.hit[b] === 1'b1;
  endfunction

  function automatic string said(bit hit);
    if (hit) return "hit";
    return "missed";
  endfunction

  function automatic void expect_at(longint at, bit hit, string why);
    for (int b = 0; b < BANKS; b++)
      if (hit_at(at, b) != hit)
        fail($sformatf("bank %0d: %s %s, expected it to have %s (%s)", b, name_of(schedule[at].vpn), said(!hit),
                       said(hit), why));
  endfunction

  // A hit on way 2 and a fill of way 0, one or two cycles apart

  task automatic hit_beside_fill(int offset);
    localparam int SET = 37;
    vpn_t a [6];
    longint first;
    longint hit_edge;
    longint fill_edge;
    longint late_edge;
    longint look [6];
    bit one;
    bit three;
    string order;

    note($sformatf("hit then fill %0d cycles later: filling ways 0 to 3 of set %0d", offset, SET));
    reset_banks();
    for (int t = 0; t < 6; t++) a[t] = page(SET, t);

    // Fill ways 0 to 3 one at a time
    first = now + 2;
    for (int t = 0; t < 4; t++) request(first + 4 * t, 1'b1, a[t]);

    // Hit way 2 at edge e, and fill a fifth page at e + offset
    hit_edge = first + 20;
    fill_edge = hit_edge + offset;
    late_edge = fill_edge + 6;
    request(hit_edge, 1'b0, a[2]);
    request(fill_edge, 1'b1, a[4]);
    request(late_edge, 1'b1, a[5]);

    // Look A2 up first, then the rest
    look = '{late_edge + 6, late_edge + 7, late_edge + 8, late_edge + 9, late_edge + 10, late_edge + 11};
    request(look[0], 1'b0, a[2]);
    request(look[1], 1'b0, a[4]);
    request(look[2], 1'b0, a[5]);
    request(look[3], 1'b0, a[0]);
    request(look[4], 1'b0, a[1]);
    request(look[5], 1'b0, a[3]);
    note($sformatf("lookup of A2 loaded at %0d, fill of A4 at %0d, fill of A5 at %0d", hit_edge, fill_edge, late_edge));
    run_until(look[5] + 4);

    expect_at(hit_edge, 1'b1, "the lookup of step 2");
    expect_at(look[0], 1'b1, "A5 must not replace way 2 after its hit");
    expect_at(look[1], 1'b1, "A4 was filled");
    expect_at(look[2], 1'b1, "A5 was filled");
    expect_at(look[3], 1'b0, "A4 takes way 0 from the bits 000");
    for (int b = 0; b < BANKS; b++) begin
      one = hit_at(look[4], b);
      three = hit_at(look[5], b);
      order = one ? "hit, then fill" : "fill, then hit";
      if (one == three)
        fail($sformatf("bank %0d: A1 %s and A3 %s, expected A5 to replace exactly one of them", b, said(one),
                       said(three)));
      else if (hit_at(look[0], b))
        note($sformatf("bank %0d (%0d large entries): A5 took way %0d (%s), A2 hits", b, LARGE_SIZES[b],
                       one ? 3 : 1, order));
    end
  endtask

  // A hit moves its own set's bits and no other set's of its group of 16

  task automatic hit_in_group();
    localparam int OWN = 16;
    localparam int NEIGHBOUR = 17;
    vpn_t own [5];
    vpn_t other [5];
    longint first;
    longint at;
    longint look;
    string victim;

    note($sformatf("hits in set %0d beside set %0d of the same group", OWN, NEIGHBOUR));
    reset_banks();
    for (int t = 0; t < 5; t++) begin
      own[t] = page(OWN, t);
      other[t] = page(NEIGHBOUR, t);
    end

    // Fill four ways of both sets, leaving both at 000
    first = now + 2;
    for (int t = 0; t < 4; t++) begin
      request(first + 6 * t, 1'b1, own[t]);
      request(first + 6 * t + 3, 1'b1, other[t]);
    end

    // Point the neighbour at way 2 by a hit on its way 1
    at = first + 30;
    request(at, 1'b0, other[1]);

    // Hit way 2 of the own set, which would point a shared tree at way 0
    request(at + 4, 1'b0, own[2]);

    // Fill both sets, each from its own bits
    request(at + 12, 1'b1, other[4]);
    request(at + 16, 1'b1, own[4]);
    note($sformatf("neighbour hit at %0d, own hit at %0d, fills at %0d and %0d", at, at + 4, at + 12, at + 16));

    look = at + 20;
    for (int t = 0; t < 5; t++) begin
      request(look + t, 1'b0, other[t]);
      request(look + 5 + t, 1'b0, own[t]);
    end
    run_until(look + 14);

    expect_at(at, 1'b1, "way 1 of the neighbour was filled");
    expect_at(at + 4, 1'b1, "way 2 of the own set was filled");
    expect_at(look, 1'b1, "the neighbour's bits point at way 2");
    expect_at(look + 1, 1'b1, "the neighbour's bits point at way 2");
    expect_at(look + 2, 1'b0, "the neighbour's own bits point at way 2");
    expect_at(look + 3, 1'b1, "the neighbour's bits point at way 2");
    expect_at(look + 4, 1'b1, "the neighbour's fill");
    expect_at(look + 5, 1'b0, "the own set's bits point at way 0");
    for (int t = 1; t < 5; t++) expect_at(look + 5 + t, 1'b1, "the own set's bits point at way 0");
    for (int b = 0; b < BANKS; b++) begin
      if (!hit_at(look + 2, b)) victim = "way 2, from its own bits";
      else if (!hit_at(look, b)) victim = "way 0, from bits that the other set's hit moved";
      else victim = "neither way 0 nor way 2";
      note($sformatf("bank %0d: the neighbour's fill replaced %s", b, victim));
    end
  endtask

  // Hits in the other pair leave a pair's own way bit alone

  task automatic hits_across_pairs(int pair, bit both);
    localparam int SET = 90;
    string pairs [2] = '{"west", "east"};
    vpn_t a [5];
    int ways [$];
    string listed;
    int victim;
    int taken;
    longint first;
    longint at;
    longint fill_edge;
    longint look;

    // Move the pair's bit with its own hits, then hit the way of the other pair whose index would turn the
    // pair's bit away from the victim if that hit wrote it
    ways.push_back(2 * pair);
    if (both) ways.push_back(2 * pair + 1);
    ways.push_back(both ? 2 * (1 - pair) : 2 * (1 - pair) + 1);
    victim = both ? 2 * pair : 2 * pair + 1;
    listed = $sformatf("%0d", ways[0]);
    for (int i = 1; i < ways.size(); i++)
      if (i == ways.size() - 1) listed = $sformatf("%s and %0d", listed, ways[i]);
      else listed = $sformatf("%s, %0d", listed, ways[i]);
    note($sformatf("%s pair's bit: hits of ways %s in set %0d, then a fill that must take way %0d", pairs[pair],
                   listed, SET, victim));
    reset_banks();
    for (int t = 0; t < 5; t++) a[t] = page(SET, t);

    // Fill ways 0 to 3, leaving the bits at 000
    first = now + 2;
    for (int t = 0; t < 4; t++) request(first + 4 * t, 1'b1, a[t]);

    // Space the hits and the fill so that each sees the bits of the one before
    at = first + 20;
    foreach (ways[i]) request(at + 4 * i, 1'b0, a[ways[i]]);
    fill_edge = at + 4 * ways.size() + 4;
    request(fill_edge, 1'b1, a[4]);
    note($sformatf("hits loaded from %0d, fill of A4 at %0d", at, fill_edge));

    look = fill_edge + 6;
    for (int t = 0; t < 5; t++) request(look + t, 1'b0, a[t]);
    run_until(look + 8);

    foreach (ways[i]) expect_at(at + 4 * i, 1'b1, "ways 0 to 3 were filled");
    for (int t = 0; t < 4; t++)
      expect_at(look + t, t != victim, $sformatf("A4 must replace way %0d", victim));
    expect_at(look + 4, 1'b1, "A4 was filled");
    for (int b = 0; b < BANKS; b++) begin
      taken = -1;
      for (int t = 0; t < 4; t++)
        if (!hit_at(look + t, b)) taken = t;
      if (taken < 0) note($sformatf("bank %0d: A4 replaced no way", b));
      else note($sformatf("bank %0d: A4 replaced way %0d", b, taken));
    end
  endtask

  initial begin
    note($sformatf("%0d banks with %0d, %0d and %0d large entries", BANKS, LARGE_SIZES[0], LARGE_SIZES[1],
                   LARGE_SIZES[2]));
    hit_beside_fill(1);
    hit_beside_fill(2);
    hit_in_group();
    for (int pair = 0; pair < 2; pair++) begin
      hits_across_pairs(pair, 1'b0);
      hits_across_pairs(pair, 1'b1);
    end
    note($sformatf("%0d errors", errors));
    finish();
  end

endmodule
