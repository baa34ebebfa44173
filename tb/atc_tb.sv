// Address translation cache testbench

`timescale 1ns/1ps

module atc_tb;

  import atc_reference::*;
  import atc_bench_pkg::*;

  // Registers of the register port
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_LOOKUPS = 12'h010;
  localparam bit [11:0] REG_LOOKUP_STALLS = 12'h034;
  localparam bit [11:0] REG_LAST = REG_LOOKUP_STALLS;
  localparam int RESET_CYCLES = 12;
  localparam int ACK_TIMEOUT = 64;

  localparam pasid_t PASID_A = 20'h0_0a11;
  localparam pasid_t PASID_B = 20'h0_0b22;
  localparam pasid_t PASID_C = 20'h0_0c33;
  localparam pasid_t PASID_D = 20'h8_0d44;

  // Clock

  real period_ns = 0.943;
  real phase_high;
  real phase_low;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    phase_high = $floor(period_ns * 500.0) / 1000.0;
    phase_low = period_ns - phase_high;
  end

  always begin
    #(phase_low);
    clk = 1'b1;
    #(phase_high);
    clk = 1'b0;
  end

  // Design under test

  logic        rst_n = 1'b0;
  logic        lookup_valid = 1'b0;
  logic        lookup_ready;
  logic [56:0] lookup_addr = '0;
  logic [19:0] lookup_pasid = '0;
  logic [11:0] lookup_id = '0;
  logic        result_valid;
  logic        result_hit;
  logic [11:0] result_id;
  logic [56:0] result_addr;
  logic [19:0] result_pasid;
  logic [39:0] result_page;
  logic [5:0]  result_perm;
  logic        inval_valid = 1'b0;
  logic        inval_ready;
  logic [44:0] inval_addr = '0;
  logic        inval_s = 1'b0;
  logic [19:0] inval_pasid = '0;
  logic [4:0]  inval_itag = '0;
  logic        inval_local = 1'b0;
  logic        cpl_valid;
  logic        cpl_ready = 1'b0;
  logic [31:0] cpl_itag_vector;
  logic        cpl_local;
  logic        fill_valid = 1'b0;
  logic        fill_ready;
  logic [44:0] fill_addr = '0;
  logic [19:0] fill_pasid = '0;
  logic [39:0] fill_page = '0;
  logic        fill_s = 1'b0;
  logic [5:0]  fill_perm = '0;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  atc_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .lookup_valid    (lookup_valid),
    .lookup_ready    (lookup_ready),
    .lookup_addr     (lookup_addr),
    .lookup_pasid    (lookup_pasid),
    .lookup_id       (lookup_id),
    .result_valid    (result_valid),
    .result_hit      (result_hit),
    .result_id       (result_id),
    .result_addr     (result_addr),
    .result_pasid    (result_pasid),
    .result_page     (result_page),
    .result_perm     (result_perm),
    .inval_valid     (inval_valid),
    .inval_ready     (inval_ready),
    .inval_addr      (inval_addr),
    .inval_s         (inval_s),
    .inval_pasid     (inval_pasid),
    .inval_itag      (inval_itag),
    .inval_local     (inval_local),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_itag_vector (cpl_itag_vector),
    .cpl_local       (cpl_local),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_addr       (fill_addr),
    .fill_pasid      (fill_pasid),
    .fill_page       (fill_page),
    .fill_s          (fill_s),
    .fill_perm       (fill_perm),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // A second bank, driven through its partition ports

  logic        direct_clock_on = 1'b0;
  logic        direct_clk;
  logic        direct_rst_n = 1'b0;
  logic        direct_req_valid = 1'b0;
  logic        direct_req_fill = 1'b0;
  logic [44:0] direct_req_vpn = '0;
  logic [19:0] direct_req_pasid = '0;
  logic [4:0]  direct_fill_size = '0;
  logic [39:0] direct_fill_ppn = '0;
  logic [5:0]  direct_fill_perm = '0;
  logic        direct_rsp_valid;
  logic        direct_rsp_hit;
  logic [39:0] direct_rsp_ppn;
  logic [5:0]  direct_rsp_perm;
  logic        direct_sweep_load = 1'b0;
  logic [1:0]  direct_sweep_index = '0;
  logic [44:0] direct_sweep_base = '0;
  logic [5:0]  direct_sweep_size = '0;
  logic [19:0] direct_sweep_pasid = '0;
  logic        direct_sweep_start = 1'b0;
  logic        direct_sweep_done;
  logic        direct_clear_all = 1'b0;
  logic [7:0]  direct_scan_out;

  // Clock the bank only while a case drives it, so that the other runs do not simulate it.
  // The enable changes at the falling edge, so the gated clock has no glitch.
  assign direct_clk = clk & direct_clock_on;

  atc_bank direct_bank (
    .clk         (direct_clk),
    .rst_n       (direct_rst_n),
    .req_valid   (direct_req_valid),
    .req_fill    (direct_req_fill),
    .req_vpn     (direct_req_vpn),
    .req_pasid   (direct_req_pasid),
    .fill_size   (direct_fill_size),
    .fill_ppn    (direct_fill_ppn),
    .fill_perm   (direct_fill_perm),
    .rsp_valid   (direct_rsp_valid),
    .rsp_hit     (direct_rsp_hit),
    .rsp_ppn     (direct_rsp_ppn),
    .rsp_perm    (direct_rsp_perm),
    .sweep_load  (direct_sweep_load),
    .sweep_index (direct_sweep_index),
    .sweep_base  (direct_sweep_base),
    .sweep_size  (direct_sweep_size),
    .sweep_pasid (direct_sweep_pasid),
    .sweep_start (direct_sweep_start),
    .sweep_done  (direct_sweep_done),
    .clear_all   (direct_clear_all),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (direct_scan_out)
  );

  // Bench state

  typedef struct {
    va_t    addr;
    pasid_t pasid;
    longint at;
    int     seq;
    bit     dummy;
  } lookup_item_t;

  typedef struct {
    bit [44:0] addr;
    bit        s;
    pasid_t    pasid;
    bit [4:0]  itag;
    bit        is_local;
    longint    at;
    int        seq;
    bit        dummy;
  } inval_item_t;

  typedef struct {
    bit [44:0] addr;
    pasid_t    pasid;
    bit [39:0] page;
    bit        s;
    perm_t     perm;
    longint    at;
    int        seq;
    bit        dummy;
  } fill_item_t;

  typedef struct {
    longint accept;
    longint presented;
    bit     done;
    bit     hit;
    ppn_t   page;
    perm_t  perm;
  } lookup_log_t;

  typedef struct {
    vpn_t      vpn;
    pasid_t    pasid;
    longint    send_at;
    bit [39:0] page;
    bit        s;
    perm_t     perm;
  } host_miss_t;

  typedef struct {
    pasid_t pasid;
    vpn_t   base;
    int     log2;
    int     seq;
  } held_range_t;

  typedef struct {
    mapping map;
    ppn_t   pa;
    perm_t  perm;
    bit     hold;
  } remap_t;

  typedef struct {
    bit     fill;
    vpn_t   vpn;
    pasid_t pasid;
    int     log2;
    ppn_t   ppn;
    perm_t  perm;
  } direct_request_t;

  typedef struct {
    int     index;
    vpn_t   base;
    int     log2;
    pasid_t pasid;
  } direct_range_t;

  typedef struct {
    bit     hit;
    ppn_t   ppn;
    perm_t  perm;
  } direct_result_t;

  atc_model    model;
  page_table   pt;
  prng         rng;
  string       test_name = "workload";
  int          seed = 1;
  longint      max_cycles = 100000;

  longint      now = 0;
  int          errors = 0;
  event        tick;

  lookup_item_t lookup_queue[$];
  inval_item_t  inval_queue[$];
  fill_item_t   fill_queue[$];
  lookup_log_t  lookup_log[int];
  longint       inval_accept[int];
  longint       inval_done[int];
  remap_t       inval_remap[int];
  longint       fill_accept[int];
  int           fill_model_seq[int];
  int           lookup_count = 0;
  int           inval_count = 0;
  int           fill_count = 0;
  bit [31:0]    itag_busy = '0;
  int           last_local = -8;

  host_miss_t   host_misses[$];
  held_range_t  held_ranges[$];
  int           host_fill_of[vpn_t];
  bit           host_on = 1'b1;
  bit           host_hold = 1'b0;
  int           host_delay_min = 4;
  int           host_delay_max = 20;

  // 0: always ready, 1: random, 2: held low
  int           cpl_mode = 0;
  int           cpl_percent = 70;
  bit           cpl_seen = 1'b0;
  bit [31:0]    cpl_vector_seen = '0;
  bit           cpl_local_seen = 1'b0;
  longint       cpl_taken_edge = -1;
  longint       cpl_high_since = -1;
  longint       cpl_low_since = 0;
  int           completions = 0;

  // Reset: edges R (first sampled low) and X (first sampled high)
  bit           rst_drive = 1'b0;
  longint       reset_edge = 1;
  longint       release_edge = NEVER;
  longint       check_low_from = 5;
  bit           hold_in_reset = 1'b0;
  int           reset_junk = 0;
  int           resets = 0;

  // Register port
  bit           reg_busy = 1'b0;
  bit           reg_op_write = 1'b0;
  bit [11:0]    reg_op_addr = '0;
  bit [31:0]    reg_op_data = '0;
  longint       reg_op_at = 0;
  int           reg_op_hold = 0;
  int           reg_state = 0;
  longint       reg_start = 0;
  longint       reg_ack_edge = 0;
  longint       reg_drop_edge = 0;
  bit [31:0]    reg_read_value = '0;
  bit           reg_dropped = 1'b0;
  int           reg_hold_left = 0;
  int           acks_on_time = 0;
  int           flush_acks_on_time = 0;

  // Flushes, and the traffic in flight from the request to the acknowledge
  bit           flush_open = 1'b0;
  bit [2:0]     flush_traffic = '0;
  int           flushes = 0;
  int           flushes_with[3] = '{0, 0, 0};
  int           flushes_with_all = 0;

  // Observations and figures
  bit           expect_lookup_ready = 1'b0;
  longint       lookup_ready_low = 0;
  longint       lookup_ready_run = 0;
  longint       fill_ready_run = 0;
  longint       fill_check_edge = -1;
  longint       last_table_event = 0;
  longint       last_inval_event = 0;
  longint       max_latency = 0;
  longint       last_accept[3] = '{0, 0, 0};
  longint       accepted_lookups = 0;
  int           queued_before = 0;
  bit           fill_ready_before = 1'b0;
  longint       fill_ready_rise = -1;

  // Lookups offered and refused, as LOOKUP_STALLS counts them (from X+3 after each reset)
  longint       stall_edges = 0;
  longint       stall_log[$];
  longint       refused_in_reset = 0;
  longint       refused_at_reset = 0;
  int           stall_reads = 0;
  int           stall_reads_nonzero = 0;
  int           stall_clears = 0;

  // Results presented, for the hit share
  longint       results_seen = 0;
  longint       results_hit = 0;

  // The second bank's traffic, by the edge at which its input register loads it
  direct_request_t direct_requests[longint];
  direct_range_t   direct_ranges[longint];
  longint          direct_start = NEVER;
  bit              direct_in_reset = 1'b0;
  bit              direct_live = 1'b0;
  direct_result_t  direct_results[longint];
  longint          direct_done[$];

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    // The pages run drives every set of every bank through long fill sequences
    if (test_name == "pages") max_cycles = 250000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    model = new();
    pt = new();
    rng = new(64'(seed) * 64'd1000003 + 64'd17);
  end

  // Reporting

  function automatic void fail(string text);
    errors++;
    $display("ERROR [%0d] %s: %s", now, test_name, text);
    if (errors >= 20) begin
      $display("%0d errors, stopping", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s: %s", now, test_name, text);
  endfunction

  function automatic bit in_reset_window();
    return now >= check_low_from && now < release_edge;
  endfunction

  function automatic bit out_of_reset();
    return release_edge != NEVER && now >= release_edge + 3;
  endfunction

  // Host link: answer each miss in order per page

  function automatic void host_capture(va_t addr, pasid_t pasid);
    host_miss_t m;
    int log2;
    ppn_t pa;
    perm_t perm;
    bit s;
    pt.translate(pasid, addr[56:12], log2, pa, perm);
    m.vpn = addr[56:12];
    m.pasid = pasid;
    m.send_at = now + 1 + rng.range(host_delay_min, host_delay_max);
    m.page = encode_page(pa, log2, s);
    m.s = s;
    m.perm = perm;
    host_misses.push_back(m);
  endfunction

  function automatic bit host_held(host_miss_t m);
    foreach (held_ranges[i])
      if (held_ranges[i].pasid == m.pasid && overlap(m.vpn, 12, held_ranges[i].base, held_ranges[i].log2))
        return 1;
    return 0;
  endfunction

  function automatic void host_send();
    fill_item_t f;
    bit older;
    if (!host_on || host_hold || fill_queue.size() > 0) return;
    foreach (host_misses[i]) begin
      older = 0;
      for (int j = 0; j < i; j++)
        if (host_misses[j].vpn == host_misses[i].vpn && host_misses[j].pasid == host_misses[i].pasid) older = 1;
      if (!older && host_misses[i].send_at <= now + 1 && !host_held(host_misses[i])) begin
        f.addr = host_misses[i].vpn;
        f.pasid = host_misses[i].pasid;
        f.page = host_misses[i].page;
        f.s = host_misses[i].s;
        f.perm = host_misses[i].perm;
        f.at = 0;
        f.seq = fill_count++;
        f.dummy = 0;
        fill_queue.push_back(f);
        host_fill_of[f.addr] = f.seq;
        host_misses.delete(i);
        return;
      end
    end
  endfunction

  // Take the host's answer to a miss, to send it at a chosen edge
  function automatic int host_take(va_t addr, pasid_t pasid, longint at);
    fill_item_t f;
    foreach (host_misses[i])
      if (host_misses[i].vpn == addr[56:12] && host_misses[i].pasid == pasid) begin
        f.addr = host_misses[i].vpn;
        f.pasid = pasid;
        f.page = host_misses[i].page;
        f.s = host_misses[i].s;
        f.perm = host_misses[i].perm;
        f.at = at;
        f.seq = fill_count++;
        f.dummy = 0;
        fill_queue.push_back(f);
        host_misses.delete(i);
        return f.seq;
      end
    fail($sformatf("bench: no pending miss for %015h", addr));
    return -1;
  endfunction

  // Observe every output after each rising edge

  // Data outputs may keep their last values at R+1 and are zero from R+2
  function automatic void check_reset_outputs();
    if (lookup_ready || result_valid || inval_ready || cpl_valid || fill_ready || reg_ack)
      fail($sformatf("output high in reset (R at %0d): ready %b%b%b result %b cpl %b ack %b",
                     reset_edge, lookup_ready, inval_ready, fill_ready, result_valid, cpl_valid, reg_ack));
    if (now > check_low_from && (result_hit || result_id != 0 || result_addr != 0 || result_pasid != 0
        || result_page != 0 || result_perm != 0 || cpl_itag_vector != 0 || cpl_local || reg_rdata != 0))
      fail($sformatf("data output not zero in reset (R at %0d): result %b %03h %015h %05h %010h %02h cpl %08h %b rdata %08h",
                     reset_edge, result_hit, result_id, result_addr, result_pasid, result_page, result_perm,
                     cpl_itag_vector, cpl_local, reg_rdata));
  endfunction

  // Idle result and completion outputs are zero
  function automatic void check_idle_outputs();
    if (!result_valid && (result_hit || result_id != 0 || result_addr != 0 || result_pasid != 0
        || result_page != 0 || result_perm != 0))
      fail($sformatf("result outputs not zero while result_valid is low: %b %03h %015h %05h %010h %02h",
                     result_hit, result_id, result_addr, result_pasid, result_page, result_perm));
    if (!cpl_valid && model.outstanding.size() == 0 && (cpl_itag_vector != 0 || cpl_local))
      fail($sformatf("completion outputs %08h %b with no invalidation outstanding", cpl_itag_vector, cpl_local));
  endfunction

  function automatic void observe_results();
    lookup_t l;
    if (result_valid) begin
      l = model.check_result(now, result_hit, result_id, result_addr, result_pasid, result_page, result_perm);
      results_seen++;
      if (result_hit) results_hit++;
      if (l.seq >= 0) begin
        lookup_log[l.seq].done = 1;
        lookup_log[l.seq].presented = now;
        lookup_log[l.seq].hit = result_hit;
        lookup_log[l.seq].page = result_page;
        lookup_log[l.seq].perm = result_perm;
        if (now + 1 - l.accept > max_latency) max_latency = now + 1 - l.accept;
        if (!result_hit) begin
          host_capture(result_addr, result_pasid);
          last_table_event = now;
        end
      end
    end
    while (model.result_due(now)) begin
      l = model.expected.pop_front();
      fail($sformatf("no result for lookup %015h accepted at %0d", l.addr, l.accept));
      if (l.seq >= 0) lookup_log[l.seq].done = 1;
    end
  endfunction

  function automatic void observe_completion();
    if (cpl_valid) begin
      if (cpl_high_since < 0) cpl_high_since = now;
      if (cpl_taken_edge == now)
        fail("completion presented again in the cycle after it was taken");
      if (!cpl_seen) begin
        cpl_seen = 1;
        cpl_vector_seen = cpl_itag_vector;
        cpl_local_seen = cpl_local;
        completions++;
        model.completion_presented(now, cpl_itag_vector, cpl_local);
        foreach (model.finished[i])
          if (model.finished[i].presented == now) begin
            inval_done[model.finished[i].seq] = now;
            if (!model.finished[i].is_local) itag_busy[model.finished[i].itag] = 1'b0;
            for (int j = held_ranges.size() - 1; j >= 0; j--)
              if (held_ranges[j].seq == model.finished[i].seq) held_ranges.delete(j);
          end
      end else if (cpl_itag_vector != cpl_vector_seen || cpl_local != cpl_local_seen)
        fail($sformatf("completion changed from %08h/%b to %08h/%b low_before it was taken",
                       cpl_vector_seen, cpl_local_seen, cpl_itag_vector, cpl_local));
    end else begin
      if (cpl_high_since >= 0) cpl_low_since = now;
      cpl_high_since = -1;
      if (cpl_seen) fail("cpl_valid fell low_before cpl_ready was high");
      cpl_seen = 0;
    end
  endfunction

  function automatic void observe_readies();
    int upper;
    if (!lookup_ready) lookup_ready_low++;
    lookup_ready_run = lookup_ready ? 0 : lookup_ready_run + 1;
    fill_ready_run = fill_ready ? 0 : fill_ready_run + 1;
    if (lookup_ready_run == 2000) fail("lookup_ready low for 2000 cycles");
    if (fill_ready_run == 300) fail("fill_ready low for 300 cycles");
    if (expect_lookup_ready && !lookup_ready) fail("lookup_ready low under spread lookups with no fill");
    if (now == release_edge + 3 && !((lookup_ready || last_accept[0] > release_edge)
                                     && (inval_ready || last_accept[1] > release_edge)
                                     && (fill_ready || last_accept[2] > release_edge)))
      fail($sformatf("readies %b%b%b at X+4 after the reset released at %0d",
                     lookup_ready, inval_ready, fill_ready, release_edge));
    if (now == fill_check_edge && fill_ready) fail("fill_ready high in the cycle after a fill was accepted");
    if (now > fill_check_edge && fill_check_edge >= 0 && fill_ready) begin
      model.fill_done(now);
      fill_check_edge = -1;
    end
    if (fill_ready && !fill_ready_before) fill_ready_rise = now;
    fill_ready_before = fill_ready;
    upper = model.outstanding.size();
    if (out_of_reset() && upper < QUEUE_DEPTH && queued_before < QUEUE_DEPTH && !inval_ready)
      fail($sformatf("inval_ready low with at most %0d invalidations queued", upper));
    queued_before = upper;
  endfunction

  // Register port: four-phase handshake

  function automatic int counter_of(bit [11:0] addr);
    int word;
    word = int'(addr[11:2]);
    if (word >= 4 && word <= 13) return word - 4;
    return -1;
  endfunction

  function automatic void check_status(bit [31:0] value);
    bit quiet_queue;
    bit cpl_steady;
    bit idle_front;
    cpl_steady = cpl_high_since >= 0 && cpl_high_since <= reg_start - 2 && model.maybe_done_count() == 0;
    quiet_queue = last_inval_event < reg_start - 8;
    idle_front = model.outstanding.size() == 0 && cpl_high_since < 0 && cpl_low_since < reg_start - 12 && quiet_queue;
    if (cpl_steady && !value[1]) fail($sformatf("STATUS %08h: completion waiting not shown", value));
    if (cpl_steady && value[0]) fail($sformatf("STATUS %08h: pass running while a completion waits", value));
    if (cpl_high_since < 0 && cpl_low_since < reg_start - 4 && value[1])
      fail($sformatf("STATUS %08h: completion waiting with none presented", value));
    if (cpl_steady && quiet_queue && value[13:8] != 6'(model.outstanding.size()))
      fail($sformatf("STATUS %08h: %0d queued, expected %0d", value, value[13:8], model.outstanding.size()));
    if (idle_front && value[13:0] != 0)
      fail($sformatf("STATUS %08h: front end not idle with nothing queued", value));
    if (last_table_event < reg_start - 10 && model.pending_misses.size() == 0 && model.pending_fills.size() == 0
        && value[21:16] != 6'(model.table_.size()))
      fail($sformatf("STATUS %08h: %0d miss-table entries in use, expected %0d", value, value[21:16], model.table_.size()));
  endfunction

  function automatic void check_read(bit [11:0] addr, bit [31:0] value);
    int c;
    longint low;
    longint high;
    c = counter_of(addr);
    if (c >= 0) begin
      model.counter_bounds(c, reg_start, reg_ack_edge, low, high);
      if (!counter_in_range(value, low, high))
        fail($sformatf("counter at %03h reads %0d, expected %0d to %0d", addr, value, low, high));
      if (c == C_STALLS) begin
        stall_reads++;
        if (value != 0) stall_reads_nonzero++;
      end
      return;
    end
    case (addr[11:2])
      10'd0: if (value != ID_VALUE) fail($sformatf("ID reads %08h", value));
      10'd1: if (value[0]) fail($sformatf("CONTROL reads %08h with FLUSH set", value));
      10'd2: check_status(value);
      default: if (value != 0) fail($sformatf("unmapped address %03h reads %08h", addr, value));
    endcase
  endfunction

  function automatic void apply_write(bit [11:0] addr, bit [31:0] data);
    int c;
    c = counter_of(addr);
    if (c == C_STALLS) stall_clears++;
    if (c >= 0) model.counter_cleared(c, reg_start, reg_ack_edge);
    else if (is_flush(1, addr, data)) model.flush(reg_start, reg_ack_edge);
  endfunction

  // Note a lookup awaiting its result, a fill before its slot and an invalidation not yet completed
  function automatic void observe_flush();
    if (!flush_open) return;
    flush_traffic[0] |= model.expected.size() > 0;
    flush_traffic[1] |= model.awaiting_done.size() > 0;
    flush_traffic[2] |= model.outstanding.size() > 0;
    if (reg_state == 1) return;
    flush_open = 0;
    flushes++;
    for (int k = 0; k < 3; k++) if (flush_traffic[k]) flushes_with[k]++;
    if (flush_traffic == 3'b111) flushes_with_all++;
  endfunction

  function automatic void observe_register();
    longint due;
    bit flush;
    if (reg_ack && reg_state != 1 && reg_state != 2 && reg_state != 3)
      fail("reg_ack high with no request");
    if (reg_rdata != 0 && !(reg_ack && !reg_op_write && reg_state >= 1 && reg_state <= 3))
      fail($sformatf("reg_rdata %08h outside a read acknowledge", reg_rdata));
    flush = is_flush(reg_op_write, reg_op_addr, reg_op_data);
    due = reg_start + ack_delay(reg_op_write, reg_op_addr, reg_op_data);
    case (reg_state)
      1: begin
        if (reg_ack) begin
          if (now != due)
            fail($sformatf("reg_ack for the %s at %03h rose at E+%0d, expected E+%0d (E = %0d)",
                           flush ? "flush" : reg_op_write ? "write" : "read", reg_op_addr, now - reg_start,
                           due - reg_start, reg_start));
          else if (flush) flush_acks_on_time++;
          else acks_on_time++;
          reg_ack_edge = now;
          reg_read_value = reg_rdata;
          if (reg_op_write) apply_write(reg_op_addr, reg_op_data);
          else check_read(reg_op_addr, reg_rdata);
          reg_state = 2;
          reg_hold_left = reg_op_hold;
        end else if (now == due) begin
          fail($sformatf("no reg_ack at E+%0d for the %s at %03h (E = %0d)", due - reg_start,
                         flush ? "flush" : reg_op_write ? "write" : "read", reg_op_addr, reg_start));
        end else if (reg_start > 0 && now - reg_start > ACK_TIMEOUT) begin
          fail($sformatf("no reg_ack for the request at %03h", reg_op_addr));
          reg_state = 0;
          reg_busy = 0;
        end
      end
      2: begin
        if (!reg_ack) fail("reg_ack fell while reg_req was still high");
        if (!reg_op_write && reg_rdata != reg_read_value) fail("reg_rdata changed during the acknowledge");
      end
      3: begin
        if (!reg_ack) begin
          reg_state = 0;
          reg_busy = 0;
        end else begin
          if (!reg_op_write && reg_rdata != reg_read_value) fail("reg_rdata changed during the acknowledge");
          if (now - reg_drop_edge > 8) begin
            fail("reg_ack still high 8 cycles after reg_req fell");
            reg_state = 0;
            reg_busy = 0;
          end
        end
      end
      default: ;
    endcase
  endfunction

  // Drive every input for the next rising edge

  function automatic void drive_lookup();
    lookup_item_t item;
    if (lookup_queue.size() > 0 && lookup_queue[0].at <= now + 1) begin
      item = lookup_queue[0];
      lookup_valid = 1'b1;
      lookup_addr = item.addr;
      lookup_pasid = item.pasid;
      lookup_id = 12'(item.seq);
      if (lookup_ready && !in_reset_window()) begin
        void'(lookup_queue.pop_front());
        if (out_of_reset() && now >= 4 && model.in_use_at(now - 2) >= MISS_ENTRIES - MISS_FREE_MIN + 1
            && model.in_use_at(now - 3) >= MISS_ENTRIES - MISS_FREE_MIN + 1)
          fail($sformatf("lookup accepted with %0d miss-table entries in use", model.in_use_at(now - 2)));
        if (!item.dummy) begin
          lookup_log[item.seq].accept = now + 1;
          lookup_log[item.seq].done = 0;
        end
        model.lookup_accepted(now + 1, item.addr, item.pasid, 12'(item.seq), item.dummy ? -1 : item.seq);
        last_accept[0] = now + 1;
        accepted_lookups++;
      end
    end else begin
      lookup_valid = reset_junk > 0;
      lookup_addr = 57'(rng.next());
      lookup_pasid = 20'(rng.next());
      lookup_id = 12'(rng.next());
    end
  endfunction

  // A lookup offered at the next edge with lookup_ready low there is a stall, counted from X+3 after a
  // reset. One at edge R is discarded with the reset, and R+1 to X+2 are not counted.
  function automatic void note_stall();
    if (!lookup_valid || lookup_ready) return;
    if (release_edge == NEVER || now + 1 < release_edge + 3) begin
      refused_in_reset++;
      if (now + 1 == reset_edge) refused_at_reset++;
      return;
    end
    model.lookup_stalled(now + 1);
    stall_edges++;
    stall_log.push_back(now + 1);
    while (stall_log.size() > 4096) void'(stall_log.pop_front());
  endfunction

  // Stalls that the bench saw at edges from lo to hi
  function automatic int stalls_between(longint lo, longint hi);
    int n;
    n = 0;
    foreach (stall_log[i]) if (stall_log[i] >= lo && stall_log[i] <= hi) n++;
    return n;
  endfunction

  function automatic void drive_inval();
    inval_item_t item;
    if (inval_queue.size() > 0 && inval_queue[0].at <= now + 1) begin
      item = inval_queue[0];
      inval_valid = 1'b1;
      inval_addr = item.addr;
      inval_s = item.s;
      inval_pasid = item.pasid;
      inval_itag = item.itag;
      inval_local = item.is_local;
      if (inval_ready && !in_reset_window()) begin
        void'(inval_queue.pop_front());
        model.inval_accepted(now + 1, item.addr, item.s, item.pasid, item.itag, item.is_local, item.seq);
        inval_accept[item.seq] = now + 1;
        last_accept[1] = now + 1;
        last_inval_event = now + 1;
        if (inval_remap.exists(item.seq)) begin
          remap_t r;
          r = inval_remap[item.seq];
          if (r.map != null) begin
            r.map.pa_base = clear_page_below(r.pa, r.map.size_log2);
            r.map.perm = r.perm;
            r.map.version++;
          end
          if (r.hold) held_ranges.push_back('{pasid: item.pasid, base: clear_below(item.addr, decode_size(item.addr, item.s, 45)),
                                             log2: decode_size(item.addr, item.s, 45), seq: item.seq});
        end
      end
    end else begin
      inval_valid = reset_junk > 0;
      inval_addr = 45'(rng.next());
      inval_s = rng.next() & 1;
      inval_pasid = 20'(rng.next());
      inval_itag = 5'(rng.next());
      inval_local = rng.next() & 1;
    end
  endfunction

  function automatic void drive_fill();
    fill_item_t item;
    host_send();
    if (fill_queue.size() > 0 && fill_queue[0].at <= now + 1) begin
      item = fill_queue[0];
      fill_valid = 1'b1;
      fill_addr = item.addr;
      fill_pasid = item.pasid;
      fill_page = item.page;
      fill_s = item.s;
      fill_perm = item.perm;
      if (fill_ready && !in_reset_window()) begin
        void'(fill_queue.pop_front());
        fill_model_seq[item.seq] = model.fill_accepted(now + 1, item.addr, item.pasid, item.page, item.s, item.perm);
        fill_accept[item.seq] = now + 1;
        last_accept[2] = now + 1;
        fill_check_edge = now + 1;
        last_table_event = now + 1;
      end
    end else begin
      fill_valid = reset_junk > 0;
      fill_addr = 45'(rng.next());
      fill_pasid = 20'(rng.next());
      fill_page = 40'(rng.next());
      fill_s = rng.next() & 1;
      fill_perm = 6'(rng.next());
    end
  endfunction

  function automatic void drive_completion();
    case (cpl_mode)
      0: cpl_ready = 1'b1;
      1: cpl_ready = rng.chance(cpl_percent);
      default: cpl_ready = 1'b0;
    endcase
    if (cpl_ready && cpl_valid && !in_reset_window()) begin
      model.completion_taken(now + 1);
      cpl_seen = 0;
      cpl_taken_edge = now + 1;
    end
  endfunction

  function automatic void drive_register();
    case (reg_state)
      0: begin
        if (reg_busy && reg_op_at <= now + 1) begin
          reg_req = 1'b1;
          reg_write = reg_op_write;
          reg_addr = reg_op_addr;
          reg_wdata = reg_op_data;
          reg_start = now + 1;
          reg_state = 1;
          if (is_flush(reg_op_write, reg_op_addr, reg_op_data)) begin
            model.flush_requested(now + 1);
            flush_open = 1;
            flush_traffic = '0;
          end
        end else begin
          reg_req = reset_junk > 0;
          reg_write = rng.next() & 1;
          reg_addr = 12'(rng.next());
          reg_wdata = 32'(rng.next());
        end
      end
      2: begin
        if (reg_hold_left > 0) reg_hold_left--;
        else begin
          reg_req = 1'b0;
          reg_drop_edge = now + 1;
          reg_state = 3;
        end
      end
      default: ;
    endcase
  endfunction

  // Second bank: check each result three edges after its lookup, and drive the next edge's inputs
  function automatic void observe_direct();
    longint loaded;
    loaded = now - 3;
    if (!direct_live) return;
    if (direct_rsp_valid) begin
      if (!direct_requests.exists(loaded) || direct_requests[loaded].fill)
        fail($sformatf("bank: result at %0d with no lookup loaded at %0d", now, loaded));
      else direct_results[loaded] = '{hit: direct_rsp_hit, ppn: direct_rsp_ppn, perm: direct_rsp_perm};
      if (!direct_rsp_hit && (direct_rsp_ppn != 0 || direct_rsp_perm != 0))
        fail($sformatf("bank: miss at %0d carries page %010h perm %02h", now, direct_rsp_ppn, direct_rsp_perm));
    end else if (direct_requests.exists(loaded) && !direct_requests[loaded].fill) begin
      fail($sformatf("bank: no result at %0d for the lookup loaded at %0d", now, loaded));
    end
    if (direct_sweep_done) direct_done.push_back(now);
  endfunction

  function automatic void drive_direct();
    longint next;
    direct_request_t r;
    direct_range_t range;
    next = now + 1;
    direct_req_valid = direct_requests.exists(next);
    if (direct_req_valid) begin
      r = direct_requests[next];
      direct_req_fill = r.fill;
      direct_req_vpn = r.vpn;
      direct_req_pasid = r.pasid;
    end else begin
      direct_req_fill = rng.next() & 1;
      direct_req_vpn = 45'(rng.next());
      direct_req_pasid = 20'(rng.next());
    end
    if (direct_req_valid && r.fill) begin
      direct_fill_size = 5'(r.log2 - 12);
      direct_fill_ppn = r.ppn;
      direct_fill_perm = r.perm;
    end else begin
      direct_fill_size = 5'(rng.next());
      direct_fill_ppn = 40'(rng.next());
      direct_fill_perm = 6'(rng.next());
    end
    direct_sweep_load = direct_ranges.exists(next);
    if (direct_sweep_load) begin
      range = direct_ranges[next];
      direct_sweep_index = 2'(range.index);
      direct_sweep_base = clear_below(range.base, range.log2);
      direct_sweep_size = 6'(range.log2);
      direct_sweep_pasid = range.pasid;
    end else begin
      direct_sweep_index = 2'(rng.next());
      direct_sweep_base = 45'(rng.next());
      direct_sweep_size = 6'(rng.next());
      direct_sweep_pasid = 20'(rng.next());
    end
    direct_sweep_start = next == direct_start;
  endfunction

  function automatic void start_reset();
    lookup_item_t l;
    inval_item_t i;
    fill_item_t f;
    // Hold a transfer on every port across the first reset edge
    if (hold_in_reset) begin
      if (lookup_queue.size() == 0) begin
        l.addr = 57'(rng.next());
        l.pasid = PASID_D;
        l.at = 0;
        l.seq = lookup_count++;
        l.dummy = 1;
        lookup_queue.push_back(l);
      end
      if (inval_queue.size() == 0) begin
        i.addr = 45'(rng.next());
        i.s = 0;
        i.pasid = PASID_D;
        i.itag = 0;
        i.is_local = 1;
        i.at = 0;
        i.seq = inval_count++;
        i.dummy = 1;
        inval_queue.push_back(i);
      end
      if (fill_queue.size() == 0) begin
        f.addr = 45'(rng.next());
        f.pasid = PASID_D;
        f.page = 40'(rng.next());
        f.s = 0;
        f.perm = 6'h3;
        f.at = 0;
        f.seq = fill_count++;
        f.dummy = 1;
        fill_queue.push_back(f);
      end
      if (!reg_busy) begin
        reg_busy = 1;
        reg_op_write = 0;
        reg_op_addr = REG_LOOKUPS;
        reg_op_data = 0;
        reg_op_at = 0;
        reg_op_hold = 0;
      end
    end
  endfunction

  function automatic void apply_reset();
    // Everything taken at R or earlier is discarded
    model.reset_at(now + 1);
    lookup_queue.delete();
    inval_queue.delete();
    fill_queue.delete();
    host_misses.delete();
    held_ranges.delete();
    itag_busy = '0;
    cpl_seen = 0;
    cpl_high_since = -1;
    cpl_low_since = now;
    fill_check_edge = -1;
    if (reg_busy) reg_dropped = 1;
    reg_state = 4;
    stall_log.delete();
    flush_open = 0;
    reg_start = 0;
    reset_junk = hold_in_reset ? 2 : 0;
    queued_before = 0;
    resets++;
  endfunction

  function automatic void drive_reset();
    if (rst_n && !rst_drive) begin
      reset_edge = now + 1;
      check_low_from = now + 1;
      release_edge = NEVER;
    end
    if (!rst_n && rst_drive) release_edge = now + 1;
  endfunction

  always @(negedge clk) begin
    now = now + 1;

    // Observe
    if (in_reset_window()) check_reset_outputs();
    if (out_of_reset() || (release_edge != NEVER && now >= release_edge)) begin
      check_idle_outputs();
      observe_results();
      observe_completion();
      observe_register();
      observe_flush();
    end
    observe_readies();

    // Drive
    drive_reset();
    if (rst_n && !rst_drive) start_reset();
    drive_lookup();
    note_stall();
    drive_inval();
    drive_fill();
    drive_completion();
    if (direct_clock_on) begin
      observe_direct();
      drive_direct();
    end
    if (reg_state == 4) begin
      reg_req = reset_junk > 0 || (rst_n && !rst_drive);
      if (reset_junk == 0 && !(rst_n && !rst_drive)) begin
        reg_state = 0;
        if (reg_dropped) reg_busy = 0;
      end
    end else drive_register();
    if (rst_n && !rst_drive) apply_reset();
    else if (reset_junk > 0) reset_junk--;
    if (rst_drive) reset_junk = 0;
    rst_n = rst_drive;
    direct_rst_n = rst_drive & ~direct_in_reset;

    // Check
    model.advance(now - 1);
    while (model.errors.size() > 0) fail(model.errors.pop_front());
    if (now > max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      $display("BENCH FAIL");
      $finish;
    end
    -> tick;
  end

  // Sequence helpers

  task automatic cycles(int n);
    repeat (n) @(tick);
  endtask

  function automatic int push_lookup(va_t addr, pasid_t pasid, longint at = 0);
    lookup_item_t l;
    l.addr = addr;
    l.pasid = pasid;
    l.at = at;
    l.seq = lookup_count++;
    l.dummy = 0;
    lookup_log[l.seq] = '{accept: -1, presented: -1, done: 0, hit: 0, page: 0, perm: 0};
    lookup_queue.push_back(l);
    return l.seq;
  endfunction

  task automatic wait_lookup(int seq);
    while (!lookup_log[seq].done) @(tick);
  endtask

  task automatic expect_hit(va_t addr, pasid_t pasid, ppn_t page, perm_t perm, string what);
    int seq;
    seq = push_lookup(addr, pasid);
    wait_lookup(seq);
    if (!lookup_log[seq].hit || lookup_log[seq].page != page || lookup_log[seq].perm != perm)
      fail($sformatf("%s: %015h gave hit %b page %010h perm %02h, expected page %010h perm %02h", what, addr,
                     lookup_log[seq].hit, lookup_log[seq].page, lookup_log[seq].perm, page, perm));
  endtask

  task automatic expect_miss(va_t addr, pasid_t pasid, string what);
    int seq;
    seq = push_lookup(addr, pasid);
    wait_lookup(seq);
    if (lookup_log[seq].hit) fail($sformatf("%s: %015h hit page %010h, expected a miss", what, addr, lookup_log[seq].page));
  endtask

  task automatic look(va_t addr, pasid_t pasid, output bit hit, output ppn_t page);
    int seq;
    seq = push_lookup(addr, pasid);
    wait_lookup(seq);
    hit = lookup_log[seq].hit;
    page = lookup_log[seq].page;
  endtask

  function automatic int push_inval(va_t addr, int log2, pasid_t pasid, bit is_local = 0, longint at = 0);
    bit [44:0] field;
    bit s;
    field = encode_range(addr[56:12], log2, s);
    return push_inval_field(field, s, pasid, is_local, at);
  endfunction

  function automatic int push_inval_field(bit [44:0] field, bit s, pasid_t pasid, bit is_local = 0, longint at = 0);
    inval_item_t i;
    int itag;
    i.addr = field;
    i.s = s;
    i.pasid = pasid;
    // Keep local invalidations four apart, so that every completion names its pass exactly
    if (is_local && inval_count - last_local < PASS_MAX && itag_busy != '1) is_local = 0;
    if (is_local) last_local = inval_count;
    i.is_local = is_local;
    if (is_local) i.itag = 5'(rng.next());
    else begin
      itag = -1;
      for (int t = 0; t < 32 && itag < 0; t++) begin
        int c;
        c = (t + rng.below(32)) % 32;
        if (!itag_busy[c]) itag = c;
      end
      for (int t = 0; t < 32 && itag < 0; t++) if (!itag_busy[t]) itag = t;
      if (itag < 0) begin
        fail("bench ran out of ITags");
        itag = 0;
      end
      i.itag = 5'(itag);
      itag_busy[itag] = 1'b1;
    end
    i.at = at;
    i.seq = inval_count++;
    i.dummy = 0;
    inval_queue.push_back(i);
    return i.seq;
  endfunction

  task automatic wait_inval_done(int seq, int limit = 3000);
    int n;
    n = 0;
    while (!inval_done.exists(seq) && n < limit) begin
      @(tick);
      n++;
    end
    if (!inval_done.exists(seq)) fail($sformatf("no completion for invalidation %0d after %0d cycles", seq, limit));
  endtask

  function automatic int push_fill(va_t addr, pasid_t pasid, ppn_t pa, int log2, perm_t perm, longint at = 0);
    fill_item_t f;
    bit s;
    f.addr = addr[56:12];
    f.pasid = pasid;
    f.page = encode_page(pa, log2, s);
    f.s = s;
    f.perm = perm;
    f.at = at;
    f.seq = fill_count++;
    f.dummy = 0;
    fill_queue.push_back(f);
    return f.seq;
  endfunction

  task automatic wait_fill(int seq);
    while (!fill_accept.exists(seq)) @(tick);
  endtask

  function automatic int outcome_of(int seq);
    if (!fill_model_seq.exists(seq)) return 0;
    return model.fill_outcome(fill_model_seq[seq]);
  endfunction

  task automatic reg_access(bit write, bit [11:0] addr, bit [31:0] data, output bit [31:0] value, input longint at = 0);
    while (reg_busy) @(tick);
    reg_op_write = write;
    reg_op_addr = addr;
    reg_op_data = data;
    reg_op_at = at;
    reg_op_hold = rng.below(3);
    reg_dropped = 0;
    reg_busy = 1;
    while (reg_busy) @(tick);
    value = reg_dropped ? 32'hdead_dead : reg_read_value;
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] value);
    reg_access(0, addr, 0, value);
  endtask

  task automatic reg_write_word(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1, addr, data, unused);
  endtask

  task automatic read_all_registers();
    bit [31:0] value;
    for (int a = 0; a <= REG_LAST; a += 4) reg_read(12'(a), value);
  endtask

  task automatic flush_cache();
    reg_write_word(REG_CONTROL, 32'h1);
  endtask

  // Wait until nothing is in flight on any interface
  task automatic drain(int limit = 4000);
    int n;
    n = 0;
    while (n < limit && (lookup_queue.size() > 0 || model.expected.size() > 0 || host_misses.size() > 0
                         || fill_queue.size() > 0 || fill_check_edge >= 0 || inval_queue.size() > 0
                         || model.outstanding.size() > 0 || cpl_seen || reg_busy)) begin
      @(tick);
      n++;
    end
    if (n >= limit)
      fail($sformatf("interfaces did not drain: lookups %0d/%0d, host %0d, fills %0d/%0d, invalidations %0d/%0d, cpl %b, reg %b",
                     lookup_queue.size(), model.expected.size(), host_misses.size(), fill_queue.size(), fill_check_edge,
                     inval_queue.size(), model.outstanding.size(), cpl_seen, reg_busy));
    cycles(12);
  endtask

  task automatic reset_assert(bit hold);
    hold_in_reset = hold;
    rst_drive = 1'b0;
    @(tick);
  endtask

  task automatic reset_release();
    rst_drive = 1'b1;
    @(tick);
  endtask

  task automatic finish_run();
    drain();
    note($sformatf("%0d lookups, %0d fills, %0d invalidations, %0d completions, %0d resets",
                   accepted_lookups, fill_count, inval_count, completions, resets));
    note($sformatf("%0d register acknowledges at E+%0d, %0d flush acknowledges at E+%0d",
                   acks_on_time, ACK_DELAY, flush_acks_on_time, FLUSH_ACK_DELAY));
    note($sformatf("%0d flushes, in flight: lookups in %0d, fills in %0d, invalidations in %0d, all three in %0d",
                   flushes, flushes_with[0], flushes_with[1], flushes_with[2], flushes_with_all));
    note($sformatf("%0d lookup stalls counted, %0d lookups refused before X+3; LOOKUP_STALLS read %0d times (%0d not zero), cleared %0d times",
                   stall_edges, refused_in_reset, stall_reads, stall_reads_nonzero, stall_clears));
    $display("FIGURE latency_cycles %0d", max_latency);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Warm a translation: one lookup per bank it should sit in, then its fill
  task automatic warm(va_t addr, pasid_t pasid);
    int seq;
    seq = push_lookup(addr, pasid);
    wait_lookup(seq);
  endtask

  `include "atc_tests.svh"

  initial begin
    @(tick);
    cycles(RESET_CYCLES - 2);
    reset_release();
    cycles(4);
    note($sformatf("reset released at %0d, seed %0d", release_edge, seed));
    case (test_name)
      "workload": test_workload();
      "reset": test_reset();
      "races": test_races();
      "sweepfill": test_sweep_fill();
      "queue": test_queue();
      "misstable": test_misstable();
      "registers": test_registers();
      "pages": test_pages();
      "upgrade": test_upgrade();
      "stream": test_stream();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
