// Invalidation front end

module atc_inval_frontend (
  input  logic        clk,
  input  logic        rst_pin_n,
  input  logic        rst_hold_n,
  input  logic        scan_en,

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

  output logic        poison_valid,
  output logic [44:0] poison_base,
  output logic [44:0] poison_keep,
  output logic [19:0] poison_pasid,

  input  logic        guard_idle,
  output logic        pass_hold,

  output logic        sweep_load,
  output logic [1:0]  sweep_index,
  output logic [44:0] sweep_base,
  output logic [5:0]  sweep_size,
  output logic [19:0] sweep_pasid,
  output logic        sweep_start,
  input  logic [3:0]  sweep_done,
  output logic        ranges_loaded,
  output logic        pass_active,

  output logic        pass_running,
  output logic [5:0]  queued,
  output logic        inval_event,
  output logic        completion_event
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    READ,
    LOAD,
    START,
    SWEEP,
    DRAIN,
    COMPLETE
  } pass_state_t;

  logic        input_valid_q;
  logic [44:0] input_addr_q;
  logic        input_s_q;
  logic [19:0] input_pasid_q;
  logic [4:0]  input_itag_q;
  logic        input_local_q;
  logic        accept;

  logic [44:0] input_below;
  logic        poison_clk;

  logic [4:0]  write_pointer_q;
  logic [4:0]  read_pointer_q;
  logic [5:0]  queue_count_q;
  logic [5:0]  held_after;
  logic        room_after_accept;
  logic        room_idle;
  logic        cpl_valid_next;
  logic        pop;

  pass_state_t state_q;
  pass_state_t state_next;
  logic [2:0]  reads_left_q;
  logic [1:0]  read_index_q;
  logic        read_pending_q;
  logic [1:0]  read_pending_index_q;
  logic [45:0] read_low;
  // Bits 45:26 of the second word are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] read_high;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        stage_valid_q;
  logic [1:0]  stage_index_q;
  logic [44:0] stage_addr_q;
  logic        stage_s_q;
  logic [19:0] stage_pasid_q;
  logic [4:0]  stage_itag_q;
  logic        stage_local_q;
  logic        stage_clk;
  logic [44:0] stage_below;
  logic [5:0]  stage_size_log2;
  logic        sweep_clk;

  logic [3:0]  done_seen_q;
  logic [3:0]  drain_count_q;
  logic        loads_finished;
  logic        all_done;

  // Register the invalidation pins
  assign accept = inval_valid & inval_ready;

  always_ff @(posedge clk) begin
    input_addr_q <= inval_addr;
    input_s_q <= inval_s;
    input_pasid_q <= inval_pasid;
    input_itag_q <= inval_itag;
    input_local_q <= inval_local;
  end

  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= accept;
    end
  end

  assign inval_event = input_valid_q;

  // Decode the range for the miss-table poison check, which needs the mask alone
  /* verilator lint_off PINCONNECTEMPTY */
  atc_size_decode #(
    .WIDTH (45),
    .LIMIT (57)
  ) u_poison_size (
    .field     (input_addr_q),
    .s         (input_s_q),
    .below     (input_below),
    .size_log2 ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  atc_clock_gate u_gate_poison (
    .clk         (clk),
    .enable      (input_valid_q),
    .test_enable (scan_en),
    .gated_clk   (poison_clk)
  );

  always_ff @(posedge poison_clk) begin
    poison_base <= input_addr_q;
    poison_keep <= ~input_below;
    poison_pasid <= input_pasid_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      poison_valid <= 1'b0;
    end else begin
      poison_valid <= input_valid_q;
    end
  end

  // Queue the entry in both register files
  atc_regfile_32x46 u_queue_low (
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (input_valid_q),
    .write_address (write_pointer_q),
    .write_data    ({input_s_q, input_addr_q}),
    .read_enable   (pop),
    .read_address  (read_pointer_q),
    .read_data     (read_low)
  );

  atc_regfile_32x46 u_queue_high (
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (input_valid_q),
    .write_address (write_pointer_q),
    .write_data    ({20'd0, input_local_q, input_itag_q, input_pasid_q}),
    .read_enable   (pop),
    .read_address  (read_pointer_q),
    .read_data     (read_high)
  );

  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      write_pointer_q <= 5'd0;
      read_pointer_q <= 5'd0;
      queue_count_q <= 6'd0;
    end else begin
      write_pointer_q <= write_pointer_q + 5'(input_valid_q);
      read_pointer_q <= read_pointer_q + 5'(pop);
      queue_count_q <= queue_count_q + 6'(input_valid_q) - 6'(pop);
    end
  end

  // Count the entry in the input register as queued
  assign held_after = queue_count_q + 6'(input_valid_q) - 6'(pop);

  // Compute both room flags ahead of the pins, which only select one
  assign room_after_accept = rst_hold_n & (held_after < 6'd31);
  assign room_idle = rst_hold_n & (held_after < 6'd32);

  always_ff @(posedge clk) begin
    inval_ready <= rst_pin_n & (accept ? room_after_accept : room_idle);
  end

  assign queued = queue_count_q + 6'(input_valid_q);

  // Step through a pass
  assign pop = state_q == READ;
  assign loads_finished = ~read_pending_q & ~stage_valid_q & ~sweep_load;
  assign all_done = (done_seen_q | sweep_done) == 4'b1111;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (queue_count_q != 6'd0) begin
          state_next = HOLD;
        end
      end
      HOLD: begin
        if (guard_idle) begin
          state_next = READ;
        end
      end
      READ: begin
        if (reads_left_q == 3'd1) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        if (loads_finished) begin
          state_next = START;
        end
      end
      START: begin
        state_next = SWEEP;
      end
      SWEEP: begin
        if (all_done) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_count_q == 4'd0) begin
          state_next = COMPLETE;
        end
      end
      COMPLETE: begin
        if (!cpl_valid) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // Take up to four entries
  always_ff @(posedge clk) begin
    if (state_q == HOLD) begin
      reads_left_q <= (queue_count_q > 6'd4) ? 3'd4 : 3'(queue_count_q);
      read_index_q <= 2'd0;
    end else if (pop) begin
      reads_left_q <= reads_left_q - 3'd1;
      read_index_q <= read_index_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      read_pending_q <= 1'b0;
      stage_valid_q <= 1'b0;
    end else begin
      read_pending_q <= pop;
      stage_valid_q <= read_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    read_pending_index_q <= read_index_q;
  end

  // Stage each word read from the queue
  atc_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (read_pending_q),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_index_q <= read_pending_index_q;
    stage_addr_q <= read_low[44:0];
    stage_s_q <= read_low[45];
    stage_pasid_q <= read_high[19:0];
    stage_itag_q <= read_high[24:20];
    stage_local_q <= read_high[25];
  end

  atc_size_decode #(
    .WIDTH (45),
    .LIMIT (57)
  ) u_sweep_size (
    .field     (stage_addr_q),
    .s         (stage_s_q),
    .below     (stage_below),
    .size_log2 (stage_size_log2)
  );

  // Drive the sweep bus
  atc_clock_gate u_gate_sweep (
    .clk         (clk),
    .enable      (stage_valid_q),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    sweep_index <= stage_index_q;
    sweep_base <= stage_addr_q & ~stage_below;
    sweep_size <= stage_size_log2;
    sweep_pasid <= stage_pasid_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      sweep_load <= 1'b0;
      sweep_start <= 1'b0;
    end else begin
      sweep_load <= stage_valid_q;
      sweep_start <= state_q == START;
    end
  end

  assign ranges_loaded = (state_q == LOAD) & loads_finished;
  assign pass_hold = (state_q == HOLD) | (state_q == READ) | (state_q == LOAD);
  assign pass_active = (state_q == START) | (state_q == SWEEP);
  assign pass_running = (state_q != IDLE) & (state_q != COMPLETE);

  // Collect every bank's done, then let the lookups in flight leave
  always_ff @(posedge clk) begin
    if (state_q == SWEEP) begin
      done_seen_q <= done_seen_q | sweep_done;
    end else begin
      done_seen_q <= 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == DRAIN) begin
      drain_count_q <= drain_count_q - 4'd1;
    end else begin
      drain_count_q <= 4'd7;
    end
  end

  // Present the completion
  // Only cpl_valid takes the reset pin, as its last gate. The fields clear a cycle later from the hold flag.
  always_comb begin
    if (cpl_valid) begin
      cpl_valid_next = ~cpl_ready;
    end else begin
      cpl_valid_next = (state_q == DRAIN) & (drain_count_q == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    cpl_valid <= rst_pin_n & (rst_hold_n & cpl_valid_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      cpl_itag_vector <= 32'd0;
      cpl_local <= 1'b0;
    end else if (cpl_valid & cpl_ready) begin
      cpl_itag_vector <= 32'd0;
      cpl_local <= 1'b0;
    end else if (stage_valid_q) begin
      cpl_itag_vector <= cpl_itag_vector | ({32{~stage_local_q}} & (32'd1 << stage_itag_q));
      cpl_local <= cpl_local | stage_local_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      completion_event <= 1'b0;
    end else begin
      completion_event <= cpl_valid & cpl_ready;
    end
  end

endmodule
