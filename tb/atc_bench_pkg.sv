// Testbench helpers: random numbers, page table, encodings

package atc_bench_pkg;

  import atc_reference::*;

  // Own generator, so that a run repeats whatever seeds the simulator's
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 1;
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int n);
      if (n <= 1) return 0;
      return int'(next() % 64'(n));
    endfunction

    function int range(int lo, int hi);
      return lo + below(hi - lo + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Size-encoded fields

  function automatic bit [44:0] encode_range(vpn_t base, int log2, output bit s);
    bit [44:0] f;
    if (log2 <= 12) begin
      s = 0;
      return base;
    end
    s = 1;
    if (log2 >= 57) return '1;
    f = clear_below(base, log2);
    for (int i = 0; i < log2 - 13; i++) f[i] = 1;
    return f;
  endfunction

  function automatic bit [39:0] encode_page(ppn_t base, int log2, output bit s);
    bit [39:0] f;
    if (log2 <= 12) begin
      s = 0;
      return base;
    end
    s = 1;
    f = clear_page_below(base, log2);
    for (int i = 0; i < log2 - 13 && i < 40; i++) f[i] = 1;
    return f;
  endfunction

  function automatic va_t va_of(vpn_t vpn);
    return {vpn, 12'h000};
  endfunction

  // Build an address in the given bank by adjusting VA[17:16]
  function automatic va_t in_bank(va_t va, int bank);
    va_t r;
    r = va;
    r[17:16] = r[17:16] ^ 2'(bank_of(va) ^ bank);
    return r;
  endfunction

  // Translations that the host link answers with

  class mapping;
    pasid_t pasid;
    vpn_t   base;
    int     size_log2;
    ppn_t   pa_base;
    perm_t  perm;
    int     version;
  endclass

  class page_table;
    mapping maps[$];
    mapping overrides[$];

    function mapping add(pasid_t pasid, va_t va, int log2, ppn_t pa, perm_t perm);
      mapping m;
      m = new();
      m.pasid = pasid;
      m.size_log2 = log2;
      m.base = clear_below(va[56:12], log2);
      m.pa_base = clear_page_below(pa, log2);
      m.perm = perm;
      m.version = 0;
      maps.push_back(m);
      return m;
    endfunction

    // A per-page answer that wins over the regions, for deliberate conflicts
    function void override_page(pasid_t pasid, va_t va, int log2, ppn_t pa, perm_t perm);
      mapping m;
      m = new();
      m.pasid = pasid;
      m.size_log2 = log2;
      m.base = va[56:12];
      m.pa_base = clear_page_below(pa, log2);
      m.perm = perm;
      overrides.push_back(m);
    endfunction

    function void clear();
      maps.delete();
      overrides.delete();
    endfunction

    function mapping find(pasid_t pasid, vpn_t vpn);
      foreach (overrides[i])
        if (overrides[i].pasid == pasid && overrides[i].base == vpn) return overrides[i];
      foreach (maps[i])
        if (maps[i].pasid == pasid && clear_below(vpn ^ maps[i].base, maps[i].size_log2) == '0) return maps[i];
      return null;
    endfunction

    // Answer for one missed page: size, physical base and permissions
    function void translate(pasid_t pasid, vpn_t vpn, output int log2, output ppn_t pa, output perm_t perm);
      mapping m;
      bit [63:0] h;
      m = find(pasid, vpn);
      if (m != null) begin
        log2 = m.size_log2;
        pa = m.pa_base;
        perm = m.perm;
        return;
      end
      h = {19'h0, vpn} * 64'h9e37_79b9_7f4a_7c15 ^ {44'h0, pasid};
      log2 = 12;
      pa = h[51:12];
      perm = {h[5:2], 2'b11};
    endfunction
  endclass

endpackage
