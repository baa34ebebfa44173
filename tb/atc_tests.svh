// Test sequences of the address translation cache testbench

  localparam perm_t PERM_R = 6'b000001;
  localparam perm_t PERM_RW = 6'b000011;
  localparam perm_t PERM_NONE = 6'b101000;
  localparam int RANDOM_FLUSHES_MIN = 4;
  localparam int RANDOM_BUSY_FLUSHES_MIN = 1;
  // A random run lasts RANDOM_CYCLES, and starts no flush until FLUSH_GAP cycles after its start or after the
  // last flush's acknowledge. A flush empties the cache, and refilling it takes about a thousand cycles of
  // mostly missing lookups, so the gap lets most lookups of the run hit (+random_cycles and +flush_gap
  // override both for a trial)
  localparam int RANDOM_CYCLES = 16000;
  localparam int FLUSH_GAP = 2500;
  localparam int RANDOM_HIT_SHARE_MIN = 60;

  bit [31:0] register_value;

  function automatic perm_t random_perm();
    perm_t p;
    p = 6'(rng.next());
    if (p[1:0] == 2'b00) p[0] = 1'b1;
    return p;
  endfunction

  function automatic ppn_t random_pa(int log2);
    return clear_page_below(40'(rng.next()), log2);
  endfunction

  // Draw every random value in a statement of its own. Verilator evaluates call arguments right to
  // left and the four-state simulator left to right, and a run must repeat in both.
  function automatic mapping add_random(pasid_t pasid, va_t va, int log2, int pa_log2);
    perm_t perm;
    ppn_t pa;
    perm = random_perm();
    pa = random_pa(pa_log2);
    return pt.add(pasid, va, log2, pa, perm);
  endfunction

  task automatic expect_register(bit [11:0] addr, bit [31:0] value, string what);
    bit [31:0] v;
    reg_read(addr, v);
    if (v != value) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, v, value));
  endtask

  task automatic clear_counters();
    for (int a = 12'h010; a <= REG_LAST; a += 4) reg_write_word(12'(a), 32'(rng.next()));
  endtask

  // Top up the lookup queue so that one lookup is offered every cycle
  task automatic feed_lookups(ref va_t pages[$], input pasid_t pasid, input int count);
    int sent;
    sent = 0;
    while (sent < count) begin
      while (lookup_queue.size() < 3 && sent < count) begin
        va_t a;
        a = pages[rng.below(pages.size())];
        a[11:0] = 12'(rng.next());
        void'(push_lookup(a, pasid));
        sent++;
      end
      @(tick);
    end
  endtask

  function automatic void start_read(bit [11:0] addr);
    if (reg_busy) return;
    reg_op_write = 0;
    reg_op_addr = addr;
    reg_op_data = 0;
    reg_op_at = 0;
    reg_op_hold = rng.below(3);
    reg_dropped = 0;
    reg_busy = 1;
  endfunction

  // Invalidation of a range that the workload's lookups never reach
  function automatic int push_far_inval();
    va_t far;
    int sizes[6] = '{12, 13, 16, 21, 30, 40};
    int log2;
    bit is_local;
    bit whole;
    far = {5'h1f, 52'(rng.next())};
    log2 = sizes[rng.below(6)];
    if (rng.chance(25)) begin
      is_local = rng.chance(20);
      whole = rng.chance(20);
      return push_inval(far, whole ? 57 : log2, PASID_B, is_local);
    end
    return push_inval(far, log2, PASID_A, rng.chance(10));
  endfunction

  // Sustained hits over every bank during passes, then one bank under load

  task automatic test_workload();
    va_t region;
    va_t large_region;
    va_t pages[$];
    va_t bank_pages[$];
    longint start_count;
    longint start_edge;
    real rate;
    longint worst;
    longint low_before;
    int seq;

    region = 57'h00_0120_0040_0000;
    large_region = 57'h00_0120_8000_0000;
    host_delay_min = 6;
    host_delay_max = 16;

    note("warming 64 translations of 64 KB, two of 2 MB and 16 of 4 KB");
    for (int k = 0; k < 64; k++) begin
      va_t a;
      a = region + 57'(k) * 57'h1_0000;
      void'(add_random(PASID_A, a, 16, 16));
      for (int p = 0; p < 16; p++) pages.push_back(a + 57'(p) * 57'h1000);
      void'(push_lookup(a + 57'(rng.below(16)) * 57'h1000, PASID_A));
    end
    for (int t = 0; t < 2; t++) begin
      va_t a;
      a = large_region + 57'(t) * 57'h20_0000;
      void'(add_random(PASID_A, a, 21, 21));
      for (int b = 0; b < 4; b++) void'(push_lookup(in_bank(a + 57'(rng.below(512)) * 57'h1000, b), PASID_A));
      for (int p = 0; p < 512; p += 7) pages.push_back(a + 57'(p) * 57'h1000);
    end
    for (int t = 0; t < 16; t++) begin
      va_t a;
      a = {5'h02, 40'(rng.next()), 12'h000};
      pages.push_back(a);
      void'(push_lookup(a, PASID_A));
    end
    drain();
    clear_counters();

    note("starting invalidation passes on ranges that the lookups do not touch");
    cpl_mode = 1;
    cpl_percent = 60;
    for (int i = 0; i < 3; i++) void'(push_far_inval());
    while (model.outstanding.size() == 0) @(tick);

    note("measuring 10000 cycles of spread hits");
    feed_lookups(pages, PASID_A, 3);
    expect_lookup_ready = 1;
    start_count = accepted_lookups;
    start_edge = now;
    for (int c = 0; c < 10000; c++) begin
      while (lookup_queue.size() < 3) begin
        va_t a;
        a = pages[rng.below(pages.size())];
        a[11:0] = 12'(rng.next());
        void'(push_lookup(a, PASID_A));
      end
      if (model.outstanding.size() + inval_queue.size() < 3 && rng.chance(20)) void'(push_far_inval());
      if (c % 700 == 350) start_read(12'(4 * rng.range(0, 12)));
      if (c % 2500 == 0) note($sformatf("%0d cycles measured, %0d completions", c, completions));
      @(tick);
    end
    rate = real'(accepted_lookups - start_count) / 10000.0;
    expect_lookup_ready = 0;
    note($sformatf("%0d lookups accepted in 10000 cycles from when %0d", accepted_lookups - start_count, start_edge + 1));
    $display("FIGURE lookups_per_cycle %.4f", rate);
    if (rate < 1.0) fail($sformatf("lookup rate %.4f under spread hits", rate));

    note("invalidation under full lookup load to bank 0");
    foreach (pages[i]) if (bank_of(pages[i]) == 0) bank_pages.push_back(pages[i]);
    cpl_mode = 0;
    worst = 0;
    for (int trial = 0; trial < 2; trial++) begin
      while (model.outstanding.size() > 0 || inval_queue.size() > 0 || cpl_seen) begin
        while (lookup_queue.size() < 3) void'(push_lookup(bank_pages[rng.below(bank_pages.size())], PASID_A));
        @(tick);
      end
      for (int c = 0; c < 40; c++) begin
        while (lookup_queue.size() < 3) void'(push_lookup(bank_pages[rng.below(bank_pages.size())], PASID_A));
        @(tick);
      end
      seq = push_far_inval();
      low_before = lookup_ready_low;
      while (!inval_done.exists(seq)) begin
        while (lookup_queue.size() < 3) begin
          va_t a;
          a = bank_pages[rng.below(bank_pages.size())];
          a[11:0] = 12'(rng.next());
          void'(push_lookup(a, PASID_A));
        end
        if (inval_accept.exists(seq) && now - inval_accept[seq] > 3000) begin
          fail("no completion under one-bank load");
          break;
        end
        @(tick);
      end
      if (inval_done.exists(seq)) begin
        note($sformatf("completion %0d cycles after the invalidation, lookup_ready low in %0d cycles",
                       inval_done[seq] - inval_accept[seq], lookup_ready_low - low_before));
        if (inval_done[seq] - inval_accept[seq] > worst) worst = inval_done[seq] - inval_accept[seq];
      end
    end
    $display("FIGURE invalidation_cycles %0d", worst);
    if (worst > 1100) fail($sformatf("completion took %0d cycles under one-bank load", worst));
    read_all_registers();
  endtask

  // Reset in mid-traffic, with a transfer in the first cycle after each reset

  task automatic after_reset_accesses(string what);
    int lseq;
    int iseq;
    int fseq;
    bit [31:0] v;
    longint x;
    lseq = push_lookup(57'h00_0000_4000_3000, PASID_A);
    iseq = push_inval(57'h00_0000_4000_3000, 12, PASID_A);
    fseq = push_fill(57'h00_0777_0000_0000, PASID_C, 40'h12345, 12, PERM_RW);
    while (release_edge == NEVER) @(tick);
    x = release_edge;
    reg_access(0, REG_ID, 0, v, x + 4);
    if (v != ID_VALUE) fail($sformatf("%s: ID read at X+4 gave %08h", what, v));
    if (reg_start != x + 4) fail($sformatf("%s: register request sampled at %0d, not X+4", what, reg_start));
    reg_read(REG_LOOKUP_STALLS, v);
    note($sformatf("%s: LOOKUP_STALLS %0d at %0d, %0d stalls seen from X+3", what, v, reg_start,
                   stalls_between(x + 3, reg_ack_edge)));
    wait_lookup(lseq);
    wait_fill(fseq);
    while (!inval_accept.exists(iseq)) @(tick);
    if (lookup_log[lseq].accept > x + 4 || inval_accept[iseq] > x + 4 || fill_accept[fseq] > x + 4)
      fail($sformatf("%s: first transfers at %0d %0d %0d, X is %0d", what, lookup_log[lseq].accept,
                     inval_accept[iseq], fill_accept[fseq], x));
    if (lookup_log[lseq].hit) fail($sformatf("%s: lookup after reset hit", what));
    wait_inval_done(iseq);
  endtask

  task automatic busy_traffic(va_t pages[$]);
    foreach (pages[i]) void'(push_lookup(pages[i], PASID_A));
    for (int i = 0; i < 6; i++) void'(push_lookup({5'h03, 40'(rng.next()), 12'h000}, PASID_A));
    for (int i = 0; i < 3; i++) void'(push_inval({5'h04, 40'(rng.next()), 12'h000}, 12 + 3 * i, PASID_A, i == 1));
    void'(push_fill(57'h00_0555_0000_0000, PASID_C, 40'h777, 12, PERM_RW));
  endtask

  task automatic test_reset();
    va_t pages[$];
    bit [31:0] v;

    for (int i = 0; i < 8; i++) begin
      va_t a;
      a = {5'h01, 40'(rng.next()), 12'h000};
      void'(add_random(PASID_A, a, 12 + 2 * (i % 3), 16));
      pages.push_back(a);
      warm(a, PASID_A);
    end
    drain();

    note("reset 1: three cycles, valid held on every port, completion waiting");
    cpl_mode = 2;
    busy_traffic(pages);
    cycles(30);
    host_hold = 1;
    cycles(10);
    reset_assert(1);
    host_hold = 0;
    cpl_mode = 0;
    fork
      after_reset_accesses("reset 1");
      begin
        cycles(2);
        reset_release();
      end
    join
    drain();
    read_all_registers();
    foreach (pages[i]) expect_miss(pages[i] + 57'h0800, PASID_A, "reset 1");
    drain();

    note("reset 2: one cycle in mid-traffic");
    foreach (pages[i]) warm(pages[i], PASID_A);
    drain();
    busy_traffic(pages);
    cycles(14);
    reset_assert(1);
    fork
      after_reset_accesses("reset 2");
      reset_release();
    join
    drain();
    read_all_registers();
    foreach (pages[i]) expect_miss(pages[i], PASID_A, "reset 2");
    drain();

    note("reset 3: twenty cycles, misses outstanding, register request pending");
    host_hold = 1;
    busy_traffic(pages);
    cycles(20);
    fork
      begin
        reg_access(1, REG_CONTROL, 32'h1, v);
        if (v != 32'hdead_dead) note("flush finished low_before the reset");
      end
      begin
        reset_assert(0);
        host_hold = 0;
        fork
          after_reset_accesses("reset 3");
          begin
            cycles(19);
            reset_release();
          end
        join
      end
    join
    drain();
    read_all_registers();
    expect_register(REG_STATUS, 32'h0, "after reset 3");
  endtask

  // Fill and invalidation races

  task automatic counter_deltas(output int written, output int poisoned);
    bit [31:0] w;
    bit [31:0] p;
    reg_read(12'h01c, w);
    reg_read(12'h020, p);
    written = int'(w);
    poisoned = int'(p);
    reg_write_word(12'h01c, 0);
    reg_write_word(12'h020, 0);
  endtask

  task automatic test_races();
    va_t p;
    va_t others[$];
    mapping m;
    int seq;
    int iseq;
    int fseq;
    int written;
    int poisoned;
    longint e0;
    longint target;
    longint d;
    bit hit;
    ppn_t page;
    ppn_t old_pa;
    ppn_t new_pa;

    note("R2: miss, 16 other misses, invalidation, second miss, old fill, new fill");
    clear_counters();
    p = 57'h00_0200_1234_5000;
    old_pa = 40'h0_00ab_c001;
    new_pa = 40'h0_00de_f002;
    m = pt.add(PASID_A, p, 12, old_pa, PERM_RW);
    host_hold = 1;
    seq = push_lookup(p, PASID_A);
    for (int i = 0; i < 16; i++) begin
      va_t a;
      a = p + 57'(i + 1) * 57'h4_1000;
      others.push_back(a);
      void'(push_lookup(a, PASID_A));
    end
    drain_results();
    iseq = push_inval(p, 12, PASID_A);
    inval_remap[iseq] = '{map: m, pa: new_pa, perm: PERM_RW, hold: 0};
    while (!inval_accept.exists(iseq)) @(tick);
    cycles(4);
    void'(push_lookup(p, PASID_A));
    drain_results();
    wait_inval_done(iseq);
    host_hold = 0;
    drain();
    counter_deltas(written, poisoned);
    if (poisoned != 1 || written != 17)
      fail($sformatf("R2: %0d fills written and %0d poisoned, expected 17 and 1", written, poisoned));
    expect_hit(p, PASID_A, new_pa, PERM_RW, "R2 new fill");
    foreach (others[i]) void'(push_lookup(others[i], PASID_A));
    drain();

    note("miss against invalidation, I - M from -4 to +1");
    for (int offset = -4; offset <= 1; offset++) begin
      p = 57'h00_0210_0000_0000 + 57'(offset + 8) * 57'h10_0000;
      host_hold = 1;
      target = now + 10;
      seq = push_lookup(p, PASID_A, target);
      iseq = push_inval(p, 12, PASID_A, 0, target + RESULT_DELAY + offset);
      drain_results();
      while (!inval_accept.exists(iseq)) @(tick);
      d = inval_accept[iseq] - (lookup_log[seq].accept + RESULT_DELAY);
      host_hold = 0;
      drain();
      counter_deltas(written, poisoned);
      note($sformatf("I - M = %0d: written %0d, poisoned %0d", d, written, poisoned));
      if (d >= 0 && poisoned != 1) fail($sformatf("miss at M with invalidation at M + (%0d) was not poisoned", d));
      if (d <= -3 && written != 1) fail($sformatf("miss at M with invalidation at M + (%0d) was poisoned", d));
      if (poisoned == 1) expect_miss(p, PASID_A, "poisoned miss");
      drain();
    end

    note("fill against invalidation, I - F from -2 to +4");
    for (int offset = -2; offset <= 4; offset++) begin
      p = 57'h00_0220_0000_0000 + 57'(offset + 8) * 57'h10_0000;
      host_hold = 1;
      seq = push_lookup(p, PASID_A);
      drain_results();
      target = now + 10;
      fseq = host_take(p, PASID_A, target);
      iseq = push_inval(p, 12, PASID_A, 0, target + offset);
      if (offset == 0) void'(push_lookup(p + 57'h1_0000_0000, PASID_A, target));
      wait_fill(fseq);
      while (!inval_accept.exists(iseq)) @(tick);
      d = inval_accept[iseq] - fill_accept[fseq];
      wait_inval_done(iseq);
      expect_miss(p, PASID_A, $sformatf("fill with invalidation at F + (%0d), after completion", d));
      drain_results();
      void'(host_take(p, PASID_A, 0));
      host_hold = 0;
      drain();
      counter_deltas(written, poisoned);
      note($sformatf("I - F = %0d: written %0d, poisoned %0d", d, written, poisoned));
      if (d <= 0 && poisoned < 1) fail($sformatf("fill at F with invalidation at F + (%0d) was written", d));
      if (d >= 3 && poisoned != 0) fail($sformatf("fill at F with invalidation at F + (%0d) was dropped", d));
    end

    note("lookups racing a fill of the same page");
    p = 57'h00_0230_0004_0000;
    host_hold = 1;
    seq = push_lookup(p, PASID_A);
    drain_results();
    fseq = host_take(p, PASID_A, now + 12);
    for (int i = 0; i < 24; i++) void'(push_lookup(p + 57'(i % 4) * 57'h100, PASID_A, now + 2 + 2 * i));
    wait_fill(fseq);
    while (fill_check_edge >= 0) @(tick);
    cycles(1);
    expect_hit(p, PASID_A, lookup_hit_page(p), lookup_hit_perm(p), "lookup after the fill slot");
    host_hold = 0;
    drain();

    note("lookups racing the sweep of their own page");
    host_hold = 1;
    iseq = push_inval(p, 12, PASID_A);
    while (!inval_done.exists(iseq)) begin
      if (lookup_queue.size() < 2 && now % 4 == 0) void'(push_lookup(p, PASID_A));
      @(tick);
    end
    for (int i = 0; i < 20; i++) begin
      if (lookup_queue.size() < 2) void'(push_lookup(p, PASID_A));
      @(tick);
    end
    drain_results();
    foreach (lookup_log[i])
      if (lookup_log[i].presented >= inval_done[iseq] && lookup_log[i].hit)
        fail($sformatf("lookup presented at %0d hit after the completion at %0d", lookup_log[i].presented, inval_done[iseq]));
    host_hold = 0;
    drain();

    test_sweep_fill();
  endtask

  task automatic drain_results();
    while (lookup_queue.size() > 0 || model.expected.size() > 0) @(tick);
    cycles(2);
  endtask

  function automatic ppn_t lookup_hit_page(va_t a);
    int log2;
    ppn_t pa;
    perm_t perm;
    pt.translate(PASID_A, a[56:12], log2, pa, perm);
    return pa + ppn_t'(a[56:12] - clear_below(a[56:12], log2));
  endfunction

  function automatic perm_t lookup_hit_perm(va_t a);
    int log2;
    ppn_t pa;
    perm_t perm;
    pt.translate(PASID_A, a[56:12], log2, pa, perm);
    return perm;
  endfunction

  // Full invalidation queue under completion backpressure

  task automatic test_queue();
    va_t bases[6];
    int sizes[6] = '{12, 12, 16, 21, 30, 13};
    va_t lookups[$];
    int seqs[$];
    int leftover;
    int accepted;

    bases = '{57'h00_0040_0000_3000, 57'h00_0040_0000_5000, 57'h00_0040_0010_0000,
              57'h00_0040_0200_0000, 57'h00_0041_0000_0000, 57'h00_0040_0030_0000};
    for (int i = 0; i < 6; i++) begin
      void'(add_random(PASID_A, bases[i], sizes[i], sizes[i]));
      void'(add_random(PASID_B, bases[i], sizes[i], sizes[i]));
      for (int b = 0; b < 4; b++) begin
        va_t a;
        a = sizes[i] > 16 ? in_bank(bases[i] + 57'h2_3000, b) : bases[i] + 57'(b % (1 << (sizes[i] - 12))) * 57'h1000;
        lookups.push_back(a);
      end
    end
    foreach (lookups[i]) begin
      void'(push_lookup(lookups[i], PASID_A));
      void'(push_lookup(lookups[i], PASID_B));
    end
    drain();

    note("holding a completion with the queue filling behind it");
    cpl_mode = 2;
    for (int i = 0; i < 4; i++) void'(push_inval({5'h05, 40'(rng.next()), 12'h000}, 12, PASID_C));
    while (!cpl_seen) @(tick);
    cycles(4);
    read_all_registers();
    leftover = model.outstanding.size();
    note($sformatf("completion waiting, %0d invalidations still queued", leftover));

    note($sformatf("offering %0d invalidations to the %0d free places", QUEUE_DEPTH + 1 - leftover, QUEUE_DEPTH - leftover));
    for (int i = 0; i <= QUEUE_DEPTH - leftover; i++) begin
      va_t a;
      int log2;
      pasid_t pasid;
      case (i % 8)
        0: begin a = bases[0]; log2 = 12; pasid = PASID_B; end
        1: begin a = bases[0] + 57'h1000; log2 = 12; pasid = PASID_A; end
        2: begin a = bases[1] - 57'h1000; log2 = 13; pasid = PASID_A; end
        3: begin a = bases[2] + 57'h1_0000; log2 = 16; pasid = PASID_A; end
        4: begin a = bases[3] + 57'h20_0000; log2 = 21; pasid = PASID_B; end
        5: begin a = bases[4] + 57'h1_0000_0000; log2 = 31 + rng.below(2); pasid = PASID_B; end
        6: begin a = {5'h06, 40'(rng.next()), 12'h000}; log2 = 57; pasid = PASID_C; end
        default: begin a = bases[5] + 57'h4000; log2 = 14 + rng.below(2); pasid = PASID_A; end
      endcase
      if (i == 29) begin a = bases[3]; log2 = 12 + rng.below(10); pasid = PASID_A; end
      if (i == 30) begin a = bases[4] + 57'h1234_5000; log2 = 12; pasid = PASID_A; end
      if (i == 31) begin a = bases[2]; log2 = 57; pasid = PASID_B; end
      seqs.push_back(push_inval(a, log2, pasid, i % 9 == 8 || i == QUEUE_DEPTH - leftover));
    end
    cycles(60);
    accepted = 0;
    foreach (seqs[i]) if (inval_accept.exists(seqs[i])) accepted++;
    note($sformatf("%0d accepted with the completion held", accepted));
    if (accepted + leftover != QUEUE_DEPTH)
      fail($sformatf("%0d invalidations accepted behind %0d in a queue of 32", accepted, leftover));
    if (inval_ready) fail("inval_ready high with a full queue");
    reg_read(REG_STATUS, register_value);
    if (register_value[13:8] != 6'd32 || !register_value[1] || register_value[0])
      fail($sformatf("STATUS %08h with a full queue and a completion waiting", register_value));
    cycles(20);

    note("releasing completions with backpressure");
    cpl_mode = 1;
    cpl_percent = 30;
    foreach (seqs[i]) wait_inval_done(seqs[i], 6000);
    cpl_mode = 0;
    drain();
    note($sformatf("%0d completions", completions));

    note("looking up every translation after the passes");
    foreach (lookups[i]) begin
      void'(push_lookup(lookups[i], PASID_A));
      void'(push_lookup(lookups[i], PASID_B));
    end
    drain();
    foreach (lookups[i]) begin
      void'(push_lookup(lookups[i], PASID_A));
      void'(push_lookup(lookups[i], PASID_B));
    end
    drain();
    read_all_registers();

    check_range_bits();
    check_range_sizes();
    check_size_sweep();
  endtask

  // Full miss table

  task automatic count_slots(int fseq, output longint slots);
    string low_edges;
    slots = 0;
    low_edges = "";
    while (!fill_accept.exists(fseq) || now < fill_accept[fseq] + 16) begin
      @(tick);
      if (fill_accept.exists(fseq) && !lookup_ready) begin
        slots++;
        low_edges = {low_edges, $sformatf(" F+%0d", now + 1 - fill_accept[fseq])};
      end
    end
    if (slots != 0) note($sformatf("lookup_ready low at%s", low_edges));
  endtask

  task automatic test_misstable();
    va_t pages[$];
    va_t a;
    int accepted;
    int fseq;
    longint slots;

    clear_counters();
    note("40 misses to distinct pages with the host link silent");
    host_hold = 1;
    for (int i = 0; i < 40; i++) begin
      a = {5'h08, 40'(rng.next()), 12'h000};
      pages.push_back(a);
      void'(push_lookup(a, PASID_A));
      if (i % 5 == 4) void'(push_lookup(pages[i - 2] + 57'h10, PASID_A));
    end
    cycles(120);
    accepted = 0;
    foreach (lookup_log[i]) if (lookup_log[i].accept > 0) accepted++;
    note($sformatf("%0d lookups accepted, %0d entries in use, %0d waiting", accepted, model.table_.size(), lookup_queue.size()));
    if (lookup_queue.size() == 0) fail("lookups did not stall with the miss table nearly full");
    if (lookup_ready) fail("lookup_ready high with the miss table nearly full");
    reg_read(REG_STATUS, register_value);
    cycles(30);
    if (model.table_.size() > MISS_ENTRIES - MISS_FREE_MIN + 8)
      fail($sformatf("%0d miss-table entries in use", model.table_.size()));

    note("answering the misses");
    host_hold = 0;
    drain();
    expect_register(12'h024, 32'h0, "no fill lost");
    expect_register(12'h01c, 32'(model.count_of(C_WRITTEN)), "every fill written");
    foreach (pages[i]) void'(push_lookup(pages[i] + 57'h20, PASID_A));
    drain();
    foreach (pages[i]) expect_hit(pages[i], PASID_A, lookup_hit_page(pages[i]), lookup_hit_perm(pages[i]), "after the table drained");

    note("fill slots: written, failed, unmatched and poisoned fills");
    host_hold = 1;
    a = 57'h00_0250_0000_7000;
    void'(push_lookup(a, PASID_A));
    drain_results();
    fseq = host_take(a, PASID_A, now + 4);
    count_slots(fseq, slots);
    if (slots != 2) fail($sformatf("written fill took %0d lookup slots, expected 2", slots));
    if (outcome_of(fseq) != O_WRITTEN) fail("quiet fill not written");

    a = 57'h00_0250_0001_7000;
    void'(pt.add(PASID_A, a, 12, 40'h55, PERM_NONE));
    for (int r = 0; r < 2; r++) begin
      void'(push_lookup(a, PASID_A));
      drain_results();
      fseq = host_take(a, PASID_A, now + 4);
      count_slots(fseq, slots);
      if (slots != 0) fail($sformatf("failed fill took %0d lookup slots", slots));
      if (outcome_of(fseq) != O_FAILED) fail("fill without read or write not counted as failed");
    end

    fseq = push_fill(57'h00_0250_0002_7000, PASID_A, 40'h66, 12, PERM_RW, now + 4);
    count_slots(fseq, slots);
    if (slots != 0) fail($sformatf("unmatched fill took %0d lookup slots", slots));
    a = 57'h00_0250_0000_7000;
    fseq = push_fill(a, PASID_B, 40'h66, 12, PERM_RW, now + 4);
    count_slots(fseq, slots);

    a = 57'h00_0250_0003_7000;
    void'(push_lookup(a, PASID_A));
    drain_results();
    void'(push_inval(a, 12, PASID_A));
    cycles(4);
    fseq = host_take(a, PASID_A, now + 4);
    count_slots(fseq, slots);
    if (slots != 0) fail($sformatf("poisoned fill took %0d lookup slots", slots));
    if (outcome_of(fseq) != O_POISONED) fail("fill for a miss low_before the invalidation not poisoned");
    host_hold = 0;
    drain();
    expect_register(12'h028, 32'd2, "failed fills");
    expect_register(12'h024, 32'd2, "unmatched fills");
    expect_register(12'h020, 32'd1, "poisoned fills");
    read_all_registers();

    note("48 misses to distinct pages back to back");
    fill_miss_table();

    note("poison levels 12 to 57");
    check_poison_levels();

    note("poison levels 13 to 57 in every miss-table entry");
    for (int round = 0; round < 90; round++) poison_entry_round(round);

    check_deep_count();
    check_between_invals();
  endtask

  // Hundreds of misses of one page share one entry until their fills return

  task automatic check_deep_count();
    va_t p;
    int misses;

    note("500 misses of one page with the host link silent");
    p = 57'h00_0270_0000_5000;
    clear_counters();
    host_hold = 1;
    for (int i = 0; i < 500; i++) void'(push_lookup(p + 57'(i % 4096), PASID_A));
    drain_results();
    misses = 0;
    foreach (host_misses[i]) if (host_misses[i].vpn == p[56:12] && host_misses[i].pasid == PASID_A) misses++;
    if (misses != 500) fail($sformatf("%0d of 500 lookups of one page missed", misses));
    reg_read(REG_STATUS, register_value);
    if (register_value[21:16] != 6'd1) fail($sformatf("STATUS %08h with 500 misses of one page outstanding", register_value));

    note("answering the 500 misses");
    host_hold = 0;
    drain(6000);
    expect_register(12'h01c, 32'd500, "fills written for 500 misses of one page");
    expect_register(12'h024, 32'd0, "fills unmatched for 500 misses of one page");
    expect_register(12'h020, 32'd0, "fills poisoned for 500 misses of one page");
    expect_register(REG_STATUS, 32'h0, "miss table after 500 fills");
    expect_translation(p, PASID_A, "page after 500 fills");
  endtask

  // A miss that leaves between an invalidation of its block and one of a page beside it is dropped

  task automatic check_between_invals();
    va_t a;
    va_t b;
    int first;
    int second;

    note("miss of B between an invalidation of its 128 KB block and one of page A");
    a = 57'h00_0270_0100_0000;
    b = a + 57'h1_0000;
    clear_counters();
    host_hold = 1;
    void'(push_lookup(b, PASID_A));
    drain_results();
    first = push_inval(a, 17, PASID_A);
    while (!inval_accept.exists(first)) @(tick);
    cycles(4);
    void'(push_lookup(b + 57'h10, PASID_A));
    drain_results();
    second = push_inval(a, 12, PASID_A);
    while (!inval_accept.exists(second)) @(tick);
    cycles(4);
    host_hold = 0;
    drain();
    expect_register(12'h020, 32'd2, "both fills of B dropped");
    expect_register(12'h01c, 32'd0, "no fill of B written");
    expect_miss(b, PASID_A, "B after both fills dropped");
    drain();
    expect_translation(b, PASID_A, "B refilled");
  endtask

  // Register port

  task automatic test_registers();
    bit [11:0] unmapped[12] = '{12'h00c, 12'h038, 12'h03c, 12'h040, 12'h044, 12'h100, 12'h200, 12'h400,
                                 12'h800, 12'h810, 12'h7f0, 12'hffc};
    va_t pages[$];

    if (counter_wrap_selftest() != 0) fail("model: the counter compare does not wrap at 32 bits");
    note("every register after reset");
    read_all_registers();
    for (int a = 1; a < 4; a++) expect_register(12'(a), ID_VALUE, "ID with low address bits set");
    expect_register(12'h013, 32'h0, "LOOKUPS with low address bits set");
    foreach (unmapped[i]) reg_read(unmapped[i], register_value);

    note("counting traffic");
    for (int i = 0; i < 8; i++) begin
      va_t a;
      a = {5'h09, 40'(rng.next()), 12'h000};
      pages.push_back(a);
      void'(push_lookup(a, PASID_A));
      void'(push_lookup(a + 57'h8, PASID_A));
    end
    void'(push_inval({5'h0a, 40'(rng.next()), 12'h000}, 12, PASID_A));
    void'(push_fill(57'h00_0260_0000_0000, PASID_A, 40'h1, 12, PERM_RW));
    drain();
    read_all_registers();
    foreach (pages[i]) void'(push_lookup(pages[i], PASID_A));
    drain();
    read_all_registers();

    note("write clears each counter");
    for (int a = 12'h010; a <= REG_LAST; a += 4) begin
      reg_write_word(12'(a), rng.chance(30) ? 32'h0 : 32'(rng.next()));
      expect_register(12'(a), 32'h0, "cleared counter");
    end
    foreach (pages[i]) void'(push_lookup(pages[i], PASID_A));
    drain();
    read_all_registers();

    note("writes to read-only and unmapped addresses");
    reg_write_word(REG_ID, 32'hffff_ffff);
    reg_write_word(REG_STATUS, 32'hffff_ffff);
    reg_write_word(REG_CONTROL, 32'hffff_fffe);
    foreach (unmapped[i]) reg_write_word(unmapped[i], 32'hffff_ffff);
    reg_write_word(12'h805, 32'hffff_ffff);
    read_all_registers();
    foreach (pages[i]) expect_hit(pages[i], PASID_A, lookup_hit_page(pages[i]), lookup_hit_perm(pages[i]), "no flush from other writes");

    note("flush with lookups and fills in flight");
    host_hold = 1;
    for (int i = 0; i < 4; i++) void'(push_lookup({5'h0b, 40'(rng.next()), 12'h000}, PASID_A));
    drain_results();
    fork
      foreach (pages[i]) void'(push_lookup(pages[i], PASID_A));
      begin
        cycles(2);
        host_hold = 0;
        cycles(rng.range(4, 12));
        host_hold = 1;
      end
      flush_cache();
    join
    drain_results();
    foreach (pages[i]) expect_miss(pages[i] + 57'h4, PASID_A, "after flush");
    host_hold = 0;
    drain();
    foreach (pages[i]) expect_hit(pages[i], PASID_A, lookup_hit_page(pages[i]), lookup_hit_perm(pages[i]), "refilled after flush");

    note("clearing a counter under traffic");
    fork
      for (int i = 0; i < 200; i++) void'(push_lookup(pages[i % 8], PASID_A));
      begin
        cycles(20);
        reg_write_word(REG_LOOKUPS, 32'h5a5a);
        reg_read(REG_LOOKUPS, register_value);
        reg_write_word(12'h014, 32'h0);
        cycles(20);
        reg_read(12'h014, register_value);
      end
    join
    drain();
    read_all_registers();

    note("STATUS with a pass, a completion and miss-table entries");
    cpl_mode = 2;
    host_hold = 1;
    for (int i = 0; i < 3; i++) void'(push_lookup({5'h0c, 40'(rng.next()), 12'h000}, PASID_A));
    void'(push_inval({5'h0d, 40'(rng.next()), 12'h000}, 12, PASID_A));
    cycles(40);
    reg_read(REG_STATUS, register_value);
    if (!register_value[0]) fail($sformatf("STATUS %08h without pass running", register_value));
    while (!cpl_seen) @(tick);
    void'(push_inval({5'h0d, 40'(rng.next()), 12'h000}, 12, PASID_A));
    cycles(10);
    reg_read(REG_STATUS, register_value);
    if (register_value[21:16] != 6'd3) fail($sformatf("STATUS %08h with three misses outstanding", register_value));
    cpl_mode = 0;
    host_hold = 0;
    drain();
    expect_register(REG_STATUS, 32'h0, "idle");
    for (int i = 0; i < 6; i++) begin
      reg_op_hold = 0;
      reg_access(0, 12'(4 * rng.range(0, 12)), 0, register_value, now + 1);
    end

    check_lookup_stalls();
  endtask

  // LOOKUP_STALLS: a stall from each cause of a low lookup_ready (Lookups), a clear and reads while stalls
  // go on, single stalls placed around a write and a read, and the edges after a reset

  va_t       stall_pages[$];
  bit        stall_feed = 1'b0;
  pasid_t    stall_feed_pasid = PASID_A;

  // Offer a lookup in every cycle, each a hit on one of stall_pages, while stall_feed is set
  task automatic stall_feeder();
    while (stall_feed) begin
      while (lookup_queue.size() < 3) begin
        va_t a;
        a = stall_pages[rng.below(stall_pages.size())];
        a[11:0] = 12'(rng.next());
        void'(push_lookup(a, stall_feed_pasid));
      end
      @(tick);
    end
  endtask

  // Read LOOKUP_STALLS with nothing stalling, so that it must read the stalls seen since base exactly
  task automatic expect_stalls(longint base, string what);
    bit [31:0] v;
    reg_read(REG_LOOKUP_STALLS, v);
    if (stalls_between(reg_start - 2, reg_ack_edge + 1) != 0)
      fail($sformatf("%s: bench: LOOKUP_STALLS read with stalls around it", what));
    if (longint'(v) != stall_edges - base)
      fail($sformatf("%s: LOOKUP_STALLS reads %0d, expected %0d", what, v, stall_edges - base));
    note($sformatf("%s: LOOKUP_STALLS %0d", what, v));
  endtask

  // Clear LOOKUP_STALLS with nothing stalling; returns the bench's stall count from which it counts again
  task automatic clear_stalls(output longint base);
    reg_write_word(REG_LOOKUP_STALLS, 32'(rng.next()));
    if (stalls_between(reg_start - 2, reg_ack_edge + 1) != 0) fail("bench: LOOKUP_STALLS cleared with stalls around it");
    base = stall_edges;
  endtask

  // A miss of a fresh page, held at the host link: returns the page. The host answers a failed one with
  // neither read nor write permission.
  task automatic fresh_miss(output va_t a, input bit failed = 0);
    host_hold = 1;
    a = {5'h11, 40'(rng.next()), 12'h000};
    if (failed) void'(pt.add(PASID_A, a, 12, 40'h77, PERM_NONE));
    void'(push_lookup(a, PASID_A));
    drain_results();
  endtask

  // One fill of a held miss, accepted at edge f; returns the bench's fill number
  task automatic fill_at(va_t a, longint f, output int fseq);
    fseq = host_take(a, PASID_A, f);
    wait_fill(fseq);
    if (fill_accept[fseq] != f) fail($sformatf("bench: fill placed for %0d accepted at %0d", f, fill_accept[fseq]));
  endtask

  // Fill slots: each written fill with read or write permission stalls two lookups, a failed fill none
  task automatic stalls_from_fills(output longint slot);
    va_t a;
    int fseq;
    longint base;
    longint f;
    longint first;
    int n;
    note("LOOKUP_STALLS: fill slots under a lookup in every cycle");
    clear_stalls(base);
    slot = -1;
    for (int k = 0; k < 4; k++) begin
      // The third fill has neither read nor write permission, so it frees its miss and takes no slot
      fresh_miss(a, k == 2);
      stall_feed = 1;
      fork
        stall_feeder();
        begin
          cycles(6);
          f = now + 4;
          fill_at(a, f, fseq);
          while (now < f + 16) @(tick);
          stall_feed = 0;
        end
      join
      n = stalls_between(f, f + 16);
      first = -1;
      foreach (stall_log[i]) if (first < 0 && stall_log[i] >= f && stall_log[i] <= f + 16) first = stall_log[i];
      if (k == 2) note($sformatf("fill %0d (failed) at %0d: %0d stalls", k, f, n));
      else note($sformatf("fill %0d (written) at %0d: %0d stalls, from F+%0d", k, f, n, first - f));
      if (k == 2 && (n != 0 || outcome_of(fseq) != O_FAILED))
        fail($sformatf("failed fill: %0d stalls, outcome %0d", n, outcome_of(fseq)));
      if (k != 2 && (n != 2 || outcome_of(fseq) != O_WRITTEN || stalls_between(first + 1, first + 1) != 1))
        fail($sformatf("written fill: %0d stalls, expected two in a row, outcome %0d", n, outcome_of(fseq)));
      if (k == 0) slot = first - f;
      drain_results();
      host_hold = 0;
      drain();
    end
    if (stall_edges - base != 6) fail($sformatf("bench: %0d stalls from three fill slots", stall_edges - base));
    expect_stalls(base, "three fill slots");
  endtask

  function automatic string access_name(bit write);
    string name;
    name = "read";
    if (write) name = "write";
    return name;
  endfunction

  // One stall at edge s, in the second cycle of a fill slot, against a write or read of LOOKUP_STALLS at s + d
  task automatic place_stall(longint slot, bit write, int d, output bit [31:0] seen);
    va_t a;
    int fseq;
    longint base;
    longint f;
    longint s;
    bit [31:0] v;
    clear_stalls(base);
    fresh_miss(a);
    cycles(4);
    f = now + 8;
    s = f + slot + 1;
    void'(host_take(a, PASID_A, f));
    void'(push_lookup(stall_pages[0], PASID_A, s));
    reg_op_hold = 0;
    reg_access(write, REG_LOOKUP_STALLS, 32'(rng.next()), v, s + d);
    if (reg_start != s + d) fail($sformatf("bench: request for %0d sampled at %0d", s + d, reg_start));
    while (now < f + 20) @(tick);
    if (stalls_between(f - 4, f + 20) != 1 || stalls_between(s, s) != 1)
      fail($sformatf("bench: %0d stalls placed around %0d, expected one at %0d", stalls_between(f - 4, f + 20), f, s));
    drain_results();
    host_hold = 0;
    drain();
    if (write) begin
      // Whether the write cleared the stall shows in a read with nothing stalling
      reg_read(REG_LOOKUP_STALLS, v);
      if (stalls_between(reg_start - 2, reg_ack_edge + 1) != 0) fail("bench: read after the placed write met a stall");
    end
    seen = v;
    // A stall at E-1 or earlier is in a read and cleared by a write; one after reg_ack (E+1) is neither
    if (d >= 1 && v != (write ? 0 : 1))
      fail($sformatf("LOOKUP_STALLS %0d after a %s at E with its one stall at E-%0d", v, access_name(write), d));
    if (d <= -2 && v != (write ? 1 : 0))
      fail($sformatf("LOOKUP_STALLS %0d after a %s at E with its one stall at E+%0d", v, access_name(write), -d));
  endtask

  task automatic stalls_placed(longint slot);
    bit [31:0] v;
    string line;
    for (int w = 1; w >= 0; w--) begin
      line = "";
      for (int d = -3; d <= 3; d++) begin
        place_stall(slot, w, d, v);
        line = {line, $sformatf(" E%s%0d:%0d", d > 0 ? "-" : "+", d > 0 ? d : -d, v)};
      end
      note($sformatf("LOOKUP_STALLS after a %s at E, one stall at edge ...%s", access_name(w), line));
    end
  endtask

  // A nearly full miss table: a clear in a cycle with a stall, and reads while stalls go on
  task automatic stalls_from_miss_table();
    bit [31:0] v;
    longint clear_at;
    int waited;
    note("LOOKUP_STALLS: nearly full miss table");
    host_hold = 1;
    for (int i = 0; i < 48; i++) void'(push_lookup({5'h12, 40'(rng.next()), 12'h000}, PASID_A));
    waited = 0;
    while (!(stall_log.size() >= 8 && stalls_between(now - 7, now) == 8) && waited < 400) begin
      @(tick);
      waited++;
    end
    if (waited >= 400) fail("no run of stalls with the miss table nearly full");
    note($sformatf("%0d miss-table entries in use, %0d lookups waiting", model.table_.size(), lookup_queue.size()));
    for (int k = 0; k < 2; k++) begin
      reg_write_word(REG_LOOKUP_STALLS, 32'(rng.next()));
      clear_at = reg_start;
      if (stalls_between(reg_start, reg_ack_edge) != reg_ack_edge - reg_start + 1)
        fail($sformatf("LOOKUP_STALLS cleared at %0d, not in cycles with a stall", reg_start));
      for (int r = 0; r < 3; r++) begin
        cycles(rng.range(1, 20));
        reg_read(REG_LOOKUP_STALLS, v);
        if (stalls_between(reg_start - 1, reg_ack_edge + 1) != reg_ack_edge - reg_start + 3)
          fail($sformatf("LOOKUP_STALLS read at %0d, not while stalls go on", reg_start));
        note($sformatf("LOOKUP_STALLS %0d at %0d, cleared at %0d, %0d stalls seen from the clear", v, reg_start,
                       clear_at, stalls_between(clear_at, reg_start)));
      end
    end
    host_hold = 0;
    drain();
  endtask

  // Forced sweep slots: every lookup to bank 0, all hits, during a pass
  task automatic stalls_from_sweep(va_t bank_pages[$]);
    longint base;
    longint hits_before;
    longint seen_before;
    int fills_before;
    int seq;
    bit [31:0] v;
    note("LOOKUP_STALLS: forced sweep slots under one-bank load");
    clear_stalls(base);
    hits_before = results_hit;
    seen_before = results_seen;
    fills_before = fill_accept.size();
    stall_pages = bank_pages;
    stall_feed = 1;
    fork
      stall_feeder();
      begin
        cycles(40);
        seq = push_far_inval();
        while (!inval_accept.exists(seq)) @(tick);
        cycles(300);
        reg_read(REG_LOOKUP_STALLS, v);
        note($sformatf("LOOKUP_STALLS %0d at %0d during the pass", v, reg_start));
        wait_inval_done(seq);
        stall_feed = 0;
      end
    join
    drain();
    note($sformatf("%0d stalls in the pass, %0d of %0d results hit", stall_edges - base, results_hit - hits_before,
                   results_seen - seen_before));
    if (stall_edges == base) fail("no forced sweep slot stalled a lookup under one-bank load");
    if (results_hit - hits_before != results_seen - seen_before || fill_accept.size() != fills_before)
      fail("bench: a lookup missed while the sweep slots were counted");
    expect_stalls(base, "forced sweep slots");
  endtask

  // After a reset: a lookup offered from R+1 on is refused up to X+3, and only X+3 counts
  task automatic stalls_after_reset(bit clear);
    longint x;
    longint refused;
    int lseq;
    bit [31:0] v;
    reset_assert(0);
    lseq = push_lookup(stall_pages[0], PASID_A);
    cycles(3);
    refused = refused_in_reset;
    fork
      reset_release();
      begin
        while (release_edge == NEVER) @(tick);
        x = release_edge;
        reg_op_hold = 0;
        reg_access(clear, REG_LOOKUP_STALLS, 32'(rng.next()), v, x + 4);
        if (reg_start != x + 4) fail($sformatf("register request after reset sampled at %0d, not X+4", reg_start));
      end
    join
    wait_lookup(lseq);
    if (stalls_between(x - 4, x + 2) != 0) fail("bench: stall counted before X+3");
    if (refused_in_reset - refused < 3) fail("bench: lookup not refused at X to X+2");
    if (stalls_between(x + 3, x + 3) != 1) fail($sformatf("lookup_ready high at X+3 (X = %0d)", x));
    if (clear) begin
      cycles(4);
      reg_read(REG_LOOKUP_STALLS, v);
      note($sformatf("reset: LOOKUP_STALLS %0d after a clear at X+4, stalls from X+3 to X+%0d: %0d", v,
                     lookup_log[lseq].accept - x, stalls_between(x + 3, x + 100)));
      if (v != 0) fail($sformatf("LOOKUP_STALLS %0d after a clear at X+4 that followed the only stall at X+3", v));
    end else begin
      note($sformatf("reset: LOOKUP_STALLS %0d at X+4, lookup accepted at X+%0d", v, lookup_log[lseq].accept - x));
      if (v != 1) fail($sformatf("LOOKUP_STALLS %0d at X+4 after one stall at X+3", v));
    end
    drain();
  endtask

  // A one-cycle reset while the miss table holds lookup_ready low: the stall at edge R goes with the reset
  task automatic stalls_across_reset();
    longint x;
    longint refused;
    int lseq;
    int waited;
    bit [31:0] v;
    note("LOOKUP_STALLS: a one-cycle reset while lookups stall on the miss table");
    host_hold = 1;
    for (int i = 0; i < 48; i++) void'(push_lookup({5'h15, 40'(rng.next()), 12'h000}, PASID_A));
    waited = 0;
    while (!(stall_log.size() >= 8 && stalls_between(now - 7, now) == 8) && waited < 400) begin
      @(tick);
      waited++;
    end
    if (waited >= 400) fail("no run of stalls with the miss table nearly full");
    refused = refused_at_reset;
    reset_assert(1);
    if (refused_at_reset != refused + 1) fail("bench: no lookup refused at the reset edge");
    lseq = push_lookup(stall_pages[0], PASID_A);
    fork
      reset_release();
      begin
        while (release_edge == NEVER) @(tick);
        x = release_edge;
        reg_access(0, REG_LOOKUP_STALLS, 0, v, x + 4);
        if (reg_start != x + 4) fail($sformatf("register request after reset sampled at %0d, not X+4", reg_start));
      end
    join
    host_hold = 0;
    wait_lookup(lseq);
    note($sformatf("reset of one cycle at %0d: LOOKUP_STALLS %0d at X+4, lookup accepted at X+%0d", x - 1, v,
                   lookup_log[lseq].accept - x));
    if (stalls_between(x + 3, x + 3) != 1) fail($sformatf("lookup_ready high at X+3 (X = %0d)", x));
    if (v != 1) fail($sformatf("LOOKUP_STALLS %0d at X+4 after a one-cycle reset with a stall at R", v));
    drain();
  endtask

  task automatic check_lookup_stalls();
    va_t spread[$];
    va_t bank0[$];
    longint slot;
    note("LOOKUP_STALLS: warming 8 pages over the banks and 16 in bank 0");
    for (int i = 0; i < 8; i++) begin
      va_t a;
      a = in_bank({5'h13, 40'(rng.next()), 12'h000}, i % 4);
      spread.push_back(a);
      warm(a, PASID_A);
    end
    for (int i = 0; i < 16; i++) begin
      va_t a;
      a = in_bank({5'h14, 40'(rng.next()), 12'h000}, 0);
      bank0.push_back(a);
      warm(a, PASID_A);
    end
    drain();
    stall_pages = spread;
    stalls_from_fills(slot);
    stalls_placed(slot);
    stalls_from_miss_table();
    stalls_from_sweep(bank0);
    stall_pages = spread;
    note("LOOKUP_STALLS: the edges after a reset");
    stalls_after_reset(0);
    stalls_after_reset(1);
    stalls_across_reset();
    note($sformatf("LOOKUP_STALLS read %0d times (%0d not zero), cleared %0d times", stall_reads, stall_reads_nonzero,
                   stall_clears));
  endtask

  // Page composition for every size (R1, R10) and overlapping entries

  task automatic hit_all(va_t samples[$], pasid_t pasid, ppn_t pa, int log2, perm_t perm, va_t base, string what);
    foreach (samples[i]) begin
      va_t a;
      a = samples[i];
      a[11:0] = 12'(rng.next());
      void'(push_lookup(a, pasid));
    end
    drain_results();
    for (int i = lookup_count - samples.size(); i < lookup_count; i++) begin
      ppn_t expected;
      va_t a;
      a = samples[i - (lookup_count - samples.size())];
      expected = pa + ppn_t'(a[56:12] - base[56:12]);
      if (!lookup_log[i].hit || lookup_log[i].page != expected || lookup_log[i].perm != perm)
        fail($sformatf("%s: %015h gave hit %b page %010h, expected %010h", what, a, lookup_log[i].hit,
                       lookup_log[i].page, expected));
    end
  endtask

  task automatic test_pages();
    va_t samples[$];
    va_t base;
    ppn_t pa;
    perm_t perm;
    bit seen[4];
    int hits;
    bit hit;
    ppn_t page;
    bit overlap_hit;
    ppn_t overlap_page;

    note("R1: every 4 KB page of 8 KB to 64 KB entries");
    for (int log2 = 13; log2 <= 16; log2++) begin
      base = 57'h00_0300_0000_0000 + 57'(log2) * 57'h100_0000;
      pa = random_pa(log2) | 40'h80_0000_0000;
      perm = random_perm();
      void'(pt.add(PASID_A, base, log2, pa, perm));
      warm(base + 57'((1 << (log2 - 12)) - 1) * 57'h1000, PASID_A);
      drain();
      samples.delete();
      for (int p = 0; p < (1 << (log2 - 12)); p++) samples.push_back(base + 57'(p) * 57'h1000);
      hit_all(samples, PASID_A, pa, log2, perm, base, $sformatf("%0d KB entry", 1 << (log2 - 10)));
    end

    note("R1: 4 KB pages of 128 KB to 1 GB entries, one fill per bank");
    for (int log2 = 17; log2 <= 30; log2++) begin
      flush_cache();
      base = 57'h00_0400_0000_0000 + 57'(log2) * 57'h1_0000_0000;
      pa = random_pa(log2) | 40'h80_0000_0000;
      perm = random_perm();
      void'(pt.add(PASID_A, base, log2, pa, perm));
      samples.delete();
      if (log2 <= 21) begin
        for (int p = 0; p < (1 << (log2 - 12)); p++) samples.push_back(base + 57'(p) * 57'h1000);
      end else begin
        samples.push_back(base);
        samples.push_back(base + (57'(1) << log2) - 57'h1000);
        for (int b = 12; b < log2; b++) begin
          samples.push_back(base + (57'(1) << b));
          samples.push_back(base + (57'(1) << log2) - 57'h1000 - ((57'(1) << b) & ~57'hfff));
        end
        for (int r = 0; r < 48; r++) samples.push_back(base + ((57'(rng.next()) & ((57'(1) << log2) - 1)) & ~57'hfff));
      end
      seen = '{0, 0, 0, 0};
      foreach (samples[i])
        if (!seen[bank_of(samples[i])]) begin
          seen[bank_of(samples[i])] = 1;
          warm(samples[i], PASID_A);
        end
      drain();
      hit_all(samples, PASID_A, pa, log2, perm, base, $sformatf("%0d KB entry", 1 << (log2 - 10)));
    end

    note("R10: translations of 2 GB and 512 GB");
    for (int k = 0; k < 2; k++) begin
      int log2;
      va_t block;
      log2 = k == 0 ? 31 : 39;
      flush_cache();
      base = k == 0 ? 57'h00_8000_0000_0000 : 57'h01_0000_0000_0000;
      pa = random_pa(log2);
      perm = random_perm();
      void'(pt.add(PASID_A, base, log2, pa, perm));
      for (int blk = 0; blk < 3; blk++) begin
        block = base + (57'(blk == 2 ? (1 << (log2 - 30)) - 1 : blk) << 30);
        samples.delete();
        for (int r = 0; r < 24; r++) samples.push_back(block + ((57'(rng.next()) & 57'h3fff_ffff) & ~57'hfff));
        seen = '{0, 0, 0, 0};
        foreach (samples[i])
          if (!seen[bank_of(samples[i])]) begin
            seen[bank_of(samples[i])] = 1;
            warm(samples[i], PASID_A);
          end
        drain();
        hit_all(samples, PASID_A, pa, log2, perm, base, $sformatf("block %0d of a 2^%0d translation", blk, log2));
      end
    end

    note("R10: the guard checks a 2 GB fill at its full size");
    flush_cache();
    host_hold = 1;
    base = 57'h00_8000_0000_0000;
    void'(push_lookup(base + 57'h1000, PASID_A));
    drain_results();
    void'(push_inval(base + 57'h4000_0000 + 57'h7000, 12, PASID_A));
    cycles(6);
    host_hold = 0;
    drain();
    expect_register(12'h020, 32'(model.count_of(C_POISONED)), "poisoned fills");

    note("overlapping entries: the smaller page wins");
    flush_cache();
    host_hold = 1;
    base = 57'h00_0500_0020_0000;
    pa = random_pa(21);
    void'(pt.add(PASID_A, base, 21, pa, PERM_RW));
    pt.override_page(PASID_A, base + 57'h3000, 12, 40'h0_0000_1230, PERM_R);
    void'(push_lookup(base + 57'h3000, PASID_A));
    void'(push_lookup(base + 57'h2000, PASID_A));
    base = 57'h00_0500_0100_0000;
    pa = random_pa(16);
    void'(pt.add(PASID_A, base, 16, pa, PERM_RW));
    pt.override_page(PASID_A, base + 57'h5000, 12, 40'h0_0000_4560, PERM_R);
    void'(push_lookup(base + 57'h5000, PASID_A));
    void'(push_lookup(base + 57'h6000, PASID_A));
    drain_results();
    host_hold = 0;
    drain();
    expect_hit(57'h00_0500_0020_3000, PASID_A, 40'h0_0000_1230, PERM_R, "4 KB way over a 2 MB entry");
    // Two ways of one set with different translations break the host link's replacement rule, so either may answer
    look(57'h00_0500_0100_5000, PASID_A, overlap_hit, overlap_page);
    if (!overlap_hit || (overlap_page != 40'h0_0000_4560 && overlap_page != (pa | 40'h5)))
      fail($sformatf("4 KB way beside a 64 KB way: hit %b page %010h", overlap_hit, overlap_page));
    expect_hit(57'h00_0500_0020_2000, PASID_A, lookup_hit_page(57'h00_0500_0020_2000), PERM_RW, "2 MB entry");
    expect_hit(57'h00_0500_0100_7000, PASID_A, lookup_hit_page(57'h00_0500_0100_7000), PERM_RW, "64 KB way");

    note("two fills of one translation in one set");
    host_hold = 1;
    base = 57'h00_0500_0200_0000;
    void'(add_random(PASID_A, base, 14, 14));
    void'(push_lookup(base, PASID_A));
    void'(push_lookup(base + 57'h3000, PASID_A));
    drain_results();
    host_hold = 0;
    drain();
    expect_register(12'h01c, 32'(model.count_of(C_WRITTEN)), "fills written");
    for (int p = 0; p < 4; p++)
      expect_hit(base + 57'(p) * 57'h1000, PASID_A, lookup_hit_page(base + 57'(p) * 57'h1000),
                 lookup_hit_perm(base), "duplicate ways");

    note("four ways of one set, then a fifth");
    flush_cache();
    samples.delete();
    for (int w = 0; w < 5; w++) begin
      base = 57'h00_0600_0034_5000 + (57'(w) << 28);
      samples.push_back(base);
      warm(base, PASID_A);
      drain();
      if (w == 3) foreach (samples[i]) expect_hit(samples[i], PASID_A, lookup_hit_page(samples[i]), lookup_hit_perm(samples[i]), "four ways");
    end
    host_hold = 1;
    hits = 0;
    foreach (samples[i]) begin
      look(samples[i], PASID_A, hit, page);
      hits += hit;
    end
    if (hits != 4) fail($sformatf("%0d of five translations in a 4-way set hit", hits));
    host_hold = 0;
    drain();

    note($sformatf("%0d large entries in one bank", LARGE_ENTRIES));
    flush_cache();
    samples.delete();
    for (int t = 0; t < LARGE_ENTRIES; t++) begin
      base = in_bank(57'h00_0700_0000_0000 + (57'(t) << 32) + 57'h4_3000, 2);
      void'(add_random(PASID_A, base, 21, 21));
      samples.push_back(base);
      warm(base, PASID_A);
    end
    drain();
    foreach (samples[i]) expect_hit(samples[i], PASID_A, lookup_hit_page(samples[i]), lookup_hit_perm(samples[i]), "full large-page array");

    note("round-robin replacement of large entries in every bank");
    for (int b = 0; b < 4; b++) check_large_order(b, 24);

    for (int b = 0; b < 4; b++) begin
      check_all_sets(b);
      check_fill_updates(b);
    end

    note("pseudo-LRU replacement in two sets of every bank");
    check_replacement(0, 8'h00, 8'h80, 28);
    check_replacement(1, 8'h7f, 8'h3f, 28);
    check_replacement(2, 8'hc5, 8'hc4, 28);
    check_replacement(3, 8'hff, 8'hef, 28);

    // The run's lookup stalls take LOOKUP_STALLS past 2^16
    drain();
    read_all_registers();
  endtask

  // Permission upgrade (R3) and a page that keeps missing across an invalidation

  task automatic test_upgrade();
    va_t p;
    mapping m;
    int iseq;
    int seq;
    ppn_t pa;

    note("R3: read-only hit, local invalidation, miss, read-write fill, read-write hit");
    p = 57'h00_0900_0045_6000;
    pa = 40'h0_0012_3456;
    m = pt.add(PASID_A, p, 12, pa, PERM_R);
    warm(p, PASID_A);
    drain();
    expect_hit(p, PASID_A, pa, PERM_R, "read-only");
    void'(push_inval({5'h0e, 40'(rng.next()), 12'h000}, 12, PASID_A));
    iseq = push_inval(p, 12, PASID_A, 1);
    inval_remap[iseq] = '{map: m, pa: pa, perm: PERM_RW, hold: 1};
    wait_inval_done(iseq);
    if (!cpl_local_seen) fail("completion of a local invalidation without cpl_local");
    seq = push_lookup(p, PASID_A);
    wait_lookup(seq);
    if (lookup_log[seq].hit) fail("lookup after the local invalidation's completion hit");
    drain();
    expect_hit(p, PASID_A, pa, PERM_RW, "read-write after upgrade");

    note("a busy page that keeps missing across an invalidation");
    p = 57'h00_0900_0088_1000;
    m = pt.add(PASID_A, p, 12, 40'h0_0000_0aaa, PERM_RW);
    host_delay_min = 50;
    host_delay_max = 70;
    iseq = -1;
    for (int c = 0; c < 3000; c++) begin
      if (c % 3 == 0) void'(push_lookup(p + 57'(c % 4096), PASID_A));
      if (c == 40) begin
        iseq = push_inval(p, 12, PASID_A);
        inval_remap[iseq] = '{map: m, pa: 40'h0_0000_0bbb, perm: PERM_RW, hold: 0};
      end
      if (c > 40 && inval_done.exists(iseq) && now > inval_done[iseq] + 200) break;
      @(tick);
    end
    drain();
    expect_hit(p, PASID_A, 40'h0_0000_0bbb, PERM_RW, "busy page after the invalidation");
    host_delay_min = 4;
    host_delay_max = 20;
    read_all_registers();

    note("PASIDs with each bit set and clear");
    check_pasid_bits();

    check_two_upgrades();
  endtask

  // Two pages upgraded in turn, with one local invalidation outstanding at a time

  task automatic check_two_upgrades();
    va_t pages[2];
    ppn_t frames[2];
    mapping maps[2];
    int iseq;
    int seq;
    int turn;

    pages = '{57'h00_0900_00c4_2000, 57'h00_0900_0135_7000};
    frames = '{40'h0_0031_4159, 40'h0_0027_1828};
    for (int k = 0; k < 2; k++) begin
      maps[k] = pt.add(PASID_A, pages[k], 12, frames[k], PERM_R);
      warm(pages[k], PASID_A);
    end
    drain();

    for (int k = 0; k < 2; k++) begin
      note($sformatf("upgrading page %0d of two, both looked up every few cycles", k));

      // Keep local invalidations four apart, as push_inval requires
      for (int i = 0; i < PASS_MAX; i++) void'(push_inval({5'h0e, 40'(rng.next()), 12'h000}, 12, PASID_A));
      iseq = push_inval(pages[k], 12, PASID_A, 1);
      inval_remap[iseq] = '{map: maps[k], pa: frames[k], perm: PERM_RW, hold: 1};
      turn = 0;

      // Stop looking up the page once its invalidation is taken, so that no new miss of it is filled before the completion
      while (!inval_done.exists(iseq)) begin
        if (lookup_queue.size() < 2 && now % 3 == 0) begin
          turn++;
          if (turn % 2 == 0 || !inval_accept.exists(iseq)) void'(push_lookup(pages[turn % 2 == 0 ? 1 - k : k], PASID_A));
        end
        @(tick);
      end
      if (!cpl_local_seen) fail($sformatf("page %0d: completion of its local invalidation without cpl_local", k));
      seq = push_lookup(pages[k], PASID_A);
      wait_lookup(seq);
      if (lookup_log[seq].hit) fail($sformatf("page %0d: lookup after its cpl_local hit page %010h perm %02h", k,
                                              lookup_log[seq].page, lookup_log[seq].perm));
      drain();
      expect_hit(pages[k], PASID_A, frames[k], PERM_RW, $sformatf("page %0d after its upgrade", k));
      expect_hit(pages[1 - k], PASID_A, frames[1 - k], k == 0 ? PERM_R : PERM_RW, $sformatf("page %0d beside the upgrade", 1 - k));
    end
  endtask

  // 4 KB stream during a pass: runs of 16 lookups per bank must not stall

  task automatic test_stream();
    va_t region;
    int passes;

    region = 57'h00_0a00_0000_0000;
    for (int k = 0; k < 64; k++) begin
      void'(add_random(PASID_A, region + 57'(k) * 57'h1_0000, 16, 16));
      void'(push_lookup(region + 57'(k) * 57'h1_0000 + 57'h5000, PASID_A));
    end
    drain();
    passes = completions;
    note("streaming 3072 pages in 4 KB steps during passes");
    void'(push_inval({5'h0f, 40'(rng.next()), 12'h000}, 12, PASID_A));
    while (model.outstanding.size() == 0) @(tick);
    for (int n = 0; n < 3; n++)
      for (int page = 0; page < 1024; page++) begin
        while (lookup_queue.size() >= 3) begin
          @(tick);
          expect_lookup_ready = 1;
        end
        void'(push_lookup(region + 57'(page) * 57'h1000 + 57'(rng.below(4096)), PASID_A));
        if (model.outstanding.size() + inval_queue.size() == 0) begin
          int log2;
          log2 = 12 + rng.below(20);
          void'(push_inval({5'h0f, 40'(rng.next()), 12'h000}, log2, PASID_A));
        end
      end
    drain_results();
    expect_lookup_ready = 0;
    note($sformatf("%0d completions during the stream", completions - passes));
    if (completions - passes < 2) fail("passes did not finish during the stream");
    drain();

    note("sets 0, 127 and 240 to 255 swept before the completion, one loaded bank at a time");
    for (int b = 0; b < 4; b++) check_sweep_ends(b);

    check_fill_stream_pass();
    drain();
    read_all_registers();
  endtask

  // S1: a pass due in a steady stream of misses and fills must start

  function automatic va_t stream_page(int k);
    return in_bank({5'h1a, 34'(k % 4096), 18'h0}, 0);
  endfunction

  task automatic keep_missing(ref int next_page);
    while (lookup_queue.size() < 2) begin
      void'(push_lookup(stream_page(next_page), PASID_A));
      next_page++;
    end
  endtask

  task automatic check_fill_stream_pass();
    int next_page;
    int seq;
    int fills_at;
    int lookups_at;
    longint took;
    longint worst;
    longint resumed;
    longint latest;

    host_delay_min = 0;
    host_delay_max = 0;
    cpl_mode = 0;
    next_page = 0;
    worst = 0;
    latest = 0;
    note("S1: misses over 4096 pages of bank 0, each answered as soon as fill_ready allows");
    for (int phase = 0; phase < 8; phase++) begin
      // Settle the stream with the front end idle, then offer the invalidation at the next phase of the fill slots
      for (int c = 0; c < 100 || model.outstanding.size() > 0 || cpl_seen; c++) begin
        keep_missing(next_page);
        @(tick);
      end
      while (last_accept[2] != now) begin
        keep_missing(next_page);
        @(tick);
      end
      for (int c = 0; c < phase; c++) begin
        keep_missing(next_page);
        @(tick);
      end
      seq = push_inval({5'h1b, 40'(rng.next()), 12'h000}, 12, PASID_B);
      fills_at = -1;
      lookups_at = 0;
      resumed = -1;
      while (!inval_done.exists(seq)) begin
        keep_missing(next_page);
        if (inval_accept.exists(seq)) begin
          if (fills_at < 0) begin
            fills_at = fill_accept.size();
            lookups_at = accepted_lookups;
          end

          // A fill is always offered, and fill_ready stays low while the pass waits, so the first fill taken
          // after the front end has seen the invalidation shows that the ranges are loaded.
          if (resumed < 0 && last_accept[2] > inval_accept[seq] + 3) resumed = last_accept[2];
          if (resumed < 0 && now - inval_accept[seq] == 32)
            fail($sformatf("S1: no fill taken in the 32 cycles after the invalidation at %0d, the pass has not started",
                           inval_accept[seq]));
          if (now - inval_accept[seq] > 1500) begin
            fail($sformatf("S1: no completion %0d cycles after the invalidation at %0d with fills streaming",
                           now - inval_accept[seq], inval_accept[seq]));
            break;
          end
        end
        @(tick);
      end
      took = now - inval_accept[seq];
      if (inval_done.exists(seq)) took = inval_done[seq] - inval_accept[seq];
      if (took > worst) worst = took;
      if (resumed >= 0 && resumed - inval_accept[seq] > latest) latest = resumed - inval_accept[seq];
      note($sformatf("S1 phase %0d: fills taken again at +%0d, completion at +%0d, %0d fills and %0d lookups in between",
                     phase, resumed - inval_accept[seq], took, fill_accept.size() - fills_at, accepted_lookups - lookups_at));
    end
    note($sformatf("S1: pass loaded by +%0d, completion by +%0d cycles after the invalidation (bound 1100)", latest, worst));
    if (worst > 1100) fail($sformatf("S1: completion %0d cycles after an invalidation into an idle front end", worst));
    host_delay_min = 4;
    host_delay_max = 20;
  endtask

  // Constrained-random mix

  task automatic test_random();
    mapping maps[$];
    va_t hot[$];
    int lookup_percent;
    int inval_permille;
    int reg_permille;
    int flush_permille;
    int duration;
    int flushes_seen;
    int flush_gap;
    int flush_from;
    bit stall_access;
    real share;

    case (seed % 3)
      1: begin lookup_percent = 90; inval_permille = 8; reg_permille = 10; flush_permille = 2; end
      2: begin lookup_percent = 60; inval_permille = 30; reg_permille = 10; flush_permille = 3; end
      default: begin lookup_percent = 75; inval_permille = 12; reg_permille = 30; flush_permille = 4; end
    endcase
    duration = RANDOM_CYCLES;
    flush_gap = FLUSH_GAP;
    void'($value$plusargs("random_cycles=%d", duration));
    void'($value$plusargs("flush_gap=%d", flush_gap));
    flush_from = flush_gap;
    stall_access = 0;
    flushes_seen = flushes;
    host_delay_min = 2;
    host_delay_max = 40;
    cpl_mode = 1;
    cpl_percent = 30 + rng.below(60);

    for (int i = 0; i < 24; i++) begin
      int sizes[10] = '{12, 12, 13, 14, 16, 17, 21, 30, 31, 16};
      int log2;
      va_t base;
      ppn_t pa;
      perm_t perm;
      log2 = sizes[rng.below(10)];
      base = (57'(i + 1) << 33) | (57'(rng.next()) & 57'h1_ffff_ffff);
      pa = random_pa(log2);
      perm = i == 5 ? PERM_NONE : random_perm();
      maps.push_back(pt.add(i % 3 == 2 ? PASID_B : PASID_A, base, log2, pa, perm));
    end
    for (int i = 0; i < 24; i++) hot.push_back({5'h10, 40'(rng.next()), 12'h000});

    note($sformatf("random mix: lookups %0d%%, invalidations %0d per mille, registers %0d per mille, flushes %0d per mille %0d cycles apart at least, %0d cycles",
                   lookup_percent, inval_permille, reg_permille, flush_permille, flush_gap, duration));
    for (int c = 0; c < duration; c++) begin
      if (lookup_queue.size() < 2 && rng.chance(lookup_percent)) begin
        va_t a;
        pasid_t pasid;
        if (rng.chance(80)) begin
          mapping m;
          m = maps[rng.below(maps.size())];
          a = va_of(m.base) + (57'(rng.next()) & ((57'(1) << (m.size_log2 > 30 ? 30 : m.size_log2)) - 1));
          if (rng.chance(40)) a = va_of(m.base) + (57'(rng.below(8)) << 12);
          pasid = m.pasid;
        end else begin
          a = hot[rng.below(hot.size())];
          a = a + 57'(rng.below(4096));
          pasid = rng.chance(50) ? PASID_A : PASID_C;
        end
        void'(push_lookup(a, pasid));
      end

      if (rng.below(1000) < inval_permille && inval_queue.size() < 4 && itag_busy != '1) begin
        mapping m;
        va_t a;
        int log2;
        int iseq;
        bit whole;
        bit is_local;
        m = maps[rng.below(maps.size())];
        whole = rng.chance(50);
        log2 = whole ? m.size_log2 + rng.below(3) : m.size_log2 - rng.below(m.size_log2 - 11);
        a = va_of(m.base);
        if (!whole) a = a + (57'(rng.next()) & ((57'(1) << m.size_log2) - 1));
        is_local = rng.chance(20);
        iseq = push_inval(a, log2 > 57 ? 57 : log2, m.pasid, is_local);
        if (whole && held_ranges.size() == 0 && rng.chance(60)) begin
          ppn_t pa;
          perm_t perm;
          pa = random_pa(m.size_log2);
          perm = random_perm();
          inval_remap[iseq] = '{map: m, pa: pa, perm: perm, hold: 1};
        end
      end

      // Read LOOKUP_STALLS every 160 cycles, and clear it every 800, as soon as the port is free
      if (c % 160 == 80) stall_access = 1;

      // Flush through CONTROL, with the ignored address bits at random, spaced FLUSH_GAP apart
      if (!reg_busy && c >= flush_from && rng.below(1000) < flush_permille) begin
        reg_op_write = 1;
        reg_op_addr = REG_CONTROL | 12'(rng.below(4));
        reg_op_data = 32'h1;
        reg_op_at = 0;
        reg_op_hold = rng.below(4);
        reg_dropped = 0;
        reg_busy = 1;
        flush_from = duration;
      end else if (!reg_busy && stall_access) begin
        reg_op_write = c % 800 >= 400 && c % 800 < 560;
        reg_op_addr = REG_LOOKUP_STALLS | 12'(rng.below(4));
        reg_op_data = 32'(rng.next());
        reg_op_at = 0;
        reg_op_hold = rng.below(4);
        reg_dropped = 0;
        reg_busy = 1;
        stall_access = 0;
      end else if (!reg_busy && rng.below(1000) < reg_permille) begin
        int word;
        word = rng.below(16);
        reg_op_write = rng.chance(15);
        reg_op_addr = 12'(4 * word) | 12'(rng.below(4));
        if (rng.chance(5)) reg_op_addr = 12'(rng.next());
        reg_op_data = (word == 1 && rng.chance(70)) ? 32'h0 : 32'(rng.next());
        reg_op_at = 0;
        reg_op_hold = rng.below(4);
        reg_dropped = 0;
        reg_busy = 1;
      end

      if (c % 1000 == 0) note($sformatf("%0d cycles, %0d lookups, %0d completions, %0d flushes", c, accepted_lookups,
                                        completions, flushes));
      @(tick);
      if (flushes != flushes_seen) begin
        string traffic;
        traffic = "";
        if (flush_traffic[0]) traffic = {traffic, " lookups"};
        if (flush_traffic[1]) traffic = {traffic, " fills"};
        if (flush_traffic[2]) traffic = {traffic, " invalidations"};
        if (traffic == "") traffic = " nothing";
        flushes_seen = flushes;
        flush_from = c + 1 + flush_gap;
        note($sformatf("flush %0d acknowledged, in flight:%s", flushes, traffic));
      end
    end
    cpl_mode = 0;
    drain();
    read_all_registers();

    note($sformatf("%0d hits, %0d misses", model.count_of(C_HITS), model.count_of(C_MISSES)));
    share = results_seen == 0 ? 0.0 : real'(results_hit) / real'(results_seen);
    $display("hit share %.2f (%0d of %0d lookups)", share, results_hit, results_seen);
    if (results_hit * 100 < results_seen * RANDOM_HIT_SHARE_MIN)
      fail($sformatf("only %0d of %0d lookups hit, expected at least %0d%%", results_hit, results_seen, RANDOM_HIT_SHARE_MIN));
    if (stall_reads_nonzero == 0 || stall_clears == 0)
      fail($sformatf("LOOKUP_STALLS read %0d times, %0d not zero, and cleared %0d times", stall_reads, stall_reads_nonzero,
                     stall_clears));

    // Check that the flushes met traffic
    if (flushes < RANDOM_FLUSHES_MIN)
      fail($sformatf("only %0d flushes in %0d cycles, expected at least %0d", flushes, duration, RANDOM_FLUSHES_MIN));
    if (flushes_with_all < RANDOM_BUSY_FLUSHES_MIN)
      fail($sformatf("only %0d flushes with lookups, fills and invalidations in flight, expected at least %0d",
                     flushes_with_all, RANDOM_BUSY_FLUSHES_MIN));
  endtask

  // Exact replacement in the ways of a set and in the large-page array

  int        replace_ways[2][4];
  bit [2:0]  replace_tree[2];
  int        large_slots[LARGE_ENTRIES];
  int        large_next;

  function automatic va_t translation_page(va_t a, pasid_t pasid, output perm_t perm);
    int log2;
    ppn_t pa;
    pt.translate(pasid, a[56:12], log2, pa, perm);
    return pa + ppn_t'(a[56:12] - clear_below(a[56:12], log2));
  endfunction

  task automatic expect_translation(va_t a, pasid_t pasid, string what);
    perm_t perm;
    ppn_t page;
    page = translation_page(a, pasid, perm);
    expect_hit(a, pasid, page, perm, what);
  endtask

  function automatic int way_victim(int set_index);
    bit [2:0] tree;
    for (int w = 0; w < 4; w++) if (replace_ways[set_index][w] < 0) return w;
    tree = replace_tree[set_index];
    return tree[0] ? 2 + int'(tree[2]) : int'(tree[1]);
  endfunction

  function automatic void way_touch(int set_index, int way);
    replace_tree[set_index][0] = way < 2;
    if (way >= 2) replace_tree[set_index][2] = way == 2;
    else replace_tree[set_index][1] = way == 0;
  endfunction

  function automatic va_t way_page(int bank, int set, int t);
    return in_bank({5'h12, 26'(t + 1), 8'(set), 6'h00, 12'h000}, bank);
  endfunction

  // Look up one translation of a set: a hit moves the tree, a miss is filled into the predicted way
  task automatic replacement_step(int bank, int set, int set_index, int t);
    va_t a;
    int way;
    a = way_page(bank, set, t);
    way = -1;
    for (int w = 0; w < 4; w++) if (replace_ways[set_index][w] == t) way = w;
    if (way >= 0) begin
      expect_translation(a, PASID_A, $sformatf("bank %0d set %0d way %0d", bank, set, way));
      way_touch(set_index, way);
    end else begin
      expect_miss(a, PASID_A, $sformatf("bank %0d set %0d, translation %0d replaced", bank, set, t));
      drain();
      way = way_victim(set_index);
      replace_ways[set_index][way] = t;
      way_touch(set_index, way);
    end
  endtask

  task automatic check_replacement(int bank, int set_a, int set_b, int steps);
    int sets[2];
    int iseq;
    sets = '{set_a, set_b};
    flush_cache();
    foreach (replace_ways[s, w]) replace_ways[s][w] = -1;

    // Fill the ways in order, which leaves the tree at zero whatever it held before
    for (int t = 0; t < 4; t++)
      for (int s = 0; s < 2; s++) replacement_step(bank, sets[s], s, t);
    for (int t = 0; t < 4; t++)
      for (int s = 0; s < 2; s++) replacement_step(bank, sets[s], s, t);
    for (int n = 0; n < steps; n++) begin
      int s;
      s = rng.below(2);
      replacement_step(bank, sets[s], s, rng.below(6));
    end

    // Free way 1 of the first set, which the next miss must take
    iseq = push_inval(way_page(bank, set_a, replace_ways[0][1]), 12, PASID_A);
    wait_inval_done(iseq);
    drain();
    replace_ways[0][1] = -1;
    for (int t = 0; t < 6; t++) begin
      bit resident;
      resident = 0;
      for (int w = 0; w < 4; w++) if (replace_ways[0][w] == t) resident = 1;
      if (!resident) begin
        replacement_step(bank, set_a, 0, t);
        break;
      end
    end
    for (int n = 0; n < 8; n++) replacement_step(bank, set_a, 0, rng.below(6));
  endtask

  function automatic va_t large_page(int bank, int t);
    return in_bank({5'h13, 31'(t + 1), 21'h0_3000}, bank);
  endfunction

  task automatic large_step(int bank, int t);
    va_t a;
    int slot;
    a = large_page(bank, t);
    slot = -1;
    foreach (large_slots[e]) if (large_slots[e] == t) slot = e;
    if (slot >= 0) begin
      expect_translation(a, PASID_A, $sformatf("bank %0d large entry %0d", bank, slot));
      return;
    end
    expect_miss(a, PASID_A, $sformatf("bank %0d, large translation %0d replaced", bank, t));
    drain();
    for (int e = LARGE_ENTRIES - 1; e >= 0; e--) if (large_slots[e] < 0) slot = e;
    if (slot < 0) begin
      slot = large_next;
      large_next = (large_next + 1) % LARGE_ENTRIES;
    end
    large_slots[slot] = t;
  endtask

  task automatic check_large_order(int bank, int steps);
    int iseq;
    flush_cache();
    foreach (large_slots[e]) large_slots[e] = -1;
    large_next = 0;
    for (int t = 0; t < LARGE_ENTRIES + 3; t++) void'(add_random(PASID_A, large_page(bank, t), 21, 21));
    for (int t = 0; t < LARGE_ENTRIES + 3; t++) large_step(bank, t);
    for (int n = 0; n < steps; n++) large_step(bank, rng.below(LARGE_ENTRIES + 3));

    // Remove the whole array with one range, so that every entry's check must clear it
    iseq = push_inval(large_page(bank, 0) & ~((57'(1) << 52) - 1), 52, PASID_A);
    wait_inval_done(iseq);
    drain();
    host_hold = 1;
    foreach (large_slots[e]) expect_miss(large_page(bank, large_slots[e]), PASID_A, $sformatf("bank %0d large entry %0d after the range", bank, e));
    host_hold = 0;
    drain();
  endtask

  // Sweep to the last set: entries in sets 0, 127 and 240 to 255 go before the completion

  task automatic check_sweep_ends(int bank);
    int sets[$];
    va_t swept[$];
    va_t kept[$];
    va_t base;
    int iseq;
    int pick;
    longint done_at;

    sets = '{0, 127};
    for (int s = 240; s < 256; s++) sets.push_back(s);
    base = {5'h14, 26'(2 * bank + 2), 26'h0};
    foreach (sets[i]) begin
      swept.push_back(in_bank(base + (57'(sets[i]) << 18), bank));
      kept.push_back(in_bank(base + (57'(1) << 26) + (57'(sets[i]) << 18), bank));
    end
    foreach (sets[i]) begin
      void'(push_lookup(swept[i], PASID_A));
      void'(push_lookup(kept[i], PASID_A));
    end
    drain();

    // Keep the bank busy with hits kept the range, so that its sweep runs at the forced pace
    host_hold = 1;
    iseq = push_inval(base, 26, PASID_A);
    pick = 0;
    while (!inval_done.exists(iseq)) begin
      if (lookup_queue.size() < 2) begin
        void'(push_lookup(kept[pick % kept.size()], PASID_A));
        pick++;
      end
      if (inval_accept.exists(iseq) && now - inval_accept[iseq] > 3000) begin
        fail($sformatf("bank %0d: no completion under load", bank));
        break;
      end
      @(tick);
    end
    done_at = inval_done.exists(iseq) ? inval_done[iseq] : now;
    for (int i = swept.size() - 1; i >= 0; i--) void'(push_lookup(swept[i], PASID_A));
    drain_results();
    note($sformatf("bank %0d: completion %0d cycles after the invalidation", bank, done_at - inval_accept[iseq]));
    foreach (swept[i]) expect_miss(swept[i], PASID_A, $sformatf("bank %0d set %0d after the completion", bank, sets[i]));
    foreach (kept[i]) expect_translation(kept[i], PASID_A, $sformatf("bank %0d set %0d kept the range", bank, sets[i]));
    host_hold = 0;
    drain();
  endtask

  // Range compares: each invalidation differs from a cached entry in one address or PASID bit

  typedef struct {
    va_t    addr;
    int     log2;
    pasid_t pasid;
  } range_t;

  task automatic send_full_passes(range_t ranges[$]);
    int sent;
    int first;
    cpl_mode = 2;
    void'(push_inval({5'h1f, 40'(rng.next()), 12'h000}, 12, PASID_C));
    while (!cpl_seen) @(tick);
    first = inval_count;
    sent = 0;
    while (sent < ranges.size()) begin
      if (model.outstanding.size() + inval_queue.size() < 24) begin
        void'(push_inval(ranges[sent].addr, ranges[sent].log2, ranges[sent].pasid));
        sent++;
      end
      if (sent >= 8) cpl_mode = 0;
      @(tick);
    end
    cpl_mode = 0;
    for (int i = first; i < inval_count; i++) wait_inval_done(i, 20000);
    drain();
  endtask

  task automatic check_range_bits();
    va_t block;
    va_t leaves[4][4];
    va_t block_hits[4];
    range_t ranges[$];
    int codes[2][4] = '{'{0, 3, 5, 6}, '{1, 2, 4, 7}};
    int hash;
    perm_t perm;

    // One 2 MB translation in every bank, with four 4 KB translations of one set inside it in each bank
    block = {5'h15, 31'h2a5a_5a5a, 21'h0};
    hash = bank_of(block) ^ int'(block[17:16]);
    void'(add_random(PASID_A, block, 21, 21));
    for (int b = 0; b < 4; b++) begin
      bit [1:0] high;
      high = 2'(b ^ hash);
      // Every leaves page is an even-parity code in VA[17:12], so a single flipped bit never reaches another
      for (int w = 0; w < 4; w++) begin
        leaves[b][w] = block + {high, 4'(codes[high[0] ^ high[1]][w]), 12'h000};
        perm = random_perm();
        pt.override_page(PASID_A, leaves[b][w], 12, random_pa(12), perm);
        void'(push_lookup(leaves[b][w], PASID_A));
      end
      block_hits[b] = block + {3'b100, high, 4'h8, 12'h000};
      void'(push_lookup(block_hits[b], PASID_A));
    end
    drain();

    note("invalidations one address bit above 2 MB away, four to a pass");
    for (int k = 9; k < 45; k++)
      for (int r = 0; r < 4; r++)
        ranges.push_back('{addr: leaves[(k + r) % 4][(k / 4 + r) % 4] ^ (57'(1) << (k + 12)), log2: 12, pasid: PASID_A});
    send_full_passes(ranges);
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 4; w++) expect_translation(leaves[b][w], PASID_A, "4 KB entry after one-bit-away ranges");
      expect_translation(block_hits[b], PASID_A, "2 MB entry after one-bit-away ranges");
    end

    note("invalidations one PASID bit away");
    ranges.delete();
    for (int j = 0; j < 20; j++)
      ranges.push_back('{addr: leaves[j % 4][(j / 4) % 4], log2: 12, pasid: PASID_A ^ (20'(1) << j)});
    send_full_passes(ranges);
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 4; w++) expect_translation(leaves[b][w], PASID_A, "4 KB entry after other PASIDs");
      expect_translation(block_hits[b], PASID_A, "2 MB entry after other PASIDs");
    end

    note("invalidations one address bit away inside the 2 MB entry");
    ranges.delete();
    for (int k = 0; k < 9; k++)
      for (int r = 0; r < 4; r++)
        ranges.push_back('{addr: leaves[(k + r) % 4][(k + 2 * r) % 4] ^ (57'(1) << (k + 12)), log2: 12, pasid: PASID_A});
    send_full_passes(ranges);
    host_hold = 1;
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 4; w++) expect_translation(leaves[b][w], PASID_A, "4 KB entry after one-bit-away ranges");
      expect_miss(block_hits[b], PASID_A, "2 MB entry after a range inside it");
    end
    host_hold = 0;
    drain();
  endtask

  // Every range size from 512 KB to the whole space in every pass position, each range with its own PASID and
  // with 4 KB entries in every bank just inside its top and just above it

  int range_set_use[4][256];

  // Take a set with room in the bank, changing only set bits (VA[25:18]) below the range size that are clear
  function automatic va_t range_entry(va_t fixed, int log2, int bank, int hint);
    va_t a;
    int free_mask;
    free_mask = 0;
    for (int b = 0; b < 8; b++) if (18 + b < log2 && fixed[18 + b] == 1'b0) free_mask |= 1 << b;
    for (int c = 0; c < 256; c++) begin
      int set;
      set = ((hint + c) & free_mask) | int'(fixed[25:18]);
      if (range_set_use[bank][set] < 4) begin
        range_set_use[bank][set]++;
        a = fixed;
        a[25:18] = 8'(set);
        return in_bank(a, bank);
      end
    end
    fail("bench found no set with room for a range entry");
    return in_bank(fixed, bank);
  endfunction

  task automatic check_range_sizes();
    localparam int FIRST = 19;
    localparam int SIZES = 57 - FIRST + 1;
    range_t ranges[$];
    va_t inner[$];
    pasid_t inner_pasid[$];
    va_t outer[$];
    pasid_t outer_pasid[$];

    flush_cache();
    foreach (range_set_use[b, s]) range_set_use[b][s] = 0;
    for (int j = 0; j < SIZES; j++)
      for (int p = 0; p < 4; p++) begin
        int log2;
        log2 = FIRST + (j + p) % SIZES;
        ranges.push_back('{addr: va_of(clear_below(45'(rng.next()), log2 + 1)), log2: log2, pasid: 20'h3_0000 | 20'(4 * j + p)});
      end

    // Place the entries of the small ranges first, because their sets are mostly fixed by the range
    for (int narrow = 1; narrow >= 0; narrow--)
      foreach (ranges[i]) begin
        va_t base;
        int log2;
        pasid_t pasid;
        base = ranges[i].addr;
        log2 = ranges[i].log2;
        pasid = ranges[i].pasid;
        if ((log2 <= 26) != narrow) continue;
        for (int b = 0; b < 4; b++) begin
          inner.push_back(range_entry(base | (57'(1) << (log2 - 1)), log2, b, rng.below(256)));
          inner_pasid.push_back(pasid);
          if (log2 < 57) begin
            outer.push_back(range_entry(base | (57'(1) << log2), log2, b, rng.below(256)));
            outer_pasid.push_back(pasid);
          end
        end
      end

    // Warm in groups, so that each drain stays short
    note($sformatf("caching %0d entries around the ranges", inner.size() + outer.size()));
    foreach (inner[i]) begin
      void'(push_lookup(inner[i], inner_pasid[i]));
      if (i < outer.size()) void'(push_lookup(outer[i], outer_pasid[i]));
      if (i % 64 == 63) drain();
    end
    drain();

    note($sformatf("%0d ranges of 2^%0d to 2^57 bytes, four to a pass", ranges.size(), FIRST));
    send_full_passes(ranges);
    foreach (inner[i]) begin
      look_later(inner[i], 0, inner_pasid[i]);
      if (i % 256 == 255) check_later("entries inside the ranges");
    end
    check_later("entries inside the ranges");
    foreach (outer[i]) begin
      look_later(outer[i], 1, outer_pasid[i]);
      if (i % 256 == 255) check_later("entries above the ranges");
    end
    check_later("entries above the ranges");
  endtask

  // Every size encoding over translations at both ends of its range and over misses held across its pass

  localparam int SWEEP_CODES = 47;

  typedef struct {
    bit [44:0] field;
    bit        s;
    int        log2;
    vpn_t      base;
    pasid_t    pasid;
  } sweep_range_t;

  // Code 0 has S low, codes 1 to 45 a run of 0 to 44 ones, and code 46 the all-ones field
  function automatic sweep_range_t sweep_range(int code);
    sweep_range_t r;
    int ones;
    ones = code - 1;
    r.s = code > 0;
    r.log2 = code == 0 ? 12 : code == SWEEP_CODES - 1 ? 57 : 13 + ones;
    r.pasid = 20'h5_0000 | 20'(code << 1);

    // Keep a block on each side of the range where the space allows
    r.base = r.log2 >= 57 ? '0 : clear_below(45'(rng.next()), r.log2);
    if (r.log2 <= 55) begin
      r.base[r.log2 - 12] = 1'b1;
      r.base[r.log2 - 11] = 1'b0;
    end else if (r.log2 == 56) r.base[44] = 1'b1;

    r.field = r.base;
    if (code == SWEEP_CODES - 1) r.field = '1;
    else for (int i = 0; i < ones; i++) r.field[i] = 1'b1;
    return r;
  endfunction

  task automatic sweep_pair(int first, ref int checked);
    sweep_range_t ranges[$];
    vpn_t cached[$];
    pasid_t cached_pasid[$];
    bit cached_inside[$];
    vpn_t missed[$];
    pasid_t missed_pasid[$];
    int seqs[$];
    longint done_at;
    string sizes;

    for (int code = first; code < first + 2 && code < SWEEP_CODES; code++) ranges.push_back(sweep_range(code));

    // Pick the pages: both ends inside, one block past each end, and held misses at both ends and the middle
    sizes = "";
    foreach (ranges[i]) begin
      vpn_t base;
      vpn_t top;
      vpn_t middle;
      pasid_t pasid;
      base = ranges[i].base;
      top = base | ~clear_below('1, ranges[i].log2);
      middle = ranges[i].log2 > 12 ? base | (45'(1) << (ranges[i].log2 - 13)) : base;
      pasid = ranges[i].pasid;
      sizes = {sizes, $sformatf(" 2^%0d (S %b, field %012h)", ranges[i].log2, ranges[i].s, ranges[i].field)};
      cached.push_back(base);
      cached_inside.push_back(1);
      if (top != base) begin
        cached.push_back(top);
        cached_inside.push_back(1);
      end
      if (base != '0) begin
        cached.push_back(base - 1);
        cached_inside.push_back(0);
      end
      if (top != '1) begin
        cached.push_back(top + 1);
        cached_inside.push_back(0);
      end
      while (cached_pasid.size() < cached.size()) cached_pasid.push_back(pasid);
      missed.push_back(base);
      if (top != base) missed.push_back(top);
      if (middle != base && middle != top) missed.push_back(middle);
      while (missed_pasid.size() < missed.size()) missed_pasid.push_back(pasid | 20'h1);
    end
    note($sformatf("sizes%s: %0d translations, %0d misses held", sizes, cached.size(), missed.size()));

    // Cache the translations and check that they hit
    flush_cache();
    foreach (cached[i]) void'(push_lookup(va_of(cached[i]), cached_pasid[i]));
    drain();
    foreach (cached[i]) look_later(va_of(cached[i]), 1, cached_pasid[i]);
    check_later("size sweep translation before the pass");

    // Hold the misses with their fills until the completion
    host_hold = 1;
    foreach (missed[i]) seqs.push_back(push_lookup(va_of(missed[i]), missed_pasid[i]));
    drain_results();
    foreach (seqs[i])
      if (lookup_log[seqs[i]].hit) fail($sformatf("size sweep: %015h hit before its range was sent", va_of(missed[i])));
    seqs.delete();

    foreach (ranges[i]) begin
      seqs.push_back(push_inval_field(ranges[i].field, ranges[i].s, ranges[i].pasid));
      seqs.push_back(push_inval_field(ranges[i].field, ranges[i].s, ranges[i].pasid | 20'h1));
    end
    done_at = 0;
    foreach (seqs[i]) begin
      wait_inval_done(seqs[i]);
      if (inval_done.exists(seqs[i]) && inval_done[seqs[i]] > done_at) done_at = inval_done[seqs[i]];
    end
    host_hold = 0;
    drain();

    // Check that every held fill came after the completion and was dropped
    foreach (missed[i])
      if (!host_fill_of.exists(missed[i]) || !fill_accept.exists(host_fill_of[missed[i]])
          || fill_accept[host_fill_of[missed[i]]] <= done_at)
        fail($sformatf("size sweep: no fill of %015h after the completion", va_of(missed[i])));
      else if (outcome_of(host_fill_of[missed[i]]) != O_POISONED)
        fail($sformatf("size sweep: model does not poison the fill of %015h", va_of(missed[i])));

    foreach (cached[i]) look_later(va_of(cached[i]), !cached_inside[i], cached_pasid[i]);
    foreach (missed[i]) look_later(va_of(missed[i]), 0, missed_pasid[i]);
    check_later("size sweep lookup after the completion");
    checked += ranges.size();
  endtask

  task automatic check_size_sweep();
    int checked;
    checked = 0;
    note($sformatf("%0d size encodings over cached translations and held misses, two to a pass", SWEEP_CODES));
    for (int code = 0; code < SWEEP_CODES; code += 2) sweep_pair(code, checked);
    if (checked != SWEEP_CODES) fail($sformatf("size sweep covered %0d of %0d encodings", checked, SWEEP_CODES));
  endtask

  // Every PASID bit at both values, through miss, fill, hit and invalidation

  task automatic check_pasid_bits();
    va_t pages[20];
    pasid_t ones[20];
    pasid_t zeros[20];
    range_t ranges[$];

    for (int k = 0; k < 20; k++) begin
      pages[k] = {5'h16, 28'(k), 24'(rng.next()) & 24'hfff000};
      ones[k] = 20'(1) << k;
      zeros[k] = ~ones[k];
      void'(push_lookup(pages[k], ones[k]));
      void'(push_lookup(pages[k], zeros[k]));
    end
    drain();
    for (int k = 0; k < 20; k++) begin
      expect_translation(pages[k], ones[k], $sformatf("PASID %05h", ones[k]));
      expect_translation(pages[k], zeros[k], $sformatf("PASID %05h", zeros[k]));
    end

    // PASIDs 0 and fffff each differ from one cached entry in bit k
    for (int k = 0; k < 20; k++) begin
      ranges.push_back('{addr: pages[k], log2: 12, pasid: 20'h00000});
      ranges.push_back('{addr: pages[k], log2: 12 + k % 3, pasid: 20'hfffff});
    end
    send_full_passes(ranges);
    for (int k = 0; k < 20; k++) begin
      expect_translation(pages[k], ones[k], $sformatf("PASID %05h after other PASIDs", ones[k]));
      expect_translation(pages[k], zeros[k], $sformatf("PASID %05h after other PASIDs", zeros[k]));
    end
  endtask

  // Poison level at each granularity: a fill just below the level is written, one at the level is dropped

  task automatic check_poison_levels();
    int written;
    int poisoned;

    for (int first = 12; first <= 57; first += 16) begin
      va_t pages[$];
      pasid_t pasids[$];
      int levels[$];
      clear_counters();
      host_hold = 1;
      for (int level = first; level <= 57 && level < first + 16; level++) begin
        va_t p;
        pasid_t pasid;
        p = {5'h17, 40'(rng.next()), 12'h000};
        pasid = 20'h6_0000 ^ (20'(level) << 7) ^ 20'(level);
        levels.push_back(level);
        pages.push_back(p);
        pasids.push_back(pasid);
        void'(push_lookup(p, pasid));
        void'(push_lookup(p, pasid));
      end
      drain_results();
      for (int i = host_misses.size() - 1; i >= 0; i--)
        foreach (pasids[j]) if (host_misses[i].pasid == pasids[j]) begin
          host_misses.delete(i);
          break;
        end

      // Ranges that meet each page first in the block of its level, some with a second, wider level
      foreach (levels[i]) begin
        int level;
        va_t q;
        level = levels[i];
        if (level == 12) begin
          void'(push_inval(pages[i], 12 + rng.below(9), pasids[i]));
          continue;
        end
        q = pages[i] ^ (57'(1) << (level - 1));
        if (level % 2 == 0 && level + 2 <= 57) void'(push_inval(pages[i] ^ (57'(1) << (level + 1)), 12, pasids[i]));
        void'(push_inval(q, rng.range(12, level - 1), pasids[i]));
        if (level % 4 == 1 && level + 3 <= 57) void'(push_inval(pages[i] ^ (57'(1) << (level + 2)), 13, pasids[i]));
      end
      while (inval_queue.size() > 0) @(tick);
      cycles(2);

      written = 0;
      poisoned = 0;
      foreach (levels[i]) begin
        int level;
        int below;
        int at;
        level = levels[i];
        below = level - 1 > 53 ? 53 : level - 1;
        at = level > 53 ? 53 : level;
        if (level == 12) begin
          void'(push_fill(pages[i], pasids[i], random_pa(12), 12, PERM_RW));
          void'(push_fill(pages[i], pasids[i], random_pa(12), 12, PERM_RW));
          poisoned += 2;
          continue;
        end
        void'(push_fill(pages[i], pasids[i], random_pa(below), below, PERM_RW));
        void'(push_fill(pages[i], pasids[i], random_pa(at), at, PERM_RW));
        written++;
        if (at >= level) poisoned++;
        else written++;
      end
      host_hold = 0;
      drain();
      note($sformatf("levels %0d to %0d: %0d fills written, %0d poisoned", levels[0], levels[levels.size() - 1],
                     written, poisoned));
      expect_register(12'h01c, 32'(written), "fills written around the poison levels");
      expect_register(12'h020, 32'(poisoned), "fills poisoned at the poison levels");
      host_hold = 1;
      foreach (levels[i]) void'(push_lookup(pages[i], pasids[i]));
      drain_results();
      host_hold = 0;
      drain();
      flush_cache();
      drain();
    end
  endtask

  // As many miss-table entries as the stall rule lets fill

  task automatic fill_miss_table();
    int most;
    host_hold = 1;
    most = 0;
    for (int i = 0; i < 48; i++) void'(push_lookup({5'h18, 40'(rng.next()), 12'h000}, PASID_B));
    for (int c = 0; c < 200; c++) begin
      if (model.table_.size() > most) most = model.table_.size();
      @(tick);
    end
    reg_read(REG_STATUS, register_value);
    note($sformatf("%0d miss-table entries in use at most, STATUS %08h", most, register_value));
    host_hold = 0;
    drain();
  endtask

  // Pseudo-LRU in every set of a bank at once
  // Each set's tree is set by its own hits alone, so the sets are driven in parallel and a
  // stray update from another set's hit shows as a different victim.

  int        bank_ways[256][4];
  bit [2:0]  bank_tree[256];
  int        later_seq[$];
  va_t       later_addr[$];
  bit        later_hit[$];
  pasid_t    later_pasid[$];

  function automatic void bank_touch(int set, int way);
    bank_tree[set][0] = way < 2;
    if (way >= 2) bank_tree[set][2] = way == 2;
    else bank_tree[set][1] = way == 0;
  endfunction

  function automatic int bank_victim(int set);
    for (int w = 0; w < 4; w++) if (bank_ways[set][w] < 0) return w;
    return bank_tree[set][0] ? 2 + int'(bank_tree[set][2]) : int'(bank_tree[set][1]);
  endfunction

  function automatic void look_later(va_t a, bit hit, pasid_t pasid = PASID_A);
    later_seq.push_back(push_lookup(a, pasid));
    later_addr.push_back(a);
    later_hit.push_back(hit);
    later_pasid.push_back(pasid);
  endfunction

  task automatic check_later(string what);
    int wrong;
    wrong = 0;
    drain();
    foreach (later_seq[i]) begin
      lookup_log_t l;
      perm_t perm;
      ppn_t page;
      l = lookup_log[later_seq[i]];
      page = translation_page(later_addr[i], later_pasid[i], perm);
      if (l.hit != later_hit[i] || (l.hit && (l.page != page || l.perm != perm))) begin
        if (wrong < 4)
          fail($sformatf("%s: %015h (set %0d) gave hit %b page %010h, expected hit %b page %010h", what, later_addr[i],
                         set_of(later_addr[i]), l.hit, l.page, later_hit[i], page));
        wrong++;
      end
    end
    if (wrong > 4) fail($sformatf("%s: %0d lookups wrong", what, wrong));
    later_seq.delete();
    later_addr.delete();
    later_hit.delete();
    later_pasid.delete();
  endtask

  // Hit one translation of a set by its way, or miss one that the set will take as its next fill
  function automatic void bank_hit(int bank, int set, int way);
    look_later(way_page(bank, set, bank_ways[set][way]), 1);
    bank_touch(set, way);
  endfunction

  function automatic void bank_fill(int bank, int set, int t);
    int way;
    look_later(way_page(bank, set, t), 0);
    way = bank_victim(set);
    bank_ways[set][way] = t;
    bank_touch(set, way);
  endfunction

  // Look up the four resident translations in way order, which also brings the tree back to zero
  function automatic void bank_residents(int bank);
    for (int s = 0; s < 256; s++)
      for (int w = 0; w < 4; w++) bank_hit(bank, s, w);
  endfunction

  task automatic check_all_sets(int bank);
    int last;
    flush_cache();
    foreach (bank_ways[s, w]) bank_ways[s][w] = -1;

    note($sformatf("bank %0d: four fills in order in each of the 256 sets", bank));
    for (int t = 0; t < 4; t++) begin
      for (int s = 0; s < 256; s++) bank_fill(bank, s, t);
      check_later($sformatf("bank %0d fill %0d", bank, t));
    end

    // Sets of even parity take hits on ways 2 and 1, the others on ways 0 and 3
    note($sformatf("bank %0d: two hits and a fifth fill in every set", bank));
    for (int s = 0; s < 256; s++) begin
      if ($countones(s) % 2 == 0) begin
        bank_hit(bank, s, 2);
        bank_hit(bank, s, 1);
      end else begin
        bank_hit(bank, s, 0);
        bank_hit(bank, s, 3);
      end
    end
    for (int s = 0; s < 256; s++) bank_fill(bank, s, 4);
    check_later($sformatf("bank %0d fifth fill", bank));
    bank_residents(bank);
    check_later($sformatf("bank %0d after the fifth fill", bank));

    // Every set hits way 0, and one set last hits way 3
    note($sformatf("bank %0d: one hit and a sixth fill in every set", bank));
    last = 8'h5a;
    for (int s = 0; s < 256; s++) if (s != last) bank_hit(bank, s, 0);
    bank_hit(bank, last, 3);
    for (int s = 0; s < 256; s++) bank_fill(bank, s, 5);
    check_later($sformatf("bank %0d sixth fill", bank));
    bank_residents(bank);
    check_later($sformatf("bank %0d after the sixth fill", bank));
  endtask

  // Runs of fills with no lookup of the residents between them, so that each fill's tree update picks the next victim
  // Starts from the full sets and zero trees that check_all_sets leaves behind.
  task automatic check_fill_updates(int bank);
    int iseq;
    va_t region;

    note($sformatf("bank %0d: a hit on way 0 and four fills in every set", bank));
    for (int s = 0; s < 256; s++) bank_hit(bank, s, 0);
    for (int t = 6; t < 10; t++) begin
      for (int s = 0; s < 256; s++) bank_fill(bank, s, t);
      check_later($sformatf("bank %0d fill %0d", bank, t));
    end
    bank_residents(bank);
    check_later($sformatf("bank %0d after four fills in a row", bank));

    note($sformatf("bank %0d: a hit on way 2 and three fills in every set", bank));
    for (int s = 0; s < 256; s++) bank_hit(bank, s, 2);
    for (int t = 10; t < 13; t++) begin
      for (int s = 0; s < 256; s++) bank_fill(bank, s, t);
      check_later($sformatf("bank %0d fill %0d", bank, t));
    end
    bank_residents(bank);
    check_later($sformatf("bank %0d after three fills in a row", bank));

    // Hits on ways 0 and 3 leave the west pair's bit as the way 0 hit set it, which the next fill reads
    note($sformatf("bank %0d: hits on ways 0 and 3 and a fill in every set", bank));
    for (int s = 0; s < 256; s++) begin
      bank_hit(bank, s, 0);
      bank_hit(bank, s, 3);
    end
    for (int s = 0; s < 256; s++) bank_fill(bank, s, 13);
    check_later($sformatf("bank %0d fill 13", bank));
    bank_residents(bank);
    check_later($sformatf("bank %0d after the last fill", bank));

    // Remove every translation of the bank and look up all four ways of every set
    // The host answers these misses without read or write permission, so that the refills are dropped.
    note($sformatf("bank %0d: one invalidation over every set", bank));
    region = way_page(bank, 0, 0) & ~((57'(1) << 52) - 1);
    iseq = push_inval(region, 52, PASID_A);
    wait_inval_done(iseq);
    drain();
    void'(pt.add(PASID_A, region, 52, 40'h0, PERM_NONE));
    for (int w = 0; w < 4; w++) begin
      for (int s = 0; s < 256; s++) look_later(way_page(bank, s, bank_ways[s][w]), 0);
      check_later($sformatf("bank %0d way %0d after the invalidation", bank, w));
    end
    void'(pt.maps.pop_back());
  endtask

  // Poison level of every miss-table entry: one range, each entry's page one bit away at its own level

  task automatic poison_entry_round(int round);
    pasid_t pasid;
    va_t base;
    va_t page;
    int level;
    int size;
    int written;
    int poisoned;
    int entries;
    host_miss_t taken[$];

    pasid = 20'h7_0000 ^ 20'(round * 613);
    base = {5'h19, 40'(rng.next()), 12'h000};
    clear_counters();
    host_hold = 1;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      level = 13 + (e * 7 + round) % 45;
      void'(push_lookup(base ^ (57'(1) << (level - 1)), pasid));
    end
    cycles(60);

    // Withdraw the lookups that the stalled port did not take
    lookup_queue.delete();
    drain_results();
    for (int i = 0; i < host_misses.size(); i++)
      if (host_misses[i].pasid == pasid) begin
        taken.push_back(host_misses[i]);
        host_misses.delete(i);
        i--;
      end
    entries = taken.size();

    void'(push_inval(base, 12, pasid));
    while (inval_queue.size() > 0) @(tick);
    cycles(2);

    // Entry e is answered at one size below its level or at it, the other in the round 45 later
    written = 0;
    poisoned = 0;
    foreach (taken[e]) begin
      level = poison_level(taken[e].vpn, base[56:12], 12);
      size = (round + e) % 2 == 0 ? level - 1 : level;
      if (size > 53) size = 53;
      void'(push_fill(va_of(taken[e].vpn), pasid, random_pa(size), size, PERM_RW));
      if (size >= level) poisoned++;
      else written++;
    end
    host_hold = 0;
    drain();
    expect_register(12'h01c, 32'(written), $sformatf("round %0d: fills written below the poison levels", round));
    expect_register(12'h020, 32'(poisoned), $sformatf("round %0d: fills poisoned at the poison levels", round));
    if (round % 15 == 0)
      note($sformatf("round %0d: %0d entries, %0d fills written, %0d poisoned", round, entries, written, poisoned));
    flush_cache();
  endtask

  // Sweep clear against fill

  localparam int RACE_BANK = 1;
  localparam int RACE_LAST_SET = 24;
  localparam int DIRECT_ENTRY = 2;

  int race_placed[string];

  function automatic string race_position(bit in_array, longint offset);
    if (in_array)
      case (offset)
        -1: return "in the cycle before the check";
        0: return "in the cycle of the check, before the clear";
        1: return "in the cycle after the check, of the clear";
        2: return "in the cycle after the clear";
        default: return offset < 0 ? $sformatf("%0d edges before the check", -offset)
                                   : $sformatf("%0d edges after the check", offset);
      endcase
    case (offset)
      -1: return "in the cycle before the read";
      0: return "in the cycle of the read";
      1: return "in the cycle after the read, before the clear";
      2: return "in the cycle of the clear";
      3: return "in the cycle after the clear";
      default: return offset < 0 ? $sformatf("%0d edges before the read", -offset)
                                 : $sformatf("%0d edges after the read", offset);
    endcase
  endfunction

  function automatic string race_outcome_name(int outcome);
    case (outcome)
      RACE_REMOVED: return "removed";
      RACE_KEPT: return "kept";
      RACE_LOST: return "lost";
      default: return "not possible";
    endcase
  endfunction

  function automatic string race_key(string level, bit in_array, longint offset, bit cleared);
    string kind;
    kind = in_array ? "large" : "way";
    return $sformatf("%s %s %0d %0d", level, kind, offset, cleared);
  endfunction

  // Record a placed fill and compare its outcome with the model's
  function automatic void race_placed_at(string level, bit in_array, longint offset, bit in_range, bit cleared,
                                         int expected, int seen, int place);
    string text;
    string kind;
    string slot;
    string fill;
    kind = in_array ? "large entry" : "set";
    slot = in_array ? "entry" : "way";
    fill = {in_range ? "inside" : "outside", " the range into ",
            cleared ? $sformatf("the %s that the clear removes", slot) : $sformatf("a free %s", slot)};
    text = $sformatf("%s, %s %0d, fill %s, written %s: %s", level, kind, place, fill, race_position(in_array, offset),
                     race_outcome_name(seen));
    if (seen != expected)
      fail($sformatf("%s, expected %s", text, race_outcome_name(expected)));
    else note(text);
    race_placed[race_key(level, in_array, offset, cleared)]++;
  endfunction

  // Top: one fill of bank RACE_BANK races its pass, found through the ports

  function automatic va_t race_way_page(int set, int t);
    return in_bank({5'h1c, 26'(t + 1), 8'(set), 6'h00, 12'h000}, RACE_BANK);
  endfunction

  function automatic va_t race_large_page(int t);
    return in_bank({5'h1d, 31'(t + 1), 21'h0_3000}, RACE_BANK);
  endfunction

  // Miss on the racer three edges after the invalidation is accepted, and offer its fill while the
  // pass holds fill_ready low, so that it is taken at the first edge after the ranges are loaded
  task automatic race_fill(va_t racer, va_t range_base, int range_log2, output int iseq, output int fseq);
    int lseq;
    longint target;
    host_hold = 1;
    target = now + 4;
    lseq = push_lookup(racer, PASID_A, target);
    iseq = push_inval(range_base, range_log2, PASID_A, 0, target + 3);
    wait_lookup(lseq);
    fseq = host_take(racer, PASID_A, 0);
    wait_fill(fseq);
    if (!inval_accept.exists(iseq) || inval_accept[iseq] != lookup_log[lseq].accept + 3)
      fail($sformatf("race: invalidation not accepted three edges after the racer's lookup at %0d",
                     lookup_log[lseq].accept));
    if (fill_ready_rise != fill_accept[fseq] - 1 || fill_ready_rise <= inval_accept[iseq])
      fail($sformatf("race: fill taken at %0d, not at the first edge after fill_ready rose (%0d) for the pass",
                     fill_accept[fseq], fill_ready_rise));
    wait_inval_done(iseq);
  endtask

  // Way 0 holds the invalidated page, so that the tree points at it once the set is full
  task automatic top_way_race(int set, bit cleared, int expected, output bit racer_hit);
    va_t old_page;
    va_t racer;
    va_t residents[$];
    int iseq;
    int fseq;
    ppn_t page;

    old_page = race_way_page(set, 0);
    if (cleared) begin
      for (int t = 1; t < 4; t++) residents.push_back(race_way_page(set, t));
      racer = race_way_page(set, 4);
    end else begin
      residents.push_back(race_way_page(set, 1));
      racer = old_page | 57'h1000;
    end
    flush_cache();
    warm(old_page, PASID_A);
    drain();
    foreach (residents[i]) begin
      warm(residents[i], PASID_A);
      drain();
    end

    race_fill(racer, old_page, cleared ? 12 : 13, iseq, fseq);
    if (expected != 0) model.fill_meets_sweep(fill_model_seq[fseq], expected, inval_done[iseq]);
    expect_miss(old_page, PASID_A, $sformatf("race set %0d, invalidated page", set));
    foreach (residents[i]) expect_translation(residents[i], PASID_A, $sformatf("race set %0d, resident", set));
    look(racer, PASID_A, racer_hit, page);
    if (racer_hit && page != lookup_hit_page(racer))
      fail($sformatf("race set %0d: racer hit page %010h, expected %010h", set, page, lookup_hit_page(racer)));
    host_hold = 0;
    drain();
  endtask

  // Entries 0 to entry-1 hold other pages, and the entry itself the invalidated one
  task automatic top_large_race(int entry, longint offset);
    va_t old_page;
    va_t racer;
    va_t residents[$];
    int iseq;
    int fseq;
    bit hit;
    ppn_t page;
    int outcome;

    old_page = race_large_page(1);
    racer = race_large_page(2);
    for (int k = 0; k < entry; k++) residents.push_back(race_large_page(4 + k));
    void'(pt.add(PASID_A, old_page, 21, random_pa(21), PERM_RW));
    void'(pt.add(PASID_A, racer, 21, random_pa(21), PERM_RW));
    foreach (residents[i]) void'(pt.add(PASID_A, residents[i], 21, random_pa(21), PERM_RW));
    flush_cache();
    foreach (residents[i]) begin
      warm(residents[i], PASID_A);
      drain();
    end
    warm(old_page, PASID_A);
    drain();

    race_fill(racer, old_page, 22, iseq, fseq);
    outcome = sweep_fill_outcome(1, offset, 0, 1, 1);
    model.fill_meets_sweep(fill_model_seq[fseq], outcome, inval_done[iseq]);
    expect_miss(old_page, PASID_A, "race large entry, invalidated page");
    foreach (residents[i]) expect_translation(residents[i], PASID_A, $sformatf("race large entry %0d", i));
    look(racer, PASID_A, hit, page);
    race_placed_at("top", 1, offset, 1, 1, outcome, hit ? RACE_KEPT : RACE_LOST, entry);
    host_hold = 0;
    drain();
  endtask

  // The racer's fill reaches its bank at the same edge after the pass start in every pass. The first
  // set whose overlapping racer is removed is read after the fill, so that edge follows from it.
  task automatic top_sweep_races();
    bit hit[int];
    int first;
    longint delay;
    longint reads[int];
    longint write;
    int expected;
    int entry;

    note("race: fills of bank 1 against its sweep, one pass for each set, until the fill precedes the read");
    first = -1;
    for (int set = 3; set <= RACE_LAST_SET && first < 0; set++) begin
      top_way_race(set, 0, 0, hit[set]);
      if (!hit[set]) first = set;
    end
    if (first < 0) begin
      fail($sformatf("race: no fill reached sets 3 to %0d of bank 1 before their read", RACE_LAST_SET));
      return;
    end

    // Edges after the bank loads sweep_start: fill loaded at delay, set s read at s + 2 before it, s + 4 after
    delay = first + 1;
    note($sformatf("race: the fill is loaded by its bank %0d edges after the bank loads sweep_start", delay));
    for (int set = first - 2; set <= first; set++) begin
      reads[set] = set + 1 < delay ? set + 2 : set + 4;
      write = delay + 2;
      if (!hit.exists(set)) continue;
      expected = sweep_fill_outcome(0, write, reads[set], 1, 0);
      race_placed_at("top", 0, write - reads[set], 1, 0, expected, hit[set] ? RACE_KEPT : RACE_REMOVED, set);
    end
    for (int set = first - 2; set <= first; set++) begin
      bit racer_hit;
      expected = sweep_fill_outcome(0, delay + 2, reads[set], 0, 1);
      top_way_race(set, 1, expected, racer_hit);
      race_placed_at("top", 0, delay + 2 - reads[set], 0, 1, expected, racer_hit ? RACE_KEPT : RACE_LOST, set);
    end

    // Entry e's check cycle ends e + 2 edges after the start, and a large fill writes one edge after its load
    for (longint offset = -1; offset <= 1; offset++) begin
      entry = int'(delay + 1 - 2 - offset);
      if (entry >= 0 && entry < LARGE_ENTRIES)
        fail($sformatf("race: the top reaches large entry %0d %s, which this case places only on the second bank",
                       entry, race_position(1, offset)));
    end
    note($sformatf("race: a large fill writes %0d edges after the start and the last check ends at %0d, %s",
                   delay + 1, LARGE_ENTRIES + 1, "so the top cannot place it before or at a check or a clear"));
    entry = int'(delay + 1 - 2 - 2);
    if (entry < 0 || entry >= LARGE_ENTRIES) fail("race: no large entry whose clear the top's fill follows by one cycle");
    else top_large_race(entry, 2);
  endtask

  // Second bank: every position, placed by edge through the partition ports

  function automatic vpn_t direct_page(int set, int t);
    return {5'h1e, 26'(t + 1), 8'(set), 6'h00};
  endfunction

  function automatic vpn_t direct_large_page(int t);
    return {5'h1d, 31'(t + 1), 9'h000};
  endfunction

  task automatic direct_reset();
    direct_clock_on = 1;
    direct_live = 0;
    direct_in_reset = 1;
    direct_requests.delete();
    direct_ranges.delete();
    direct_results.delete();
    direct_done.delete();
    direct_start = NEVER;
    cycles(3);
    direct_in_reset = 0;
    cycles(3);
    direct_live = 1;
  endtask

  function automatic void direct_request(longint at, bit fill, vpn_t vpn, int log2 = 12, ppn_t ppn = 0);
    if (direct_requests.exists(at) || (direct_requests.exists(at - 1) && direct_requests[at - 1].fill)
        || (fill && direct_requests.exists(at + 1)))
      fail($sformatf("bench: second bank request at %0d next to another", at));
    direct_requests[at] = '{fill: fill, vpn: clear_below(vpn, log2), pasid: PASID_A, log2: log2,
                            ppn: clear_page_below(ppn, log2), perm: PERM_RW};
  endfunction

  // The pass reads set 0 first, then one set in each cycle whose input register holds no request and
  // held no fill in the cycle before. Each entry is the edge that ends the set's read cycle.
  function automatic void direct_reads(ref longint reads[256]);
    longint t;
    int set;
    t = direct_start + 1;
    set = 0;
    while (set < 256) begin
      if (!direct_requests.exists(t) && !(direct_requests.exists(t - 1) && direct_requests[t - 1].fill)) begin
        reads[set] = t + 1;
        set++;
      end
      t++;
    end
  endfunction

  task automatic direct_run_until(longint last);
    while (now < last) @(tick);
  endtask

  // Look up each page one edge apart, and wait for the results
  task automatic direct_look(vpn_t pages[$], ref direct_result_t results[$]);
    longint first;
    first = now + 2;
    foreach (pages[i]) direct_request(first + i, 0, pages[i]);
    direct_run_until(first + pages.size() + 4);
    results.delete();
    foreach (pages[i])
      if (direct_results.exists(first + i)) results.push_back(direct_results[first + i]);
      else results.push_back('{hit: 0, ppn: '1, perm: '1});
  endtask

  function automatic void direct_expect(direct_result_t r, bit hit, ppn_t ppn, string what);
    if (r.hit != hit || (hit && (r.ppn != ppn || r.perm != PERM_RW)))
      fail($sformatf("bank: %s gave hit %b page %010h perm %02h, expected %s", what, r.hit, r.ppn, r.perm,
                     hit ? $sformatf("a hit on %010h", ppn) : "a miss"));
  endfunction

  // One pass over eight sets, each with one fill placed from the read of its set
  task automatic direct_way_races();
    int sets[8];
    int nominal[8];
    bit cleared[8];
    longint loads[8];
    longint reads[256];
    ppn_t ppn_of[vpn_t];
    vpn_t pages[$];
    direct_result_t results[$];
    longint at;
    int k;

    note("race: second bank, ways of eight sets in one pass");
    direct_reset();
    for (int c = 0; c < 8; c++) begin
      sets[c] = 16 + 12 * c;
      nominal[c] = c % 4;
      cleared[c] = c >= 4;
    end

    // Old page in way 0 of every set, inside the range. A set whose fill takes the cleared way is full.
    at = now + 2;
    foreach (sets[c]) begin
      for (int t = 0; t < (cleared[c] ? 4 : 2); t++) begin
        ppn_of[direct_page(sets[c], t)] = random_pa(12);
        direct_request(at, 1, direct_page(sets[c], t), 12, ppn_of[direct_page(sets[c], t)]);
        at += 2;
      end
      if (cleared[c]) ppn_of[direct_page(sets[c], 4)] = random_pa(12);
      else ppn_of[direct_page(sets[c], 0) | 45'h1] = random_pa(12);
    end
    direct_ranges[at] = '{index: 0, base: direct_page(0, 0), log2: 26, pasid: PASID_A};
    direct_start = at + 2;

    // Place each fill, nominal edges after its set's read, counting the fills placed before it
    foreach (sets[c]) begin
      vpn_t racer;
      direct_reads(reads);
      loads[c] = reads[sets[c]] + nominal[c] - 2;
      racer = cleared[c] ? direct_page(sets[c], 4) : direct_page(sets[c], 0) | 45'h1;
      direct_request(loads[c], 1, racer, 12, ppn_of[racer]);
    end
    direct_reads(reads);
    direct_run_until(reads[255] + 4);
    if (direct_done.size() != 1 || direct_done[0] != reads[255] + 2)
      fail($sformatf("bank: sweep_done at %s, expected one pulse at %0d after the last read at %0d",
                     direct_done.size() > 0 ? $sformatf("%0d", direct_done[0]) : "no edge", reads[255] + 2,
                     reads[255]));

    foreach (sets[c]) begin
      pages.push_back(direct_page(sets[c], 0));
      for (int t = 1; t < (cleared[c] ? 4 : 2); t++) pages.push_back(direct_page(sets[c], t));
      pages.push_back(cleared[c] ? direct_page(sets[c], 4) : direct_page(sets[c], 0) | 45'h1);
    end
    direct_look(pages, results);

    k = 0;
    foreach (sets[c]) begin
      longint offset;
      int expected;
      int seen;
      vpn_t racer;
      offset = loads[c] + 2 - reads[sets[c]];
      racer = pages[k + (cleared[c] ? 4 : 2)];
      direct_expect(results[k], 0, 0, $sformatf("set %0d, invalidated page", sets[c]));
      for (int t = 1; t < (cleared[c] ? 4 : 2); t++)
        direct_expect(results[k + t], 1, ppn_of[pages[k + t]], $sformatf("set %0d, way %0d", sets[c], t));
      expected = sweep_fill_outcome(0, loads[c] + 2, reads[sets[c]], !cleared[c], cleared[c]);
      seen = !results[k + (cleared[c] ? 4 : 2)].hit ? (cleared[c] ? RACE_LOST : RACE_REMOVED) : RACE_KEPT;
      if (results[k + (cleared[c] ? 4 : 2)].hit && results[k + (cleared[c] ? 4 : 2)].ppn != ppn_of[racer])
        fail($sformatf("bank: set %0d racer hit page %010h", sets[c], results[k + (cleared[c] ? 4 : 2)].ppn));
      if (nominal[c] < 2) begin
        if (sweep_fill_outcome(0, reads[sets[c]] + nominal[c], reads[sets[c]], 1, 0) != 0)
          fail("race: the model allows a fill to write in the cycle of its set's read");
        if (offset != nominal[c] - 2)
          fail($sformatf("bank: set %0d read %0d edges after the fill's write, expected %0d", sets[c], -offset,
                         2 - nominal[c]));
        note($sformatf("bank, set %0d, fill loaded to write %s: the bank defers the read to %0d edges after the write",
                       sets[c], race_position(0, nominal[c]), -offset));
        race_placed[race_key("deferred", 0, nominal[c], cleared[c])]++;
      end
      race_placed_at("bank", 0, offset, !cleared[c], cleared[c], expected, seen, sets[c]);
      k += cleared[c] ? 5 : 3;
    end
  endtask

  // One pass for each position of entry DIRECT_ENTRY. The cleared case fills all entries and
  // replaces entries 0 and 1, which leaves the round-robin pointer at entry 2.
  task automatic direct_large_race(longint offset, bit cleared);
    vpn_t pages[$];
    ppn_t ppn_of[vpn_t];
    vpn_t old_page;
    vpn_t racer;
    direct_result_t results[$];
    longint at;
    longint load;
    int expected;
    int seen;

    direct_reset();
    old_page = direct_large_page(1);
    racer = cleared ? direct_large_page(12) : direct_large_page(2);
    if (cleared) pages = '{direct_large_page(4), direct_large_page(5), old_page, direct_large_page(7),
                           direct_large_page(8), direct_large_page(9), direct_large_page(10), direct_large_page(11)};
    else pages = '{direct_large_page(4), direct_large_page(5)};
    at = now + 2;
    foreach (pages[i]) begin
      ppn_of[pages[i]] = random_pa(21);
      direct_request(at, 1, pages[i], 21, ppn_of[pages[i]]);
      at += 2;
    end
    ppn_of[racer] = random_pa(21);
    direct_ranges[at] = '{index: 0, base: old_page, log2: 22, pasid: PASID_A};
    direct_start = at + 2;
    load = direct_start + 1 + DIRECT_ENTRY + offset;
    direct_request(load, 1, racer, 21, ppn_of[racer]);
    direct_run_until(load + 8);

    pages.push_back(racer);
    direct_look(pages, results);
    foreach (pages[i]) begin
      bit replaced;
      replaced = cleared && i < 2;
      if (pages[i] == racer) continue;
      if (pages[i] == old_page) direct_expect(results[i], 0, 0, "invalidated large page");
      else direct_expect(results[i], !replaced, ppn_of[pages[i]], $sformatf("large page %0d", i));
    end
    expected = sweep_fill_outcome(1, load + 1, direct_start + 2 + DIRECT_ENTRY, !cleared, cleared);
    seen = !results[$].hit ? (cleared ? RACE_LOST : RACE_REMOVED) : RACE_KEPT;
    if (results[$].hit && results[$].ppn != ppn_of[racer])
      fail($sformatf("bank: large racer hit page %010h", results[$].ppn));
    race_placed_at("bank", 1, offset, !cleared, cleared, expected, seen, DIRECT_ENTRY);
  endtask

  task automatic test_sweep_fill();
    int offsets[3] = '{-1, 2, 3};
    string missing;
    int count;

    race_placed.delete();
    top_sweep_races();
    direct_way_races();
    note("race: second bank, large entry 2, one pass for each position");
    for (int c = 0; c < 2; c++)
      for (longint offset = -1; offset <= 2; offset++) direct_large_race(offset, c == 1);
    direct_clock_on = 0;

    // Every position must be placed, at the top where the ports reach it and on the second bank always
    missing = "";
    for (int c = 0; c < 2; c++) begin
      foreach (offsets[i]) begin
        if (!race_placed.exists(race_key("top", 0, offsets[i], c))) missing = {missing, " ", race_key("top", 0, offsets[i], c)};
        if (!race_placed.exists(race_key("bank", 0, offsets[i], c))) missing = {missing, " ", race_key("bank", 0, offsets[i], c)};
      end
      for (int d = 0; d < 2; d++)
        if (!race_placed.exists(race_key("deferred", 0, d, c))) missing = {missing, " ", race_key("deferred", 0, d, c)};
      for (int d = -1; d <= 2; d++)
        if (!race_placed.exists(race_key("bank", 1, d, c))) missing = {missing, " ", race_key("bank", 1, d, c)};
    end
    if (!race_placed.exists(race_key("top", 1, 2, 1))) missing = {missing, " ", race_key("top", 1, 2, 1)};
    count = 0;
    foreach (race_placed[key]) count += race_placed[key];
    if (missing != "") fail($sformatf("race: positions not placed:%s", missing));
    else note($sformatf("race: %0d placements, every position placed", count));
  endtask
