// Address translation cache reference model

package atc_reference;

  typedef bit [56:0] va_t;
  typedef bit [44:0] vpn_t;
  typedef bit [39:0] ppn_t;
  typedef bit [19:0] pasid_t;
  typedef bit [5:0]  perm_t;

  localparam int SMALL_WAYS = 4;
  localparam int LARGE_ENTRIES = 6;
  localparam int MISS_ENTRIES = 32;
  localparam int MISS_FREE_MIN = 10;
  localparam int QUEUE_DEPTH = 32;
  localparam int PASS_MAX = 4;
  localparam int RESULT_DELAY = 7;
  localparam int PASS_MIN_CYCLES = 264;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // A counter may count its event a few edges before or after the port shows it
  localparam int COUNT_EARLY = 3;
  localparam int COUNT_LATE = 8;

  // LOOKUP_STALLS counts each stall at its own edge, with no margin. A read returns its value at an edge
  // from E to reg_ack, and a write clears it at such an edge and wins over a stall there, so a stall at
  // E-1 or earlier is in the read and is cleared by the write, and one after reg_ack is neither. The
  // value at an edge may or may not hold that edge's own stall, so stalls from E to reg_ack go either way.
  // Every other counter takes the margins above.
  localparam int STALL_EARLY = 0;
  localparam int STALL_LATE = 1;

  // ID from release 1.2
  localparam bit [31:0] ID_VALUE = 32'h4154_4302;

  // Counters are 32 bits wide and wrap
  localparam int COUNTER_BITS = 32;

  // Edges from the first sampling of reg_req to the rise of reg_ack
  localparam int ACK_DELAY = 1;
  localparam int FLUSH_ACK_DELAY = 5;

  typedef enum int {
    C_LOOKUPS, C_HITS, C_MISSES, C_WRITTEN, C_POISONED, C_UNMATCHED, C_FAILED, C_INVALS, C_CPLS, C_STALLS
  } counter_e;
  localparam int COUNTERS = 10;

  // Outcomes of a fill that meets the sweep of its set or large-page entry
  localparam int RACE_REMOVED = 1;
  localparam int RACE_KEPT = 2;
  localparam int RACE_LOST = 4;

  localparam int O_WRITTEN = 1;
  localparam int O_POISONED = 2;
  localparam int O_UNMATCHED = 4;
  localparam int O_FAILED = 8;

  typedef struct {
    int level;
    int pcount;
  } poison_t;

  typedef struct {
    longint when;
    vpn_t   vpn;
    pasid_t pasid;
  } miss_event_t;

  typedef struct {
    int     counter;
    longint when;
    bit     sure;
  } counter_event_t;

  typedef struct {
    longint     accept;
    va_t        addr;
    pasid_t     pasid;
    bit [11:0]  id;
    int         seq;
  } lookup_t;

  // Address helpers

  function automatic int bank_of(va_t va);
    return int'(va[17:16] ^ va[27:26] ^ va[37:36] ^ va[47:46]);
  endfunction

  function automatic int set_of(va_t va);
    return int'(va[25:18]);
  endfunction

  function automatic vpn_t clear_below(vpn_t v, int log2);
    vpn_t keep;
    if (log2 <= 12) return v;
    if (log2 >= 57) return '0;
    keep = '1;
    keep = keep << (log2 - 12);
    return v & keep;
  endfunction

  function automatic ppn_t clear_page_below(ppn_t p, int log2);
    ppn_t keep;
    if (log2 <= 12) return p;
    if (log2 >= 52) return '0;
    keep = '1;
    keep = keep << (log2 - 12);
    return p & keep;
  endfunction

  function automatic bit overlap(vpn_t a, int a_log2, vpn_t b, int b_log2);
    int top;
    top = (a_log2 > b_log2) ? a_log2 : b_log2;
    return clear_below(a ^ b, top) == '0;
  endfunction

  // Register port: only a write of 1 to CONTROL.FLUSH waits for the banks
  function automatic bit is_flush(bit write, bit [11:0] addr, bit [31:0] data);
    return write && addr[11:2] == 10'd1 && data[0];
  endfunction

  function automatic int ack_delay(bit write, bit [11:0] addr, bit [31:0] data);
    return is_flush(write, addr, data) ? FLUSH_ACK_DELAY : ACK_DELAY;
  endfunction

  // Margins of a counter's events against the edges of a request
  function automatic int count_early(int c);
    return c == C_STALLS ? STALL_EARLY : COUNT_EARLY;
  endfunction

  function automatic int count_late(int c);
    return c == C_STALLS ? STALL_LATE : COUNT_LATE;
  endfunction

  // A counter read of value lies within low to high counted events, taken modulo 2^32
  function automatic bit counter_in_range(bit [31:0] value, longint low, longint high);
    longint span;
    bit [COUNTER_BITS-1:0] above;
    if (high < low) return 0;
    span = high - low;
    if (span >= (longint'(1) << COUNTER_BITS)) return 1;
    above = value - low[COUNTER_BITS-1:0];
    return longint'(above) <= span;
  endfunction

  // The compare wraps as the counters do; returns the number of failed cases
  function automatic int counter_wrap_selftest();
    longint top;
    int bad;
    top = longint'(1) << COUNTER_BITS;
    bad = 0;
    if (!counter_in_range(32'd5, 5, 5)) bad++;
    if (counter_in_range(32'd6, 5, 5)) bad++;
    if (!counter_in_range(32'hffff_ffff, top - 1, top + 1)) bad++;
    if (!counter_in_range(32'h0000_0000, top - 1, top + 1)) bad++;
    if (!counter_in_range(32'h0000_0001, top - 1, top + 1)) bad++;
    if (counter_in_range(32'h0000_0002, top - 1, top + 1)) bad++;
    if (counter_in_range(32'hffff_fffe, top - 1, top + 1)) bad++;
    if (!counter_in_range(32'd3, top + 3, top + 3)) bad++;
    if (counter_in_range(32'd3, 3 - 1 + top, 3 - 1 + top)) bad++;
    if (counter_in_range(32'd0, 1, 0)) bad++;
    return bad;
  endfunction

  // Fill against sweep, by edges: the fill writes at write_edge, and the set is read (or the large
  // entry's check cycle ends) at read_edge. The clear follows two edges after a read and one edge
  // after a check. Returns 0 where the bank cannot place the write, because it defers its read.
  function automatic int sweep_fill_outcome(bit in_array, longint write_edge, longint read_edge, bit overlaps,
                                            bit took_cleared);
    longint offset;
    offset = write_edge - read_edge;
    if (offset < 0) return overlaps ? RACE_REMOVED : RACE_KEPT;
    if (!in_array && offset < 2) return 0;
    if (took_cleared && offset <= (in_array ? 1 : 2)) return RACE_LOST;
    return RACE_KEPT;
  endfunction

  // PCIe size encoding: S low is 4 KB, else 2^(13+n) with n trailing ones
  function automatic int decode_size(bit [44:0] field, bit s, int width);
    int n;
    if (!s) return 12;
    n = 0;
    while (n < width && field[n]) n++;
    return (13 + n > 57) ? 57 : 13 + n;
  endfunction

  function automatic int poison_level(vpn_t page, vpn_t base, int log2);
    vpn_t diff;
    int level;
    diff = clear_below(page ^ base, log2);
    level = 12;
    for (int i = 0; i < 45; i++)
      if (diff[i]) level = i + 13;
    return level;
  endfunction

  function automatic poison_t apply_poison(poison_t s, int level, int count);
    poison_t r;
    r.level = (s.level == 0 || level < s.level) ? level : s.level;
    r.pcount = count;
    return r;
  endfunction

  // A translation that may sit in the cache

  class cached_entry;
    pasid_t pasid;
    vpn_t   full_base;
    int     size_log2;
    vpn_t   block_base;
    int     block_log2;
    ppn_t   pa_base;
    perm_t  perm;
    int     bank;
    int     set;
    bit     is_large;
    longint fill_edge;
    longint miss_edge;
    bit     sure;
    bit     guaranteed;
    longint guard_from;
    longint write_done;
    longint dead_result;
    longint dead_lookup;
    int     fill_seq;

    function bit covers(va_t va, pasid_t p);
      return p == pasid && clear_below(va[56:12] ^ block_base, block_log2) == '0 && bank_of(va) == bank;
    endfunction

    function ppn_t page_for(va_t va);
      vpn_t offset;
      offset = va[56:12] - full_base;
      return pa_base + ppn_t'(offset);
    endfunction
  endclass

  class fill_rec;
    int        seq;
    longint    when;
    vpn_t      vpn;
    pasid_t    pasid;
    bit [39:0] page;
    bit        s;
    perm_t     perm;
    longint    done_edge = NEVER;
    int        outcome = 0;
    cached_entry entry;
  endclass

  class miss_entry;
    vpn_t    vpn;
    pasid_t  pasid;
    int      count;
    longint  miss_edges[$];
    poison_t states[$];
  endclass

  class inval_rec;
    longint    when;
    vpn_t      base;
    int        size_log2;
    pasid_t    pasid;
    bit [4:0]  itag;
    bit        is_local;
    bit        maybe_done;
    longint    presented = NEVER;
    int        seq;
  endclass

  class atc_model;
    string       errors[$];
    string       notes[$];

    cached_entry entries[$];
    cached_entry by_place[int][$];
    miss_entry   table_[$];
    inval_rec    outstanding[$];
    inval_rec    finished[$];
    inval_rec    recent[$];

    lookup_t     expected[$];
    miss_event_t pending_misses[$];
    inval_rec    pending_invals[$];
    fill_rec     pending_fills[$];
    fill_rec     fills[int];
    fill_rec     awaiting_done[$];

    longint      processed;
    int          small_fills[4][256];
    int          large_fills[4];
    longint      flush_start;
    longint      flush_ack;

    bit          cpl_waiting;
    int          queued_at_take;
    int          fill_count;
    int          in_use_history[16];

    counter_event_t counter_events[$];
    longint      clear_lo[COUNTERS];
    longint      clear_hi[COUNTERS];

    function new();
      reset_at(0);
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    // Reset at edge R discards everything taken at R or earlier

    function void reset_at(longint r);
      entries.delete();
      by_place.delete();
      table_.delete();
      outstanding.delete();
      finished.delete();
      recent.delete();
      expected.delete();
      pending_misses.delete();
      pending_invals.delete();
      pending_fills.delete();
      awaiting_done.delete();
      processed = r;
      foreach (small_fills[b, s]) small_fills[b][s] = 0;
      foreach (large_fills[b]) large_fills[b] = 0;
      flush_start = -NEVER;
      flush_ack = -NEVER;
      cpl_waiting = 0;
      queued_at_take = 0;
      foreach (in_use_history[i]) in_use_history[i] = 0;
      counter_events.delete();
      for (int c = 0; c < COUNTERS; c++) begin
        clear_lo[c] = -NEVER;
        clear_hi[c] = -NEVER;
      end
    endfunction

    function void count_event(int c, longint when, bit sure);
      counter_events.push_back('{counter: c, when: when, sure: sure});
    endfunction

    // lookup_valid sampled high with lookup_ready low at edge when (from X+3 after a reset)
    function void lookup_stalled(longint when);
      count_event(C_STALLS, when, 1);
    endfunction

    function int in_use_at(longint when);
      return in_use_history[when & 15];
    endfunction

    // Lookups and results

    function void lookup_accepted(longint when, va_t addr, pasid_t pasid, bit [11:0] id, int seq);
      lookup_t l;
      l.accept = when;
      l.addr = addr;
      l.pasid = pasid;
      l.id = id;
      l.seq = seq;
      expected.push_back(l);
      count_event(C_LOOKUPS, when, 1);
    endfunction

    function bit result_due(longint now);
      return expected.size() > 0 && expected[0].accept + RESULT_DELAY <= now;
    endfunction

    function bit alive(cached_entry t, longint accept, longint now);
      return t.fill_edge - 2 <= accept && accept < t.dead_lookup && now < t.dead_result;
    endfunction

    // Small entries are found by bank and set, large ones by bank
    function int place_of(cached_entry t);
      return t.is_large ? 1024 + t.bank : t.bank * 256 + t.set;
    endfunction

    function void candidates(va_t va, ref cached_entry found[$]);
      int way_place;
      int large_place;
      way_place = bank_of(va) * 256 + set_of(va);
      large_place = 1024 + bank_of(va);
      found.delete();
      if (by_place.exists(way_place)) foreach (by_place[way_place][i]) found.push_back(by_place[way_place][i]);
      if (by_place.exists(large_place)) foreach (by_place[large_place][i]) found.push_back(by_place[large_place][i]);
    endfunction

    function bit sure_for(cached_entry t, longint accept, longint now);
      return t.sure && t.guaranteed && accept >= t.guard_from && alive(t, accept, now);
    endfunction

    // Check one presented result; returns the lookup it answers
    function lookup_t check_result(longint now, bit hit, bit [11:0] id, va_t addr, pasid_t pasid,
                                   ppn_t page, perm_t perm);
      lookup_t l;
      cached_entry must;
      cached_entry near[$];
      bit allowed;
      int smallest_sure;
      if (expected.size() == 0) begin
        error($sformatf("result presented with no lookup in flight (id %03h)", id));
        l.seq = -1;
        return l;
      end
      l = expected.pop_front();
      if (l.accept + RESULT_DELAY != now)
        error($sformatf("result for lookup accepted at %0d presented at %0d, expected %0d",
                        l.accept, now, l.accept + RESULT_DELAY));
      if (id != l.id || addr != l.addr || pasid != l.pasid)
        error($sformatf("result fields id %03h addr %015h pasid %05h, expected %03h %015h %05h",
                        id, addr, pasid, l.id, l.addr, l.pasid));

      smallest_sure = 99;
      must = null;
      candidates(l.addr, near);
      foreach (near[i])
        if (near[i].covers(l.addr, l.pasid) && sure_for(near[i], l.accept, now)) begin
          if (near[i].block_log2 < smallest_sure) begin
            smallest_sure = near[i].block_log2;
            must = near[i];
          end
        end

      if (!hit) begin
        if (page != 0 || perm != 0)
          error($sformatf("miss for %015h carries page %010h perm %02h", l.addr, page, perm));
        if (must != null)
          error($sformatf("lookup %015h pasid %05h accepted at %0d missed a translation filled at %0d (%0d KB)",
                          l.addr, l.pasid, l.accept, must.fill_edge, 1 << (must.block_log2 - 10)));
        pending_misses.push_back('{when: now, vpn: l.addr[56:12], pasid: l.pasid});
        count_event(C_MISSES, now, 1);
        return l;
      end

      allowed = 0;
      foreach (near[i])
        if (!allowed && near[i].covers(l.addr, l.pasid) && alive(near[i], l.accept, now)
            && (near[i].block_log2 <= smallest_sure || (near[i].block_log2 <= 16 && smallest_sure <= 16))
            && near[i].page_for(l.addr) == page && near[i].perm == perm)
          allowed = 1;
      if (!allowed)
        error($sformatf("lookup %015h pasid %05h accepted at %0d hit page %010h perm %02h, which no live translation gives%s",
                        l.addr, l.pasid, l.accept, page, perm,
                        must != null ? $sformatf(" (expected %010h perm %02h)", must.page_for(l.addr), must.perm) : ""));
      count_event(C_HITS, now, 1);
      return l;
    endfunction

    // Invalidations and completions

    function int maybe_done_count();
      int n;
      n = 0;
      foreach (outstanding[i]) if (outstanding[i].maybe_done) n++;
      return n;
    endfunction

    function int queued_lower();
      int n;
      n = outstanding.size() - maybe_done_count();
      if (!cpl_waiting) n = n - PASS_MAX;
      return n < 0 ? 0 : n;
    endfunction

    function void inval_accepted(longint when, bit [44:0] addr, bit s, pasid_t pasid, bit [4:0] itag, bit is_local,
                                 int seq);
      inval_rec r;
      if (queued_lower() >= QUEUE_DEPTH)
        error($sformatf("invalidation accepted at %0d with %0d already queued", when, queued_lower()));
      r = new();
      r.when = when;
      r.size_log2 = decode_size(addr, s, 45);
      r.base = clear_below(addr, r.size_log2);
      r.pasid = pasid;
      r.itag = itag;
      r.is_local = is_local;
      r.maybe_done = 0;
      r.seq = seq;
      outstanding.push_back(r);
      pending_invals.push_back(r);
      count_event(C_INVALS, when, 1);
    endfunction

    function void doom(inval_rec r, longint c);
      foreach (entries[i])
        if (entries[i].pasid == r.pasid && entries[i].miss_edge <= r.when
            && overlap(entries[i].block_base, entries[i].block_log2, r.base, r.size_log2)
            && entries[i].dead_result > c)
          entries[i].dead_result = c;
    endfunction

    function bit pass_matches(int first, int k, bit [31:0] vector, bit is_local);
      bit [31:0] v;
      bit l;
      v = '0;
      l = 0;
      for (int i = first; i < first + k; i++) begin
        if (outstanding[i].is_local) l = 1;
        else v[outstanding[i].itag] = 1;
      end
      return v == vector && l == is_local;
    endfunction

    function void completion_presented(longint now, bit [31:0] vector, bit is_local);
      int skip_max;
      int skip;
      int k;
      bit found;
      inval_rec r;
      longint last;
      skip_max = 0;
      while (skip_max < outstanding.size() && outstanding[skip_max].maybe_done) skip_max++;
      found = 0;
      for (int s = 0; s <= skip_max && !found; s++)
        for (int n = 1; n <= PASS_MAX && s + n <= outstanding.size() && !found; n++)
          if (pass_matches(s, n, vector, is_local)) begin
            found = 1;
            skip = s;
            k = n;
          end
      if (!found) begin
        error($sformatf("completion %08h local %0d matches no pass of the %0d queued invalidations",
                        vector, is_local, outstanding.size()));
        cpl_waiting = 1;
        return;
      end
      if (skip == 0 && k < queued_at_take && k < PASS_MAX)
        error($sformatf("pass held %0d invalidations while %0d were queued when it could start", k, queued_at_take));
      last = outstanding[skip + k - 1].when;
      if (now < last + PASS_MIN_CYCLES)
        error($sformatf("completion presented at %0d, only %0d cycles after its last invalidation",
                        now, now - last));
      for (int i = 0; i < skip + k; i++) begin
        r = outstanding.pop_front();
        r.presented = now;
        doom(r, now);
        finished.push_back(r);
      end
      while (finished.size() > 64) void'(finished.pop_front());
      // A local invalidation right behind a pass with its local bit set may have been in it
      if (is_local)
        for (int i = 0; i < outstanding.size() && i + k < PASS_MAX && outstanding[i].is_local; i++)
          outstanding[i].maybe_done = 1;
      cpl_waiting = 1;
    endfunction

    function void completion_taken(longint when);
      cpl_waiting = 0;
      queued_at_take = outstanding.size() - maybe_done_count();
      count_event(C_CPLS, when, 1);
    endfunction

    // Fills

    function int fill_accepted(longint when, bit [44:0] addr, pasid_t pasid, bit [39:0] page, bit s, perm_t perm);
      fill_rec f;
      f = new();
      f.seq = fill_count++;
      f.when = when;
      f.vpn = addr;
      f.pasid = pasid;
      f.page = page;
      f.s = s;
      f.perm = perm;
      pending_fills.push_back(f);
      awaiting_done.push_back(f);
      fills[f.seq] = f;
      return f.seq;
    endfunction

    // fill_ready is high again, so the oldest accepted fill has taken its slot
    function void fill_done(longint now);
      fill_rec f;
      if (awaiting_done.size() == 0) return;
      f = awaiting_done.pop_front();
      f.done_edge = now;
      if (f.entry != null) begin
        f.entry.write_done = now;
        f.entry.guard_from = now + 2;
      end
    endfunction

    function int fill_outcome(int seq);
      if (!fills.exists(seq)) return 0;
      return fills[seq].outcome;
    endfunction

    // Entries may go from the edge the flush request is first sampled
    function void flush_requested(longint start);
      foreach (entries[i]) entries[i].guaranteed = 0;
    endfunction

    function void flush(longint start, longint ack);
      flush_start = start;
      flush_ack = ack;
      foreach (small_fills[b, s]) small_fills[b][s] = 0;
      foreach (large_fills[b]) large_fills[b] = 0;
      foreach (entries[i])
        if (entries[i].write_done < start) begin
          if (entries[i].dead_lookup > ack + 1) entries[i].dead_lookup = ack + 1;
        end else begin
          entries[i].guaranteed = 0;
          count_fill(entries[i]);
        end
    endfunction

    // A pass may clear a translation that sits in the same set or large-page array as a new fill.
    // The clear wins where it lands on the fill's way or entry, so such a fill may be lost.
    function bit meets_clear(cached_entry t, longint when);
      int place;
      place = place_of(t);
      if (!by_place.exists(place)) return 0;
      foreach (by_place[place][i])
        if (by_place[place][i].dead_result > when && by_place[place][i].dead_lookup > when)
          foreach (outstanding[j])
            if (outstanding[j].pasid == by_place[place][i].pasid
                && overlap(by_place[place][i].full_base, by_place[place][i].size_log2, outstanding[j].base,
                           outstanding[j].size_log2))
              return 1;
      return 0;
    endfunction

    // A directed case placed this fill against the sweep and knows the outcome
    function void fill_meets_sweep(int seq, int outcome, longint completion);
      cached_entry t;
      if (!fills.exists(seq) || fills[seq].entry == null) begin
        error($sformatf("fill %0d placed against the sweep was not written", seq));
        return;
      end
      t = fills[seq].entry;
      case (outcome)
        RACE_KEPT: t.guaranteed = 1;
        RACE_LOST: t.dead_lookup = t.fill_edge - 2;
        RACE_REMOVED: if (t.dead_result > completion) t.dead_result = completion;
        default: error($sformatf("fill %0d placed where the bank cannot write it", seq));
      endcase
    endfunction

    function void count_fill(cached_entry t);
      int place;
      place = place_of(t);
      if (t.is_large) begin
        large_fills[t.bank]++;
        if (large_fills[t.bank] > LARGE_ENTRIES && by_place.exists(place))
          foreach (by_place[place][i]) by_place[place][i].guaranteed = 0;
      end else begin
        small_fills[t.bank][t.set]++;
        if (small_fills[t.bank][t.set] > SMALL_WAYS && by_place.exists(place))
          foreach (by_place[place][i]) by_place[place][i].guaranteed = 0;
      end
    endfunction

    function void make_entry(fill_rec f, int size, longint miss_edge, bit sure);
      cached_entry t;
      t = new();
      t.pasid = f.pasid;
      t.size_log2 = size;
      t.full_base = clear_below(f.vpn, size);
      t.block_log2 = size > 30 ? 30 : size;
      t.block_base = clear_below(f.vpn, t.block_log2);
      t.pa_base = clear_page_below(f.page, size);
      t.perm = f.perm;
      t.bank = bank_of({f.vpn, 12'h000});
      t.set = int'(f.vpn[13:6]);
      t.is_large = t.block_log2 > 16;
      t.fill_edge = f.when;
      t.miss_edge = miss_edge;
      t.sure = sure;
      t.guaranteed = 1;
      t.write_done = f.done_edge;
      t.guard_from = f.done_edge == NEVER ? NEVER : f.done_edge + 2;
      t.dead_result = NEVER;
      t.dead_lookup = NEVER;
      t.fill_seq = f.seq;
      foreach (outstanding[i])
        if (outstanding[i].pasid == t.pasid && overlap(t.full_base, size, outstanding[i].base, outstanding[i].size_log2))
          t.guaranteed = 0;
      if (meets_clear(t, f.when)) t.guaranteed = 0;
      foreach (finished[i])
        if (finished[i].pasid == t.pasid && miss_edge <= finished[i].when
            && overlap(t.block_base, t.block_log2, finished[i].base, finished[i].size_log2)
            && t.dead_result > finished[i].presented)
          t.dead_result = finished[i].presented;
      if (f.when <= flush_ack) begin
        if (f.done_edge < flush_start) t.dead_lookup = flush_ack + 1;
        else t.guaranteed = 0;
      end
      f.entry = t;
      entries.push_back(t);
      by_place[place_of(t)].push_back(t);
      count_fill(t);
    endfunction

    function void poison_states(miss_entry m, inval_rec r);
      int level;
      level = poison_level(m.vpn, r.base, r.size_log2);
      foreach (m.states[i]) m.states[i] = apply_poison(m.states[i], level, m.count);
    endfunction

    function void add_state(ref poison_t states[$], poison_t s);
      foreach (states[i]) if (states[i] == s) return;
      states.push_back(s);
    endfunction

    function miss_entry find_entry(vpn_t vpn, pasid_t pasid);
      foreach (table_[i]) if (table_[i].vpn == vpn && table_[i].pasid == pasid) return table_[i];
      return null;
    endfunction

    function void process_miss(miss_event_t m);
      miss_entry e;
      poison_t extra[$];
      e = find_entry(m.vpn, m.pasid);
      if (e == null) begin
        if (table_.size() >= MISS_ENTRIES)
          error($sformatf("miss at %0d for %011h found the miss table full", m.when, m.vpn));
        e = new();
        e.vpn = m.vpn;
        e.pasid = m.pasid;
        e.count = 0;
        e.states.push_back('{level: 0, pcount: 0});
        table_.push_back(e);
      end
      e.count++;
      e.miss_edges.push_back(m.when);
      // Invalidations taken one or two edges before the miss may or may not count it
      foreach (recent[j])
        if (recent[j].pasid == m.pasid && recent[j].when >= m.when - 2 && recent[j].when < m.when) begin
          extra.delete();
          foreach (e.states[i])
            extra.push_back(apply_poison(e.states[i], poison_level(e.vpn, recent[j].base, recent[j].size_log2), e.count));
          foreach (extra[i]) add_state(e.states, extra[i]);
        end
    endfunction

    function void process_inval(inval_rec r);
      foreach (table_[i]) if (table_[i].pasid == r.pasid) poison_states(table_[i], r);
      foreach (entries[i])
        if (entries[i].pasid == r.pasid && overlap(entries[i].full_base, entries[i].size_log2, r.base, r.size_log2))
          entries[i].guaranteed = 0;
      recent.push_back(r);
      while (recent.size() > 0 && recent[0].when < r.when - 4) void'(recent.pop_front());
    endfunction

    function void process_fill(fill_rec f);
      miss_entry e;
      int size;
      int outcome;
      longint miss_edge;
      poison_t next[$];
      inval_rec later[$];
      int index;
      e = find_entry(f.vpn, f.pasid);
      if (e == null) begin
        f.outcome = O_UNMATCHED;
        count_event(C_UNMATCHED, f.when, 1);
        return;
      end
      size = decode_size({5'b0, f.page}, f.s, 40);
      foreach (pending_invals[i])
        if (pending_invals[i].pasid == f.pasid && pending_invals[i].when <= f.when + 2)
          later.push_back(pending_invals[i]);
      outcome = 0;
      foreach (e.states[i]) begin
        poison_t s;
        s = e.states[i];
        // The check may see none, some or all of the invalidations of the next two edges
        for (int w = 0; w <= later.size(); w++) begin
          poison_t c;
          int o;
          c = s;
          for (int j = 0; j < w; j++)
            c = apply_poison(c, poison_level(e.vpn, later[j].base, later[j].size_log2), e.count);
          if (c.pcount > 0 && size >= c.level) o = O_POISONED;
          else if (!f.perm[0] && !f.perm[1]) o = O_FAILED;
          else o = O_WRITTEN;
          outcome |= o;
          if (c.pcount > 0) c.pcount--;
          if (c.pcount == 0) c.level = 0;
          add_state(next, c);
        end
      end
      e.states = next;
      e.count--;
      miss_edge = e.miss_edges.pop_front();
      if (e.count == 0) begin
        index = -1;
        foreach (table_[i]) if (table_[i] == e) index = i;
        table_.delete(index);
      end
      f.outcome = outcome;
      if (outcome & O_WRITTEN) count_event(C_WRITTEN, f.when, outcome == O_WRITTEN);
      if (outcome & O_POISONED) count_event(C_POISONED, f.when, outcome == O_POISONED);
      if (outcome & O_FAILED) count_event(C_FAILED, f.when, outcome == O_FAILED);
      if (outcome & O_WRITTEN) make_entry(f, size, miss_edge, outcome == O_WRITTEN);
    endfunction

    // Apply every event up to edge upto: misses, then invalidations, then fills of each edge
    function void advance(longint upto);
      for (longint e = processed + 1; e <= upto; e++) begin
        while (pending_misses.size() > 0 && pending_misses[0].when <= e) process_miss(pending_misses.pop_front());
        while (pending_invals.size() > 0 && pending_invals[0].when <= e) process_inval(pending_invals.pop_front());
        while (pending_fills.size() > 0 && pending_fills[0].when <= e) process_fill(pending_fills.pop_front());
        in_use_history[e & 15] = table_.size();
      end
      if (upto > processed) processed = upto;
      prune(upto);
    endfunction

    // Drop entries that no lookup can reach any more, every 64 edges
    function void prune(longint now);
      cached_entry keep[$];
      if (entries.size() < 256 || now % 64 != 0) return;
      foreach (entries[i])
        if (entries[i].dead_result > now - 16 && entries[i].dead_lookup > now - 16)
          keep.push_back(entries[i]);
      entries = keep;
      by_place.delete();
      foreach (entries[i]) by_place[place_of(entries[i])].push_back(entries[i]);
    endfunction

    // Registers

    function void counter_cleared(int c, longint start, longint ack);
      clear_lo[c] = start;
      clear_hi[c] = ack;
    endfunction

    function void counter_bounds(int c, longint start, longint ack, output longint low, output longint high);
      low = 0;
      high = 0;
      foreach (counter_events[i])
        if (counter_events[i].counter == c) begin
          longint e;
          e = counter_events[i].when;
          if (counter_events[i].sure && e - count_early(c) > clear_hi[c] && e + count_late(c) <= start) low++;
          if (e + count_late(c) > clear_lo[c] && e - count_early(c) <= ack) high++;
        end
    endfunction

    function int count_of(int c);
      int n;
      n = 0;
      foreach (counter_events[i]) if (counter_events[i].counter == c && counter_events[i].sure) n++;
      return n;
    endfunction

  endclass

endpackage
