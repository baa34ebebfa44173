// Address translation cache top level

module atc_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lookup_valid,
  output logic        lookup_ready,
  input  logic [56:0] lookup_addr,
  input  logic [19:0] lookup_pasid,
  input  logic [11:0] lookup_id,

  output logic        result_valid,
  output logic        result_hit,
  output logic [11:0] result_id,
  output logic [56:0] result_addr,
  output logic [19:0] result_pasid,
  output logic [39:0] result_page,
  output logic [5:0]  result_perm,

  input  logic        inval_valid,
  output logic        inval_ready,
  input  logic [44:0] inval_addr,
  input  logic        inval_s,
  input  logic [19:0] inval_pasid,
  input  logic [4:0]  inval_itag,
  input  logic        inval_local,

  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [31:0] cpl_itag_vector,
  output logic        cpl_local,

  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [44:0] fill_addr,
  input  logic [19:0] fill_pasid,
  input  logic [39:0] fill_page,
  input  logic        fill_s,
  input  logic [5:0]  fill_perm,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic             rst_stage2_n;
  logic             rst_hold_n;

  logic             west_valid;
  logic             west_stall;
  logic [56:0]      west_addr;
  logic [19:0]      west_pasid;
  logic [11:0]      west_id;
  logic [1:0]       west_bank;

  logic [3:0]       req_valid;
  logic             req_fill;
  logic [44:0]      req_vpn;
  logic [19:0]      req_pasid;
  logic [4:0]       req_fill_size;
  logic [39:0]      req_fill_ppn;
  logic [5:0]       req_fill_perm;

  logic [3:0]       rsp_valid;
  logic [3:0]       rsp_hit;
  logic [3:0][39:0] rsp_ppn;
  logic [3:0][5:0]  rsp_perm;

  logic             ahead_valid;
  logic [44:0]      ahead_vpn;
  logic [19:0]      ahead_pasid;
  logic             context_valid;
  logic [56:0]      context_addr;
  logic [19:0]      context_pasid;
  logic [11:0]      context_id;
  logic             record_miss;
  logic [44:0]      record_vpn;
  logic [19:0]      record_pasid;

  logic             poison_valid;
  logic [44:0]      poison_base;
  logic [44:0]      poison_keep;
  logic [19:0]      poison_pasid;
  logic             guard_idle;
  logic             pass_hold;

  logic             write_request;
  logic [44:0]      write_vpn;
  logic [19:0]      write_pasid;
  logic [4:0]       write_size;
  logic [39:0]      write_ppn;
  logic [5:0]       write_perm;
  logic [1:0]       write_bank;
  logic             write_slot;
  logic             table_full;
  logic [5:0]       entries_in_use;

  logic             sweep_load;
  logic [1:0]       sweep_index;
  logic [44:0]      sweep_base;
  logic [5:0]       sweep_size;
  logic [19:0]      sweep_pasid;
  logic             sweep_start;
  logic [3:0]       sweep_done;
  logic             ranges_loaded;
  logic             pass_active;
  logic             sweep_force;
  logic             slot_busy;
  logic             clear_all;

  logic             pass_running;
  logic [5:0]       queued;
  logic             written_event;
  logic             poisoned_event;
  logic             unmatched_event;
  logic             failed_event;
  logic             inval_event;
  logic             completion_event;

  logic [3:0][7:0]  bank_scan_in;
  logic [3:0][7:0]  bank_scan_out;

  atc_reset_sync u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_stage2_n (rst_stage2_n),
    .rst_hold_n   (rst_hold_n)
  );

  // Lookup path
  atc_lookup_input u_lookup_input (
    .clk          (clk),
    .rst_n        (rst_hold_n),
    .lookup_valid (lookup_valid),
    .lookup_ready (lookup_ready),
    .lookup_addr  (lookup_addr),
    .lookup_pasid (lookup_pasid),
    .lookup_id    (lookup_id),
    .west_valid   (west_valid),
    .west_stall   (west_stall),
    .west_addr    (west_addr),
    .west_pasid   (west_pasid),
    .west_id      (west_id),
    .west_bank    (west_bank)
  );

  atc_request_bus u_request_bus (
    .clk           (clk),
    .rst_pin_n     (rst_n),
    .rst_hold_n    (rst_hold_n),
    .scan_en       (scan_en),
    .west_valid    (west_valid),
    .west_vpn      (west_addr[56:12]),
    .west_pasid    (west_pasid),
    .west_bank     (west_bank),
    .fill_write    (write_request),
    .fill_vpn      (write_vpn),
    .fill_pasid    (write_pasid),
    .fill_size     (write_size),
    .fill_ppn      (write_ppn),
    .fill_perm     (write_perm),
    .fill_bank     (write_bank),
    .fill_slot     (write_slot),
    .table_full    (table_full),
    .sweep_force   (sweep_force),
    .lookup_ready  (lookup_ready),
    .slot_busy     (slot_busy),
    .req_valid     (req_valid),
    .req_fill      (req_fill),
    .req_vpn       (req_vpn),
    .req_pasid     (req_pasid),
    .req_fill_size (req_fill_size),
    .req_fill_ppn  (req_fill_ppn),
    .req_fill_perm (req_fill_perm)
  );

  atc_context_pipe u_context_pipe (
    .clk           (clk),
    .rst_n         (rst_hold_n),
    .scan_en       (scan_en),
    .west_valid    (west_valid),
    .west_addr     (west_addr),
    .west_pasid    (west_pasid),
    .west_id       (west_id),
    .ahead_valid   (ahead_valid),
    .ahead_vpn     (ahead_vpn),
    .ahead_pasid   (ahead_pasid),
    .context_valid (context_valid),
    .context_addr  (context_addr),
    .context_pasid (context_pasid),
    .context_id    (context_id)
  );

  atc_result_return u_result_return (
    .clk           (clk),
    .rst_pin_n     (rst_n),
    .rst_hold_n    (rst_hold_n),
    .scan_en       (scan_en),
    .rsp_valid     (rsp_valid),
    .rsp_hit       (rsp_hit),
    .rsp_ppn       (rsp_ppn),
    .rsp_perm      (rsp_perm),
    .context_valid (context_valid),
    .context_addr  (context_addr),
    .context_pasid (context_pasid),
    .context_id    (context_id),
    .result_valid  (result_valid),
    .result_hit    (result_hit),
    .result_id     (result_id),
    .result_addr   (result_addr),
    .result_pasid  (result_pasid),
    .result_page   (result_page),
    .result_perm   (result_perm),
    .record_miss   (record_miss),
    .record_vpn    (record_vpn),
    .record_pasid  (record_pasid)
  );

  // Banks: the instance number is the bank hash
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_scan
    if (bank == 2) begin : g_first
      assign bank_scan_in[bank] = scan_in;
    end else if (bank == 0) begin : g_second
      assign bank_scan_in[bank] = bank_scan_out[2];
    end else if (bank == 1) begin : g_third
      assign bank_scan_in[bank] = bank_scan_out[0];
    end else begin : g_last
      assign bank_scan_in[bank] = bank_scan_out[1];
    end
  end

  assign scan_out = bank_scan_out[3];

  atc_bank u_bank0 (
    .clk         (clk),
    .rst_n       (rst_stage2_n),
    .req_valid   (req_valid[0]),
    .req_fill    (req_fill),
    .req_vpn     (req_vpn),
    .req_pasid   (req_pasid),
    .fill_size   (req_fill_size),
    .fill_ppn    (req_fill_ppn),
    .fill_perm   (req_fill_perm),
    .rsp_valid   (rsp_valid[0]),
    .rsp_hit     (rsp_hit[0]),
    .rsp_ppn     (rsp_ppn[0]),
    .rsp_perm    (rsp_perm[0]),
    .sweep_load  (sweep_load),
    .sweep_index (sweep_index),
    .sweep_base  (sweep_base),
    .sweep_size  (sweep_size),
    .sweep_pasid (sweep_pasid),
    .sweep_start (sweep_start),
    .sweep_done  (sweep_done[0]),
    .clear_all   (clear_all),
    .scan_en     (scan_en),
    .scan_in     (bank_scan_in[0]),
    .scan_out    (bank_scan_out[0])
  );

  atc_bank u_bank1 (
    .clk         (clk),
    .rst_n       (rst_stage2_n),
    .req_valid   (req_valid[1]),
    .req_fill    (req_fill),
    .req_vpn     (req_vpn),
    .req_pasid   (req_pasid),
    .fill_size   (req_fill_size),
    .fill_ppn    (req_fill_ppn),
    .fill_perm   (req_fill_perm),
    .rsp_valid   (rsp_valid[1]),
    .rsp_hit     (rsp_hit[1]),
    .rsp_ppn     (rsp_ppn[1]),
    .rsp_perm    (rsp_perm[1]),
    .sweep_load  (sweep_load),
    .sweep_index (sweep_index),
    .sweep_base  (sweep_base),
    .sweep_size  (sweep_size),
    .sweep_pasid (sweep_pasid),
    .sweep_start (sweep_start),
    .sweep_done  (sweep_done[1]),
    .clear_all   (clear_all),
    .scan_en     (scan_en),
    .scan_in     (bank_scan_in[1]),
    .scan_out    (bank_scan_out[1])
  );

  atc_bank u_bank2 (
    .clk         (clk),
    .rst_n       (rst_stage2_n),
    .req_valid   (req_valid[2]),
    .req_fill    (req_fill),
    .req_vpn     (req_vpn),
    .req_pasid   (req_pasid),
    .fill_size   (req_fill_size),
    .fill_ppn    (req_fill_ppn),
    .fill_perm   (req_fill_perm),
    .rsp_valid   (rsp_valid[2]),
    .rsp_hit     (rsp_hit[2]),
    .rsp_ppn     (rsp_ppn[2]),
    .rsp_perm    (rsp_perm[2]),
    .sweep_load  (sweep_load),
    .sweep_index (sweep_index),
    .sweep_base  (sweep_base),
    .sweep_size  (sweep_size),
    .sweep_pasid (sweep_pasid),
    .sweep_start (sweep_start),
    .sweep_done  (sweep_done[2]),
    .clear_all   (clear_all),
    .scan_en     (scan_en),
    .scan_in     (bank_scan_in[2]),
    .scan_out    (bank_scan_out[2])
  );

  atc_bank u_bank3 (
    .clk         (clk),
    .rst_n       (rst_stage2_n),
    .req_valid   (req_valid[3]),
    .req_fill    (req_fill),
    .req_vpn     (req_vpn),
    .req_pasid   (req_pasid),
    .fill_size   (req_fill_size),
    .fill_ppn    (req_fill_ppn),
    .fill_perm   (req_fill_perm),
    .rsp_valid   (rsp_valid[3]),
    .rsp_hit     (rsp_hit[3]),
    .rsp_ppn     (rsp_ppn[3]),
    .rsp_perm    (rsp_perm[3]),
    .sweep_load  (sweep_load),
    .sweep_index (sweep_index),
    .sweep_base  (sweep_base),
    .sweep_size  (sweep_size),
    .sweep_pasid (sweep_pasid),
    .sweep_start (sweep_start),
    .sweep_done  (sweep_done[3]),
    .clear_all   (clear_all),
    .scan_en     (scan_en),
    .scan_in     (bank_scan_in[3]),
    .scan_out    (bank_scan_out[3])
  );

  // Invalidations, fills and the sweep pace
  atc_inval_frontend u_inval_frontend (
    .clk              (clk),
    .rst_pin_n        (rst_n),
    .rst_hold_n       (rst_hold_n),
    .scan_en          (scan_en),
    .inval_valid      (inval_valid),
    .inval_ready      (inval_ready),
    .inval_addr       (inval_addr),
    .inval_s          (inval_s),
    .inval_pasid      (inval_pasid),
    .inval_itag       (inval_itag),
    .inval_local      (inval_local),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_itag_vector  (cpl_itag_vector),
    .cpl_local        (cpl_local),
    .poison_valid     (poison_valid),
    .poison_base      (poison_base),
    .poison_keep      (poison_keep),
    .poison_pasid     (poison_pasid),
    .guard_idle       (guard_idle),
    .pass_hold        (pass_hold),
    .sweep_load       (sweep_load),
    .sweep_index      (sweep_index),
    .sweep_base       (sweep_base),
    .sweep_size       (sweep_size),
    .sweep_pasid      (sweep_pasid),
    .sweep_start      (sweep_start),
    .sweep_done       (sweep_done),
    .ranges_loaded    (ranges_loaded),
    .pass_active      (pass_active),
    .pass_running     (pass_running),
    .queued           (queued),
    .inval_event      (inval_event),
    .completion_event (completion_event)
  );

  atc_fill_guard u_fill_guard (
    .clk             (clk),
    .rst_pin_n       (rst_n),
    .rst_hold_n      (rst_hold_n),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_addr       (fill_addr),
    .fill_pasid      (fill_pasid),
    .fill_page       (fill_page),
    .fill_s          (fill_s),
    .fill_perm       (fill_perm),
    .ahead_valid     (ahead_valid),
    .ahead_vpn       (ahead_vpn),
    .ahead_pasid     (ahead_pasid),
    .context_valid   (context_valid),
    .context_vpn     (context_addr[56:12]),
    .context_pasid   (context_pasid),
    .result_miss     (record_miss),
    .result_vpn      (record_vpn),
    .result_pasid    (record_pasid),
    .poison_valid    (poison_valid),
    .poison_base     (poison_base),
    .poison_keep     (poison_keep),
    .poison_pasid    (poison_pasid),
    .pass_hold       (pass_hold),
    .guard_idle      (guard_idle),
    .write_request   (write_request),
    .write_vpn       (write_vpn),
    .write_pasid     (write_pasid),
    .write_size      (write_size),
    .write_ppn       (write_ppn),
    .write_perm      (write_perm),
    .write_bank      (write_bank),
    .write_slot      (write_slot),
    .table_full      (table_full),
    .entries_in_use  (entries_in_use),
    .written_event   (written_event),
    .poisoned_event  (poisoned_event),
    .unmatched_event (unmatched_event),
    .failed_event    (failed_event)
  );

  atc_sweep_pacer u_sweep_pacer (
    .clk           (clk),
    .rst_n         (rst_hold_n),
    .req_valid     (req_valid),
    .req_fill      (req_fill),
    .sweep_start   (sweep_start),
    .ranges_loaded (ranges_loaded),
    .pass_active   (pass_active),
    .slot_busy     (slot_busy),
    .sweep_force   (sweep_force)
  );

  // Register port
  atc_reg_block u_reg_block (
    .clk                (clk),
    .rst_pin_n          (rst_n),
    .rst_hold_n         (rst_hold_n),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_ack            (reg_ack),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .lookup_event       (west_valid),
    .stall_event        (west_stall),
    .hit_event          (result_valid & result_hit),
    .miss_event         (result_valid & ~result_hit),
    .written_event      (written_event),
    .poisoned_event     (poisoned_event),
    .unmatched_event    (unmatched_event),
    .failed_event       (failed_event),
    .inval_event        (inval_event),
    .completion_event   (completion_event),
    .pass_running       (pass_running),
    .completion_waiting (cpl_valid),
    .queued             (queued),
    .entries_in_use     (entries_in_use),
    .clear_all          (clear_all)
  );

endmodule
