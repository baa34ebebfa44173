// Sweep pace under one-bank load

`timescale 1ns/1ps

module sweep_pace_tb;

  localparam int BANK = 1;
  localparam int PAGES = 16;
  localparam int INVAL_CYCLE = 200;
  localparam int BOUND = 1100;
  localparam int WORKLOAD_BOUND = 1074;
  localparam int CPL_TIMEOUT = 3000;
  localparam int DRAIN_TIMEOUT = 500;
  localparam longint TIMEOUT = 80000;
  localparam int PERIODS [11] = '{6, 8, 9, 10, 11, 12, 14, 16, 20, 24, 32};
  localparam int FILL_GAPS [3] = '{9, 10, 11};
  localparam int BACKLOG = 16;
  localparam logic [19:0] PASID = 20'h0_0a11;
  localparam logic [19:0] PASID_OTHER = 20'h0_0b22;
  localparam logic [4:0] ITAG = 5'd7;
  localparam logic [5:0] PERM_RW = 6'b00_0011;
  localparam logic [56:0] SPREAD_BASE = 57'h00_0040_0000_0000;

  typedef logic [56:0] va_t;

  typedef struct {
    va_t    addr;
    longint accept;
    bit     hit;
  } lookup_t;

  typedef struct {
    va_t    addr;
    longint from;
  } fill_t;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        lookup_valid = 1'b0;
  logic [56:0] lookup_addr = '0;
  logic [19:0] lookup_pasid = '0;
  logic [11:0] lookup_id = '0;
  logic        inval_valid = 1'b0;
  logic [44:0] inval_addr = '0;
  logic        inval_s = 1'b0;
  logic [19:0] inval_pasid = '0;
  logic [4:0]  inval_itag = '0;
  logic        inval_local = 1'b0;
  logic        cpl_ready = 1'b1;
  logic        fill_valid = 1'b0;
  logic [44:0] fill_addr = '0;
  logic [19:0] fill_pasid = '0;
  logic [39:0] fill_page = '0;
  logic        fill_s = 1'b0;
  logic [5:0]  fill_perm = '0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         lookup_ready, inval_ready, fill_ready, result_valid, result_hit, cpl_valid, cpl_local, reg_ack;
  wire  [56:0] result_addr;
  wire  [19:0] result_pasid;
  wire  [11:0] result_id;
  wire  [39:0] result_page;
  wire  [5:0]  result_perm;
  wire  [31:0] cpl_itag_vector, reg_rdata;

  atc_top dut (.*);

  // Bench state, by edge number (edge n is the n-th rising edge of clk)

  longint  now = 0;
  event    tick;
  int      errors = 0;
  string   first_error = "";
  bit      in_reset = 1'b1;

  // 0 idle, 1 listed lookups, 2 one-bank load, 3 spread stream
  int      mode = 0;
  va_t     listed[$];
  int      period = 0;
  int      backlog = 0;
  bit      hold = 1'b0;
  longint  stream_start = 0;
  int      misses_sent = 0;
  bit      held = 1'b0;
  va_t     held_addr = '0;
  bit      held_miss = 1'b0;
  lookup_t pending[$];
  fill_t   fills[$];
  int      lookup_count = 0;
  int      fill_gap = 0;
  int      fills_sent = 0;
  longint  last_fill = -1;

  longint  inval_offer = -1;
  longint  inval_edge = -1;
  longint  cpl_edge = -1;

  // Pass figures, from the invalidation's acceptance to the completion
  int      pass_fills = 0;
  int      pass_low = 0;
  int      pass_pairs = 0;
  int      low_run = 0;
  int      stream_low = 0;
  int      pass_dry = 0;

  function automatic void note(string text);
    $display("[%0d] sweep_pace: %s", now, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors == 1) first_error = text;
    $display("[%0d] sweep_pace: ERROR %s", now, text);
  endfunction

  function automatic void finish();
    if (errors == 0) $display("DIRECTED PASS sweep_pace");
    else $display("DIRECTED FAIL sweep_pace: %s (%0d errors)", first_error, errors);
    $finish;
  endfunction

  // Addresses and the host's translations

  function automatic int bank_of(va_t a);
    return int'(a[17:16] ^ a[27:26] ^ a[37:36] ^ a[47:46]);
  endfunction

  function automatic va_t bank_page(int set, int tag);
    va_t a;
    a = '0;
    a[17:16] = 2'(BANK);
    a[25:18] = 8'(set);
    a[35:28] = 8'(tag);
    a[45:38] = 8'(tag >> 8);
    return a;
  endfunction

  function automatic va_t load_page(int i);
    return bank_page(i, 0);
  endfunction

  // Sets 0 to 15 hold the load's pages, so the misses go to the others
  function automatic va_t miss_page(int n);
    return bank_page(PAGES + n % (256 - PAGES), 1 + n / (256 - PAGES));
  endfunction

  function automatic bit in_spread(va_t a);
    return a[56:20] == SPREAD_BASE[56:20];
  endfunction

  // The spread region is mapped in 64 KB blocks, everything else in 4 KB pages
  function automatic logic [39:0] page_of(va_t a);
    return {in_spread(a) ? 8'h6d : 8'h5c, a[43:12]};
  endfunction

  // Observe the outputs after each edge

  function automatic void observe_results();
    lookup_t l;
    if (result_valid === 1'b1) begin
      if (pending.size() == 0) begin
        fail($sformatf("result for %015h with no lookup outstanding", result_addr));
        return;
      end
      l = pending.pop_front();
      if (now != l.accept + 7)
        fail($sformatf("result for the lookup accepted at %0d presented after edge %0d", l.accept, now));
      if (result_addr !== l.addr || result_pasid !== PASID)
        fail($sformatf("result for %015h/%05h, expected %015h", result_addr, result_pasid, l.addr));
      if (result_hit !== l.hit)
        fail($sformatf("lookup of %015h accepted at %0d gave hit %b, expected %b", l.addr, l.accept, result_hit, l.hit));
      else if (l.hit && (result_page !== page_of(l.addr) || result_perm !== PERM_RW))
        fail($sformatf("hit on %015h gave page %010h perm %02h", l.addr, result_page, result_perm));
      if (result_hit === 1'b0) fills.push_back('{addr: result_addr, from: now + 2});
    end else if (pending.size() > 0 && pending[0].accept + 7 < now) begin
      l = pending.pop_front();
      fail($sformatf("no result for the lookup of %015h accepted at %0d", l.addr, l.accept));
    end
  endfunction

  function automatic void observe_completion();
    if (cpl_valid !== 1'b1 || cpl_edge >= 0) return;
    cpl_edge = now;
    if (inval_edge < 0) fail("completion presented with no invalidation accepted");
    if (cpl_itag_vector !== 32'(1) << ITAG || cpl_local !== 1'b0)
      fail($sformatf("completion vector %08h local %b, expected %08h 0", cpl_itag_vector, cpl_local, 32'(1) << ITAG));
  endfunction

  // lookup_ready as seen here is sampled at the next edge
  function automatic void observe_ready();
    bit in_pass;
    in_pass = inval_edge >= 0 && cpl_edge < 0;
    if (mode == 3 && lookup_ready !== 1'b1) stream_low++;
    if (!in_pass) return;
    if (lookup_ready !== 1'b1) begin
      pass_low++;
      low_run++;
    end else begin
      if (low_run == 2) pass_pairs++;
      low_run = 0;
    end
  endfunction

  // Drive the inputs for the next edge

  function automatic void drive_lookup();
    longint next;
    longint cycle;
    va_t a;
    bit offer;
    bit hit;
    bit miss;
    next = now + 1;
    cycle = next - stream_start;
    offer = 1'b0;
    miss = 1'b0;
    case (mode)
      1: if (listed.size() > 0) begin
        a = listed[0];
        offer = 1'b1;
      end
      2: begin
        if (held) begin
          a = held_addr;
          miss = held_miss;
        end else begin
          // Send a miss that fell due while a lookup was held as soon as the lookup is taken, so that a held
          // stream still misses once in every period
          if (backlog > 0) miss = misses_sent - fills_sent < backlog;
          else if (hold) miss = period > 0 && cycle >= 0 && misses_sent <= cycle / period;
          else miss = period > 0 && cycle % period == 0;
          a = miss ? miss_page(misses_sent) : load_page(int'(cycle % PAGES));
        end
        offer = 1'b1;
      end
      3: begin
        a = SPREAD_BASE + 57'(cycle % 256) * 57'h1000;
        offer = 1'b1;
      end
      default: ;
    endcase
    hit = mode >= 2 && !miss;
    lookup_valid = offer && !in_reset;
    lookup_addr = lookup_valid ? a : '0;
    lookup_pasid = lookup_valid ? PASID : '0;
    lookup_id = lookup_valid ? 12'(lookup_count) : '0;
    if (lookup_valid && lookup_ready === 1'b1) begin
      pending.push_back('{addr: a, accept: next, hit: hit});
      lookup_count++;
      if (mode == 1) void'(listed.pop_front());
      if (miss) misses_sent++;
    end

    // Keep a refused lookup for the next cycle when the stream holds them
    held = hold && mode == 2 && lookup_valid && lookup_ready !== 1'b1;
    held_addr = held ? a : '0;
    held_miss = held && miss;
  endfunction

  // Answer every miss in order, from the edge after the result is captured, and no sooner than fill_gap
  // cycles after the previous fill
  function automatic void drive_fill();
    fill_t f;
    logic [39:0] page;
    bit due;
    due = fill_gap == 0 || now + 1 >= last_fill + fill_gap;
    if (fill_gap > 0 && due && inval_edge >= 0 && cpl_edge < 0 && !(fills.size() > 0 && fills[0].from <= now + 1))
      pass_dry++;
    if (!in_reset && due && fills.size() > 0 && fills[0].from <= now + 1) begin
      f = fills[0];
      page = page_of(f.addr);
      fill_valid = 1'b1;
      fill_addr = f.addr[56:12];
      fill_pasid = PASID;
      fill_s = in_spread(f.addr);
      fill_page = in_spread(f.addr) ? {page[39:4], 4'b0111} : page;
      fill_perm = PERM_RW;
      if (fill_ready === 1'b1) begin
        void'(fills.pop_front());
        fills_sent++;
        last_fill = now + 1;
        if (inval_edge >= 0 && cpl_edge < 0) pass_fills++;
      end
    end else begin
      fill_valid = 1'b0;
      fill_addr = '0;
      fill_pasid = '0;
      fill_s = 1'b0;
      fill_page = '0;
      fill_perm = '0;
    end
  endfunction

  // Offer a 4 KB invalidation of the first load page with another PASID, so nothing is removed
  function automatic void drive_inval();
    va_t target;
    target = load_page(0);
    inval_valid = !in_reset && inval_offer >= 0 && inval_edge < 0 && now + 1 >= inval_offer;
    inval_addr = inval_valid ? target[56:12] : '0;
    inval_s = 1'b0;
    inval_pasid = inval_valid ? PASID_OTHER : '0;
    inval_itag = inval_valid ? ITAG : '0;
    inval_local = 1'b0;
    if (inval_valid && inval_ready === 1'b1) inval_edge = now + 1;
  endfunction

  always @(negedge clk) begin
    now = now + 1;
    if (!in_reset) begin
      observe_results();
      observe_completion();
      observe_ready();
    end
    drive_lookup();
    drive_fill();
    drive_inval();
    if (now > TIMEOUT) begin
      fail($sformatf("time-out at edge %0d", now));
      finish();
    end
    -> tick;
  end

  // Sequence helpers

  task automatic reset_design();
    int waited;
    in_reset = 1'b1;
    mode = 0;
    listed.delete();
    pending.delete();
    fills.delete();
    held = 1'b0;
    fill_gap = 0;
    last_fill = -1;
    inval_offer = -1;
    inval_edge = -1;
    cpl_edge = -1;
    rst_n = 1'b0;
    repeat (4) @(tick);
    rst_n = 1'b1;
    waited = 0;
    while (!(lookup_ready === 1'b1 && inval_ready === 1'b1 && fill_ready === 1'b1) && waited < 16) begin
      @(tick);
      waited++;
    end
    if (waited == 16) fail("readies still low 16 cycles after reset");
    in_reset = 1'b0;
  endtask

  // Wait for every result and every fill
  task automatic drain();
    longint start;
    start = now;
    while ((pending.size() > 0 || fills.size() > 0) && now - start < DRAIN_TIMEOUT) @(tick);
    if (pending.size() > 0 || fills.size() > 0)
      fail($sformatf("%0d results and %0d fills still due after %0d cycles", pending.size(), fills.size(),
                     DRAIN_TIMEOUT));
    repeat (32) @(tick);
  endtask

  // Look each page up once, so that its miss is answered with a fill
  task automatic warm(va_t pages[$]);
    listed = pages;
    mode = 1;
    while (listed.size() > 0) @(tick);
    mode = 0;
    drain();
  endtask

  // Run a stream and offer the invalidation at its cycle INVAL_CYCLE
  task automatic stream(int kind);
    mode = kind;
    stream_start = now + 2;
    misses_sent = 0;
    fills_sent = 0;
    held = 1'b0;
    inval_offer = stream_start + INVAL_CYCLE;
    inval_edge = -1;
    cpl_edge = -1;
    pass_fills = 0;
    pass_low = 0;
    pass_pairs = 0;
    low_run = 0;
    stream_low = 0;
    pass_dry = 0;
    while (cpl_edge < 0 && now < inval_offer + CPL_TIMEOUT) @(tick);
    mode = 0;
    held = 1'b0;
    if (inval_edge != inval_offer)
      fail($sformatf("invalidation offered at %0d into an idle front end was accepted at %0d", inval_offer, inval_edge));
    if (cpl_edge < 0) fail($sformatf("no completion within %0d cycles of the invalidation", CPL_TIMEOUT));
    drain();
  endtask

  // Count from the edge that takes the invalidation (inval_valid and inval_ready high) to the edge that
  // loads cpl_valid high, one edge before the host can take the completion, as the workload figure does
  function automatic longint completion_cycles();
    return cpl_edge < 0 ? longint'(CPL_TIMEOUT) : cpl_edge - inval_edge;
  endfunction

  // Report a one-bank run's figure and hold it to the bound
  function automatic void judge(string label, string name);
    longint cycles;
    cycles = completion_cycles();
    $display("FIGURE completion_cycles %s %0d", name, cycles);
    note($sformatf("%s: completion %0d cycles after the invalidation, accepted at %0d and presented after %0d",
                   label, cycles, inval_edge, cpl_edge));
    note($sformatf("%s: %0d fills in the pass, lookup_ready low in %0d cycles, %0d runs of exactly two", label,
                   pass_fills, pass_low, pass_pairs));
    if (cycles > BOUND) fail($sformatf("%s: completion after %0d cycles, over %0d", label, cycles, BOUND));
  endfunction

  task automatic load_run(int fill_period, bit hold_refused);
    va_t pages[$];
    string label;
    string name;
    label = fill_period > 0 ? $sformatf("a miss every %0d cycles", fill_period) : "no fills";
    name = fill_period > 0 ? $sformatf("P=%0d", fill_period) : "no_fills";
    if (hold_refused) begin
      label = {label, ", refused lookups held"};
      name = {"held_", name};
    end
    note($sformatf("one-bank load with %s: reset, %0d pages of bank %0d cached", label, PAGES, BANK));
    reset_design();
    for (int i = 0; i < PAGES; i++) pages.push_back(load_page(i));
    warm(pages);
    period = fill_period;
    hold = hold_refused;
    stream(2);
    hold = 1'b0;
    judge(label, name);
    if (fill_period == 0 && completion_cycles() > WORKLOAD_BOUND)
      fail($sformatf("%s: completion after %0d cycles, over the workload figure %0d", label, completion_cycles(),
                     WORKLOAD_BOUND));
  endtask

  // Keep BACKLOG misses unanswered and send a fill every gap cycles, from a run of new pages at the start
  task automatic backlog_run(int gap);
    va_t pages[$];
    string label;
    label = $sformatf("a backlog of %0d misses, a fill every %0d cycles", BACKLOG, gap);
    note($sformatf("one-bank load with %s: reset, %0d pages of bank %0d cached", label, PAGES, BANK));
    reset_design();
    for (int i = 0; i < PAGES; i++) pages.push_back(load_page(i));
    warm(pages);
    period = 0;
    backlog = BACKLOG;
    fill_gap = gap;
    stream(2);
    backlog = 0;
    fill_gap = 0;
    judge(label, $sformatf("backlog_F=%0d", gap));
    note($sformatf("%s: %0d misses sent in the stream, no fill ready in %0d cycles of the pass that were due one",
                   label, misses_sent, pass_dry));
    if (pass_dry > 0) fail($sformatf("%s: the backlog ran dry in %0d cycles of the pass", label, pass_dry));
  endtask

  // Lookups in 4 KB steps over 64 KB blocks, 16 in a row to each bank in turn
  task automatic spread_run();
    va_t blocks[$];
    longint cycles;
    note("spread stream: reset, 16 blocks of 64 KB cached over the four banks");
    reset_design();
    for (int j = 0; j < 16; j++) begin
      blocks.push_back(SPREAD_BASE + 57'(j) * 57'h1_0000);
      if (bank_of(blocks[j]) != j % 4) fail($sformatf("bench: block %0d is in bank %0d", j, bank_of(blocks[j])));
    end
    warm(blocks);
    stream(3);
    cycles = completion_cycles();
    $display("FIGURE completion_cycles spread %0d", cycles);
    note($sformatf("spread stream: completion %0d cycles after the invalidation, lookup_ready low in %0d stream cycles",
                   cycles, stream_low));
    if (stream_low > 0) fail($sformatf("spread stream: lookup_ready low in %0d cycles", stream_low));
    if (cycles > BOUND) fail($sformatf("spread stream: completion after %0d cycles, over %0d", cycles, BOUND));
  endtask

  initial begin
    for (int i = 0; i < PAGES; i++)
      if (bank_of(load_page(i)) != BANK || bank_of(miss_page(i)) != BANK) fail("bench: a page outside the bank");
    foreach (PERIODS[i]) load_run(PERIODS[i], 1'b0);
    load_run(0, 1'b0);
    foreach (FILL_GAPS[i]) backlog_run(FILL_GAPS[i]);
    foreach (PERIODS[i]) load_run(PERIODS[i], 1'b1);
    spread_run();
    note($sformatf("%0d errors", errors));
    finish();
  end

endmodule
