diff -ru a/model/atc_reference.sv b/model/atc_reference.sv
--- a/model/atc_reference.sv
+++ b/model/atc_reference.sv
@@ -22,14 +22,28 @@
   localparam int COUNT_EARLY = 3;
   localparam int COUNT_LATE = 8;
 
+  // LOOKUP_STALLS counts each stall at its own edge, with no margin. A read returns its value at an edge
+  // from E to reg_ack, and a write clears it at such an edge and wins over a stall there, so a stall at
+  // E-1 or earlier is in the read and is cleared by the write, and one after reg_ack is neither. The
+  // value at an edge may or may not hold that edge's own stall, so stalls from E to reg_ack go either way.
+  // Every other counter takes the margins above.
+  localparam int STALL_EARLY = 0;
+  localparam int STALL_LATE = 1;
+
+  // ID from release 1.2
+  localparam bit [31:0] ID_VALUE = 32'h4154_4302;
+
+  // Counters are 32 bits wide and wrap
+  localparam int COUNTER_BITS = 32;
+
   // Edges from the first sampling of reg_req to the rise of reg_ack
   localparam int ACK_DELAY = 1;
   localparam int FLUSH_ACK_DELAY = 5;
 
   typedef enum int {
-    C_LOOKUPS, C_HITS, C_MISSES, C_WRITTEN, C_POISONED, C_UNMATCHED, C_FAILED, C_INVALS, C_CPLS
+    C_LOOKUPS, C_HITS, C_MISSES, C_WRITTEN, C_POISONED, C_UNMATCHED, C_FAILED, C_INVALS, C_CPLS, C_STALLS
   } counter_e;
-  localparam int COUNTERS = 9;
+  localparam int COUNTERS = 10;
 
   // Outcomes of a fill that meets the sweep of its set or large-page entry
   localparam int RACE_REMOVED = 1;
@@ -109,6 +123,45 @@
     return is_flush(write, addr, data) ? FLUSH_ACK_DELAY : ACK_DELAY;
   endfunction
 
+  // Margins of a counter's events against the edges of a request
+  function automatic int count_early(int c);
+    return c == C_STALLS ? STALL_EARLY : COUNT_EARLY;
+  endfunction
+
+  function automatic int count_late(int c);
+    return c == C_STALLS ? STALL_LATE : COUNT_LATE;
+  endfunction
+
+  // A counter read of value lies within low to high counted events, taken modulo 2^32
+  function automatic bit counter_in_range(bit [31:0] value, longint low, longint high);
+    longint span;
+    bit [COUNTER_BITS-1:0] above;
+    if (high < low) return 0;
+    span = high - low;
+    if (span >= (longint'(1) << COUNTER_BITS)) return 1;
+    above = value - low[COUNTER_BITS-1:0];
+    return longint'(above) <= span;
+  endfunction
+
+  // The compare wraps as the counters do; returns the number of failed cases
+  function automatic int counter_wrap_selftest();
+    longint top;
+    int bad;
+    top = longint'(1) << COUNTER_BITS;
+    bad = 0;
+    if (!counter_in_range(32'd5, 5, 5)) bad++;
+    if (counter_in_range(32'd6, 5, 5)) bad++;
+    if (!counter_in_range(32'hffff_ffff, top - 1, top + 1)) bad++;
+    if (!counter_in_range(32'h0000_0000, top - 1, top + 1)) bad++;
+    if (!counter_in_range(32'h0000_0001, top - 1, top + 1)) bad++;
+    if (counter_in_range(32'h0000_0002, top - 1, top + 1)) bad++;
+    if (counter_in_range(32'hffff_fffe, top - 1, top + 1)) bad++;
+    if (!counter_in_range(32'd3, top + 3, top + 3)) bad++;
+    if (counter_in_range(32'd3, 3 - 1 + top, 3 - 1 + top)) bad++;
+    if (counter_in_range(32'd0, 1, 0)) bad++;
+    return bad;
+  endfunction
+
   // Fill against sweep, by edges: the fill writes at write_edge, and the set is read (or the large
   // entry's check cycle ends) at read_edge. The clear follows two edges after a read and one edge
   // after a check. Returns 0 where the bank cannot place the write, because it defers its read.
@@ -289,6 +342,11 @@
       counter_events.push_back('{counter: c, when: when, sure: sure});
     endfunction
 
+    // lookup_valid sampled high with lookup_ready low at edge when (from X+3 after a reset)
+    function void lookup_stalled(longint when);
+      count_event(C_STALLS, when, 1);
+    endfunction
+
     function int in_use_at(longint when);
       return in_use_history[when & 15];
     endfunction
@@ -777,8 +835,8 @@
         if (counter_events[i].counter == c) begin
           longint e;
           e = counter_events[i].when;
-          if (counter_events[i].sure && e - COUNT_EARLY > clear_hi[c] && e + COUNT_LATE <= start) low++;
-          if (e + COUNT_LATE > clear_lo[c] && e - COUNT_EARLY <= ack) high++;
+          if (counter_events[i].sure && e - count_early(c) > clear_hi[c] && e + count_late(c) <= start) low++;
+          if (e + count_late(c) > clear_lo[c] && e - count_early(c) <= ack) high++;
         end
     endfunction
 
diff -ru a/tb/atc_tb.sv b/tb/atc_tb.sv
--- a/tb/atc_tb.sv
+++ b/tb/atc_tb.sv
@@ -12,7 +12,8 @@
   localparam bit [11:0] REG_CONTROL = 12'h004;
   localparam bit [11:0] REG_STATUS = 12'h008;
   localparam bit [11:0] REG_LOOKUPS = 12'h010;
-  localparam bit [31:0] ID_VALUE = 32'h4154_4301;
+  localparam bit [11:0] REG_LOOKUP_STALLS = 12'h034;
+  localparam bit [11:0] REG_LAST = REG_LOOKUP_STALLS;
   localparam int RESET_CYCLES = 12;
   localparam int ACK_TIMEOUT = 64;
 
@@ -364,6 +365,19 @@
   bit           fill_ready_before = 1'b0;
   longint       fill_ready_rise = -1;
 
+  // Lookups offered and refused, as LOOKUP_STALLS counts them (from X+3 after each reset)
+  longint       stall_edges = 0;
+  longint       stall_log[$];
+  longint       refused_in_reset = 0;
+  longint       refused_at_reset = 0;
+  int           stall_reads = 0;
+  int           stall_reads_nonzero = 0;
+  int           stall_clears = 0;
+
+  // Results presented, for the hit share
+  longint       results_seen = 0;
+  longint       results_hit = 0;
+
   // The second bank's traffic, by the edge at which its input register loads it
   direct_request_t direct_requests[longint];
   direct_range_t   direct_ranges[longint];
@@ -507,6 +521,8 @@
     lookup_t l;
     if (result_valid) begin
       l = model.check_result(now, result_hit, result_id, result_addr, result_pasid, result_page, result_perm);
+      results_seen++;
+      if (result_hit) results_hit++;
       if (l.seq >= 0) begin
         lookup_log[l.seq].done = 1;
         lookup_log[l.seq].presented = now;
@@ -587,7 +603,7 @@
   function automatic int counter_of(bit [11:0] addr);
     int word;
     word = int'(addr[11:2]);
-    if (word >= 4 && word <= 12) return word - 4;
+    if (word >= 4 && word <= 13) return word - 4;
     return -1;
   endfunction
 
@@ -618,8 +634,12 @@
     c = counter_of(addr);
     if (c >= 0) begin
       model.counter_bounds(c, reg_start, reg_ack_edge, low, high);
-      if (longint'(value) < low || longint'(value) > high)
+      if (!counter_in_range(value, low, high))
         fail($sformatf("counter at %03h reads %0d, expected %0d to %0d", addr, value, low, high));
+      if (c == C_STALLS) begin
+        stall_reads++;
+        if (value != 0) stall_reads_nonzero++;
+      end
       return;
     end
     case (addr[11:2])
@@ -633,6 +653,7 @@
   function automatic void apply_write(bit [11:0] addr, bit [31:0] data);
     int c;
     c = counter_of(addr);
+    if (c == C_STALLS) stall_clears++;
     if (c >= 0) model.counter_cleared(c, reg_start, reg_ack_edge);
     else if (is_flush(1, addr, data)) model.flush(reg_start, reg_ack_edge);
   endfunction
@@ -735,6 +756,29 @@
     end
   endfunction
 
+  // A lookup offered at the next edge with lookup_ready low there is a stall, counted from X+3 after a
+  // reset. One at edge R is discarded with the reset, and R+1 to X+2 are not counted.
+  function automatic void note_stall();
+    if (!lookup_valid || lookup_ready) return;
+    if (release_edge == NEVER || now + 1 < release_edge + 3) begin
+      refused_in_reset++;
+      if (now + 1 == reset_edge) refused_at_reset++;
+      return;
+    end
+    model.lookup_stalled(now + 1);
+    stall_edges++;
+    stall_log.push_back(now + 1);
+    while (stall_log.size() > 4096) void'(stall_log.pop_front());
+  endfunction
+
+  // Stalls that the bench saw at edges from lo to hi
+  function automatic int stalls_between(longint lo, longint hi);
+    int n;
+    n = 0;
+    foreach (stall_log[i]) if (stall_log[i] >= lo && stall_log[i] <= hi) n++;
+    return n;
+  endfunction
+
   function automatic void drive_inval();
     inval_item_t item;
     if (inval_queue.size() > 0 && inval_queue[0].at <= now + 1) begin
@@ -969,6 +1013,7 @@
     fill_check_edge = -1;
     if (reg_busy) reg_dropped = 1;
     reg_state = 4;
+    stall_log.delete();
     flush_open = 0;
     reg_start = 0;
     reset_junk = hold_in_reset ? 2 : 0;
@@ -1003,6 +1048,7 @@
     drive_reset();
     if (rst_n && !rst_drive) start_reset();
     drive_lookup();
+    note_stall();
     drive_inval();
     drive_fill();
     drive_completion();
@@ -1178,7 +1224,7 @@
 
   task automatic read_all_registers();
     bit [31:0] value;
-    for (int a = 0; a <= 12'h030; a += 4) reg_read(12'(a), value);
+    for (int a = 0; a <= REG_LAST; a += 4) reg_read(12'(a), value);
   endtask
 
   task automatic flush_cache();
@@ -1221,6 +1267,8 @@
                    acks_on_time, ACK_DELAY, flush_acks_on_time, FLUSH_ACK_DELAY));
     note($sformatf("%0d flushes, in flight: lookups in %0d, fills in %0d, invalidations in %0d, all three in %0d",
                    flushes, flushes_with[0], flushes_with[1], flushes_with[2], flushes_with_all));
+    note($sformatf("%0d lookup stalls counted, %0d lookups refused before X+3; LOOKUP_STALLS read %0d times (%0d not zero), cleared %0d times",
+                   stall_edges, refused_in_reset, stall_reads, stall_reads_nonzero, stall_clears));
     $display("FIGURE latency_cycles %0d", max_latency);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
diff -ru a/tb/atc_tests.svh b/tb/atc_tests.svh
--- a/tb/atc_tests.svh
+++ b/tb/atc_tests.svh
@@ -5,6 +5,13 @@
   localparam perm_t PERM_NONE = 6'b101000;
   localparam int RANDOM_FLUSHES_MIN = 4;
   localparam int RANDOM_BUSY_FLUSHES_MIN = 1;
+  // A random run lasts RANDOM_CYCLES, and starts no flush until FLUSH_GAP cycles after its start or after the
+  // last flush's acknowledge. A flush empties the cache, and refilling it takes about a thousand cycles of
+  // mostly missing lookups, so the gap lets most lookups of the run hit (+random_cycles and +flush_gap
+  // override both for a trial)
+  localparam int RANDOM_CYCLES = 16000;
+  localparam int FLUSH_GAP = 2500;
+  localparam int RANDOM_HIT_SHARE_MIN = 60;
 
   bit [31:0] register_value;
 
@@ -36,7 +43,7 @@
   endtask
 
   task automatic clear_counters();
-    for (int a = 12'h010; a <= 12'h030; a += 4) reg_write_word(12'(a), 32'(rng.next()));
+    for (int a = 12'h010; a <= REG_LAST; a += 4) reg_write_word(12'(a), 32'(rng.next()));
   endtask
 
   // Top up the lookup queue so that one lookup is offered every cycle
@@ -210,6 +217,9 @@
     reg_access(0, REG_ID, 0, v, x + 4);
     if (v != ID_VALUE) fail($sformatf("%s: ID read at X+4 gave %08h", what, v));
     if (reg_start != x + 4) fail($sformatf("%s: register request sampled at %0d, not X+4", what, reg_start));
+    reg_read(REG_LOOKUP_STALLS, v);
+    note($sformatf("%s: LOOKUP_STALLS %0d at %0d, %0d stalls seen from X+3", what, v, reg_start,
+                   stalls_between(x + 3, reg_ack_edge)));
     wait_lookup(lseq);
     wait_fill(fseq);
     while (!inval_accept.exists(iseq)) @(tick);
@@ -730,10 +740,11 @@
   // Register port
 
   task automatic test_registers();
-    bit [11:0] unmapped[12] = '{12'h00c, 12'h034, 12'h038, 12'h03c, 12'h040, 12'h100, 12'h200, 12'h400,
+    bit [11:0] unmapped[12] = '{12'h00c, 12'h038, 12'h03c, 12'h040, 12'h044, 12'h100, 12'h200, 12'h400,
                                  12'h800, 12'h810, 12'h7f0, 12'hffc};
     va_t pages[$];
 
+    if (counter_wrap_selftest() != 0) fail("model: the counter compare does not wrap at 32 bits");
     note("every register after reset");
     read_all_registers();
     for (int a = 1; a < 4; a++) expect_register(12'(a), ID_VALUE, "ID with low address bits set");
@@ -757,7 +768,7 @@
     read_all_registers();
 
     note("write clears each counter");
-    for (int a = 12'h010; a <= 12'h030; a += 4) begin
+    for (int a = 12'h010; a <= REG_LAST; a += 4) begin
       reg_write_word(12'(a), rng.chance(30) ? 32'h0 : 32'(rng.next()));
       expect_register(12'(a), 32'h0, "cleared counter");
     end
@@ -830,6 +841,340 @@
       reg_op_hold = 0;
       reg_access(0, 12'(4 * rng.range(0, 12)), 0, register_value, now + 1);
     end
+
+    check_lookup_stalls();
+  endtask
+
+  // LOOKUP_STALLS: a stall from each cause of a low lookup_ready (Lookups), a clear and reads while stalls
+  // go on, single stalls placed around a write and a read, and the edges after a reset
+
+  va_t       stall_pages[$];
+  bit        stall_feed = 1'b0;
+  pasid_t    stall_feed_pasid = PASID_A;
+
+  // Offer a lookup in every cycle, each a hit on one of stall_pages, while stall_feed is set
+  task automatic stall_feeder();
+    while (stall_feed) begin
+      while (lookup_queue.size() < 3) begin
+        va_t a;
+        a = stall_pages[rng.below(stall_pages.size())];
+        a[11:0] = 12'(rng.next());
+        void'(push_lookup(a, stall_feed_pasid));
+      end
+      @(tick);
+    end
+  endtask
+
+  // Read LOOKUP_STALLS with nothing stalling, so that it must read the stalls seen since base exactly
+  task automatic expect_stalls(longint base, string what);
+    bit [31:0] v;
+    reg_read(REG_LOOKUP_STALLS, v);
+    if (stalls_between(reg_start - 2, reg_ack_edge + 1) != 0)
+      fail($sformatf("%s: bench: LOOKUP_STALLS read with stalls around it", what));
+    if (longint'(v) != stall_edges - base)
+      fail($sformatf("%s: LOOKUP_STALLS reads %0d, expected %0d", what, v, stall_edges - base));
+    note($sformatf("%s: LOOKUP_STALLS %0d", what, v));
+  endtask
+
+  // Clear LOOKUP_STALLS with nothing stalling; returns the bench's stall count from which it counts again
+  task automatic clear_stalls(output longint base);
+    reg_write_word(REG_LOOKUP_STALLS, 32'(rng.next()));
+    if (stalls_between(reg_start - 2, reg_ack_edge + 1) != 0) fail("bench: LOOKUP_STALLS cleared with stalls around it");
+    base = stall_edges;
+  endtask
+
+  // A miss of a fresh page, held at the host link: returns the page. The host answers a failed one with
+  // neither read nor write permission.
+  task automatic fresh_miss(output va_t a, input bit failed = 0);
+    host_hold = 1;
+    a = {5'h11, 40'(rng.next()), 12'h000};
+    if (failed) void'(pt.add(PASID_A, a, 12, 40'h77, PERM_NONE));
+    void'(push_lookup(a, PASID_A));
+    drain_results();
+  endtask
+
+  // One fill of a held miss, accepted at edge f; returns the bench's fill number
+  task automatic fill_at(va_t a, longint f, output int fseq);
+    fseq = host_take(a, PASID_A, f);
+    wait_fill(fseq);
+    if (fill_accept[fseq] != f) fail($sformatf("bench: fill placed for %0d accepted at %0d", f, fill_accept[fseq]));
+  endtask
+
+  // Fill slots: each written fill with read or write permission stalls two lookups, a failed fill none
+  task automatic stalls_from_fills(output longint slot);
+    va_t a;
+    int fseq;
+    longint base;
+    longint f;
+    longint first;
+    int n;
+    note("LOOKUP_STALLS: fill slots under a lookup in every cycle");
+    clear_stalls(base);
+    slot = -1;
+    for (int k = 0; k < 4; k++) begin
+      // The third fill has neither read nor write permission, so it frees its miss and takes no slot
+      fresh_miss(a, k == 2);
+      stall_feed = 1;
+      fork
+        stall_feeder();
+        begin
+          cycles(6);
+          f = now + 4;
+          fill_at(a, f, fseq);
+          while (now < f + 16) @(tick);
+          stall_feed = 0;
+        end
+      join
+      n = stalls_between(f, f + 16);
+      first = -1;
+      foreach (stall_log[i]) if (first < 0 && stall_log[i] >= f && stall_log[i] <= f + 16) first = stall_log[i];
+      if (k == 2) note($sformatf("fill %0d (failed) at %0d: %0d stalls", k, f, n));
+      else note($sformatf("fill %0d (written) at %0d: %0d stalls, from F+%0d", k, f, n, first - f));
+      if (k == 2 && (n != 0 || outcome_of(fseq) != O_FAILED))
+        fail($sformatf("failed fill: %0d stalls, outcome %0d", n, outcome_of(fseq)));
+      if (k != 2 && (n != 2 || outcome_of(fseq) != O_WRITTEN || stalls_between(first + 1, first + 1) != 1))
+        fail($sformatf("written fill: %0d stalls, expected two in a row, outcome %0d", n, outcome_of(fseq)));
+      if (k == 0) slot = first - f;
+      drain_results();
+      host_hold = 0;
+      drain();
+    end
+    if (stall_edges - base != 6) fail($sformatf("bench: %0d stalls from three fill slots", stall_edges - base));
+    expect_stalls(base, "three fill slots");
+  endtask
+
+  function automatic string access_name(bit write);
+    string name;
+    name = "read";
+    if (write) name = "write";
+    return name;
+  endfunction
+
+  // One stall at edge s, in the second cycle of a fill slot, against a write or read of LOOKUP_STALLS at s + d
+  task automatic place_stall(longint slot, bit write, int d, output bit [31:0] seen);
+    va_t a;
+    int fseq;
+    longint base;
+    longint f;
+    longint s;
+    bit [31:0] v;
+    clear_stalls(base);
+    fresh_miss(a);
+    cycles(4);
+    f = now + 8;
+    s = f + slot + 1;
+    void'(host_take(a, PASID_A, f));
+    void'(push_lookup(stall_pages[0], PASID_A, s));
+    reg_op_hold = 0;
+    reg_access(write, REG_LOOKUP_STALLS, 32'(rng.next()), v, s + d);
+    if (reg_start != s + d) fail($sformatf("bench: request for %0d sampled at %0d", s + d, reg_start));
+    while (now < f + 20) @(tick);
+    if (stalls_between(f - 4, f + 20) != 1 || stalls_between(s, s) != 1)
+      fail($sformatf("bench: %0d stalls placed around %0d, expected one at %0d", stalls_between(f - 4, f + 20), f, s));
+    drain_results();
+    host_hold = 0;
+    drain();
+    if (write) begin
+      // Whether the write cleared the stall shows in a read with nothing stalling
+      reg_read(REG_LOOKUP_STALLS, v);
+      if (stalls_between(reg_start - 2, reg_ack_edge + 1) != 0) fail("bench: read after the placed write met a stall");
+    end
+    seen = v;
+    // A stall at E-1 or earlier is in a read and cleared by a write; one after reg_ack (E+1) is neither
+    if (d >= 1 && v != (write ? 0 : 1))
+      fail($sformatf("LOOKUP_STALLS %0d after a %s at E with its one stall at E-%0d", v, access_name(write), d));
+    if (d <= -2 && v != (write ? 1 : 0))
+      fail($sformatf("LOOKUP_STALLS %0d after a %s at E with its one stall at E+%0d", v, access_name(write), -d));
+  endtask
+
+  task automatic stalls_placed(longint slot);
+    bit [31:0] v;
+    string line;
+    for (int w = 1; w >= 0; w--) begin
+      line = "";
+      for (int d = -3; d <= 3; d++) begin
+        place_stall(slot, w, d, v);
+        line = {line, $sformatf(" E%s%0d:%0d", d > 0 ? "-" : "+", d > 0 ? d : -d, v)};
+      end
+      note($sformatf("LOOKUP_STALLS after a %s at E, one stall at edge ...%s", access_name(w), line));
+    end
+  endtask
+
+  // A nearly full miss table: a clear in a cycle with a stall, and reads while stalls go on
+  task automatic stalls_from_miss_table();
+    bit [31:0] v;
+    longint clear_at;
+    int waited;
+    note("LOOKUP_STALLS: nearly full miss table");
+    host_hold = 1;
+    for (int i = 0; i < 48; i++) void'(push_lookup({5'h12, 40'(rng.next()), 12'h000}, PASID_A));
+    waited = 0;
+    while (!(stall_log.size() >= 8 && stalls_between(now - 7, now) == 8) && waited < 400) begin
+      @(tick);
+      waited++;
+    end
+    if (waited >= 400) fail("no run of stalls with the miss table nearly full");
+    note($sformatf("%0d miss-table entries in use, %0d lookups waiting", model.table_.size(), lookup_queue.size()));
+    for (int k = 0; k < 2; k++) begin
+      reg_write_word(REG_LOOKUP_STALLS, 32'(rng.next()));
+      clear_at = reg_start;
+      if (stalls_between(reg_start, reg_ack_edge) != reg_ack_edge - reg_start + 1)
+        fail($sformatf("LOOKUP_STALLS cleared at %0d, not in cycles with a stall", reg_start));
+      for (int r = 0; r < 3; r++) begin
+        cycles(rng.range(1, 20));
+        reg_read(REG_LOOKUP_STALLS, v);
+        if (stalls_between(reg_start - 1, reg_ack_edge + 1) != reg_ack_edge - reg_start + 3)
+          fail($sformatf("LOOKUP_STALLS read at %0d, not while stalls go on", reg_start));
+        note($sformatf("LOOKUP_STALLS %0d at %0d, cleared at %0d, %0d stalls seen from the clear", v, reg_start,
+                       clear_at, stalls_between(clear_at, reg_start)));
+      end
+    end
+    host_hold = 0;
+    drain();
+  endtask
+
+  // Forced sweep slots: every lookup to bank 0, all hits, during a pass
+  task automatic stalls_from_sweep(va_t bank_pages[$]);
+    longint base;
+    longint hits_before;
+    longint seen_before;
+    int fills_before;
+    int seq;
+    bit [31:0] v;
+    note("LOOKUP_STALLS: forced sweep slots under one-bank load");
+    clear_stalls(base);
+    hits_before = results_hit;
+    seen_before = results_seen;
+    fills_before = fill_accept.size();
+    stall_pages = bank_pages;
+    stall_feed = 1;
+    fork
+      stall_feeder();
+      begin
+        cycles(40);
+        seq = push_far_inval();
+        while (!inval_accept.exists(seq)) @(tick);
+        cycles(300);
+        reg_read(REG_LOOKUP_STALLS, v);
+        note($sformatf("LOOKUP_STALLS %0d at %0d during the pass", v, reg_start));
+        wait_inval_done(seq);
+        stall_feed = 0;
+      end
+    join
+    drain();
+    note($sformatf("%0d stalls in the pass, %0d of %0d results hit", stall_edges - base, results_hit - hits_before,
+                   results_seen - seen_before));
+    if (stall_edges == base) fail("no forced sweep slot stalled a lookup under one-bank load");
+    if (results_hit - hits_before != results_seen - seen_before || fill_accept.size() != fills_before)
+      fail("bench: a lookup missed while the sweep slots were counted");
+    expect_stalls(base, "forced sweep slots");
+  endtask
+
+  // After a reset: a lookup offered from R+1 on is refused up to X+3, and only X+3 counts
+  task automatic stalls_after_reset(bit clear);
+    longint x;
+    longint refused;
+    int lseq;
+    bit [31:0] v;
+    reset_assert(0);
+    lseq = push_lookup(stall_pages[0], PASID_A);
+    cycles(3);
+    refused = refused_in_reset;
+    fork
+      reset_release();
+      begin
+        while (release_edge == NEVER) @(tick);
+        x = release_edge;
+        reg_op_hold = 0;
+        reg_access(clear, REG_LOOKUP_STALLS, 32'(rng.next()), v, x + 4);
+        if (reg_start != x + 4) fail($sformatf("register request after reset sampled at %0d, not X+4", reg_start));
+      end
+    join
+    wait_lookup(lseq);
+    if (stalls_between(x - 4, x + 2) != 0) fail("bench: stall counted before X+3");
+    if (refused_in_reset - refused < 3) fail("bench: lookup not refused at X to X+2");
+    if (stalls_between(x + 3, x + 3) != 1) fail($sformatf("lookup_ready high at X+3 (X = %0d)", x));
+    if (clear) begin
+      cycles(4);
+      reg_read(REG_LOOKUP_STALLS, v);
+      note($sformatf("reset: LOOKUP_STALLS %0d after a clear at X+4, stalls from X+3 to X+%0d: %0d", v,
+                     lookup_log[lseq].accept - x, stalls_between(x + 3, x + 100)));
+      if (v != 0) fail($sformatf("LOOKUP_STALLS %0d after a clear at X+4 that followed the only stall at X+3", v));
+    end else begin
+      note($sformatf("reset: LOOKUP_STALLS %0d at X+4, lookup accepted at X+%0d", v, lookup_log[lseq].accept - x));
+      if (v != 1) fail($sformatf("LOOKUP_STALLS %0d at X+4 after one stall at X+3", v));
+    end
+    drain();
+  endtask
+
+  // A one-cycle reset while the miss table holds lookup_ready low: the stall at edge R goes with the reset
+  task automatic stalls_across_reset();
+    longint x;
+    longint refused;
+    int lseq;
+    int waited;
+    bit [31:0] v;
+    note("LOOKUP_STALLS: a one-cycle reset while lookups stall on the miss table");
+    host_hold = 1;
+    for (int i = 0; i < 48; i++) void'(push_lookup({5'h15, 40'(rng.next()), 12'h000}, PASID_A));
+    waited = 0;
+    while (!(stall_log.size() >= 8 && stalls_between(now - 7, now) == 8) && waited < 400) begin
+      @(tick);
+      waited++;
+    end
+    if (waited >= 400) fail("no run of stalls with the miss table nearly full");
+    refused = refused_at_reset;
+    reset_assert(1);
+    if (refused_at_reset != refused + 1) fail("bench: no lookup refused at the reset edge");
+    lseq = push_lookup(stall_pages[0], PASID_A);
+    fork
+      reset_release();
+      begin
+        while (release_edge == NEVER) @(tick);
+        x = release_edge;
+        reg_access(0, REG_LOOKUP_STALLS, 0, v, x + 4);
+        if (reg_start != x + 4) fail($sformatf("register request after reset sampled at %0d, not X+4", reg_start));
+      end
+    join
+    host_hold = 0;
+    wait_lookup(lseq);
+    note($sformatf("reset of one cycle at %0d: LOOKUP_STALLS %0d at X+4, lookup accepted at X+%0d", x - 1, v,
+                   lookup_log[lseq].accept - x));
+    if (stalls_between(x + 3, x + 3) != 1) fail($sformatf("lookup_ready high at X+3 (X = %0d)", x));
+    if (v != 1) fail($sformatf("LOOKUP_STALLS %0d at X+4 after a one-cycle reset with a stall at R", v));
+    drain();
+  endtask
+
+  task automatic check_lookup_stalls();
+    va_t spread[$];
+    va_t bank0[$];
+    longint slot;
+    note("LOOKUP_STALLS: warming 8 pages over the banks and 16 in bank 0");
+    for (int i = 0; i < 8; i++) begin
+      va_t a;
+      a = in_bank({5'h13, 40'(rng.next()), 12'h000}, i % 4);
+      spread.push_back(a);
+      warm(a, PASID_A);
+    end
+    for (int i = 0; i < 16; i++) begin
+      va_t a;
+      a = in_bank({5'h14, 40'(rng.next()), 12'h000}, 0);
+      bank0.push_back(a);
+      warm(a, PASID_A);
+    end
+    drain();
+    stall_pages = spread;
+    stalls_from_fills(slot);
+    stalls_placed(slot);
+    stalls_from_miss_table();
+    stalls_from_sweep(bank0);
+    stall_pages = spread;
+    note("LOOKUP_STALLS: the edges after a reset");
+    stalls_after_reset(0);
+    stalls_after_reset(1);
+    stalls_across_reset();
+    note($sformatf("LOOKUP_STALLS read %0d times (%0d not zero), cleared %0d times", stall_reads, stall_reads_nonzero,
+                   stall_clears));
   endtask
 
   // Page composition for every size (R1, R10) and overlapping entries
@@ -1029,6 +1374,10 @@
     check_replacement(1, 8'h7f, 8'h3f, 28);
     check_replacement(2, 8'hc5, 8'hc4, 28);
     check_replacement(3, 8'hff, 8'hef, 28);
+
+    // The run's lookup stalls take LOOKUP_STALLS past 2^16
+    drain();
+    read_all_registers();
   endtask
 
   // Permission upgrade (R3) and a page that keeps missing across an invalidation
@@ -1170,6 +1519,8 @@
     for (int b = 0; b < 4; b++) check_sweep_ends(b);
 
     check_fill_stream_pass();
+    drain();
+    read_all_registers();
   endtask
 
   // S1: a pass due in a steady stream of misses and fills must start
@@ -1266,13 +1617,22 @@
     int flush_permille;
     int duration;
     int flushes_seen;
+    int flush_gap;
+    int flush_from;
+    bit stall_access;
+    real share;
 
     case (seed % 3)
       1: begin lookup_percent = 90; inval_permille = 8; reg_permille = 10; flush_permille = 2; end
       2: begin lookup_percent = 60; inval_permille = 30; reg_permille = 10; flush_permille = 3; end
       default: begin lookup_percent = 75; inval_permille = 12; reg_permille = 30; flush_permille = 4; end
     endcase
-    duration = 4000;
+    duration = RANDOM_CYCLES;
+    flush_gap = FLUSH_GAP;
+    void'($value$plusargs("random_cycles=%d", duration));
+    void'($value$plusargs("flush_gap=%d", flush_gap));
+    flush_from = flush_gap;
+    stall_access = 0;
     flushes_seen = flushes;
     host_delay_min = 2;
     host_delay_max = 40;
@@ -1293,8 +1653,8 @@
     end
     for (int i = 0; i < 24; i++) hot.push_back({5'h10, 40'(rng.next()), 12'h000});
 
-    note($sformatf("random mix: lookups %0d%%, invalidations %0d per mille, registers %0d per mille, flushes %0d per mille",
-                   lookup_percent, inval_permille, reg_permille, flush_permille));
+    note($sformatf("random mix: lookups %0d%%, invalidations %0d per mille, registers %0d per mille, flushes %0d per mille %0d cycles apart at least, %0d cycles",
+                   lookup_percent, inval_permille, reg_permille, flush_permille, flush_gap, duration));
     for (int c = 0; c < duration; c++) begin
       if (lookup_queue.size() < 2 && rng.chance(lookup_percent)) begin
         va_t a;
@@ -1336,8 +1696,11 @@
         end
       end
 
-      // Flush through CONTROL, with the ignored address bits at random
-      if (!reg_busy && rng.below(1000) < flush_permille) begin
+      // Read LOOKUP_STALLS every 160 cycles, and clear it every 800, as soon as the port is free
+      if (c % 160 == 80) stall_access = 1;
+
+      // Flush through CONTROL, with the ignored address bits at random, spaced FLUSH_GAP apart
+      if (!reg_busy && c >= flush_from && rng.below(1000) < flush_permille) begin
         reg_op_write = 1;
         reg_op_addr = REG_CONTROL | 12'(rng.below(4));
         reg_op_data = 32'h1;
@@ -1345,6 +1708,16 @@
         reg_op_hold = rng.below(4);
         reg_dropped = 0;
         reg_busy = 1;
+        flush_from = duration;
+      end else if (!reg_busy && stall_access) begin
+        reg_op_write = c % 800 >= 400 && c % 800 < 560;
+        reg_op_addr = REG_LOOKUP_STALLS | 12'(rng.below(4));
+        reg_op_data = 32'(rng.next());
+        reg_op_at = 0;
+        reg_op_hold = rng.below(4);
+        reg_dropped = 0;
+        reg_busy = 1;
+        stall_access = 0;
       end else if (!reg_busy && rng.below(1000) < reg_permille) begin
         int word;
         word = rng.below(16);
@@ -1369,6 +1742,7 @@
         if (flush_traffic[2]) traffic = {traffic, " invalidations"};
         if (traffic == "") traffic = " nothing";
         flushes_seen = flushes;
+        flush_from = c + 1 + flush_gap;
         note($sformatf("flush %0d acknowledged, in flight:%s", flushes, traffic));
       end
     end
@@ -1377,6 +1751,13 @@
     read_all_registers();
 
     note($sformatf("%0d hits, %0d misses", model.count_of(C_HITS), model.count_of(C_MISSES)));
+    share = results_seen == 0 ? 0.0 : real'(results_hit) / real'(results_seen);
+    $display("hit share %.2f (%0d of %0d lookups)", share, results_hit, results_seen);
+    if (results_hit * 100 < results_seen * RANDOM_HIT_SHARE_MIN)
+      fail($sformatf("only %0d of %0d lookups hit, expected at least %0d%%", results_hit, results_seen, RANDOM_HIT_SHARE_MIN));
+    if (stall_reads_nonzero == 0 || stall_clears == 0)
+      fail($sformatf("LOOKUP_STALLS read %0d times, %0d not zero, and cleared %0d times", stall_reads, stall_reads_nonzero,
+                     stall_clears));
 
     // Check that the flushes met traffic
     if (flushes < RANDOM_FLUSHES_MIN)
