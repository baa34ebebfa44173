// Sweep pacer

module atc_sweep_pacer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] req_valid,
  input  logic       req_fill,
  input  logic       sweep_start,
  input  logic       ranges_loaded,
  input  logic       pass_active,
  input  logic       slot_busy,

  output logic       sweep_force
);

  // A bank may fall this many sets behind one set every four cycles
  localparam logic [9:0] SETS_BEHIND = 10'd6;

  logic [3:0]       bank_busy_q;
  logic [3:0]       bank_fill_q;
  logic [3:0]       bank_written_q;
  logic             start_seen_q;
  logic             sweeping_q;
  logic             pacing_q;
  logic [10:0]      elapsed_q;
  logic [3:0][8:0]  swept_q;
  logic [3:0]       behind;
  logic [1:0]       cooldown_q;

  // Mirror each bank's input register, its fill of the cycle before and its capture of sweep_start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy_q <= 4'b0000;
      bank_fill_q <= 4'b0000;
      bank_written_q <= 4'b0000;
      start_seen_q <= 1'b0;
    end else begin
      bank_busy_q <= req_valid;
      bank_fill_q <= req_valid & {4{req_fill}};
      bank_written_q <= bank_fill_q;
      start_seen_q <= sweep_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping_q <= 1'b0;
      pacing_q <= 1'b0;
    end else begin
      sweeping_q <= pass_active & (sweeping_q | start_seen_q);
      pacing_q <= pass_active | ranges_loaded;
    end
  end

  // Count cycles since the ranges were loaded
  always_ff @(posedge clk) begin
    if (!pacing_q) begin
      elapsed_q <= 11'd0;
    end else if (elapsed_q != '1) begin
      elapsed_q <= elapsed_q + 11'd1;
    end
  end

  // Count each bank's set reads: one in every cycle its input register is empty and held no fill
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!sweeping_q) begin
        swept_q[bank] <= 9'd0;
      end else if (!bank_busy_q[bank] && !bank_written_q[bank] && !swept_q[bank][8]) begin
        swept_q[bank] <= swept_q[bank] + 9'd1;
      end
    end

    assign behind[bank] = pacing_q & ~swept_q[bank][8] & (10'(elapsed_q[10:2]) > 10'(swept_q[bank]) + SETS_BEHIND);
  end

  // Make forces due at most one cycle in four, since a forced slot reaches the count three cycles later
  // A force in a cycle of a fill slot (slot_busy) would lower lookup_ready where the slot already
  // does, and its bus cycle would carry the fill or the empty cycle after it, in which the fill's
  // bank does not read. The force stays up until the first cycle after the slot, while the
  // cool-down runs on from the cycle the force was due, so that fills do not slow the pace.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_force <= 1'b0;
      cooldown_q <= 2'd0;
    end else if (sweep_force && slot_busy) begin
      sweep_force <= 1'b1;
      cooldown_q <= cooldown_q - 2'(cooldown_q != 2'd0);
    end else if (cooldown_q != 2'd0) begin
      sweep_force <= 1'b0;
      cooldown_q <= cooldown_q - 2'd1;
    end else begin
      sweep_force <= behind != 4'b0000;
      cooldown_q <= {2{behind != 4'b0000}};
    end
  end

endmodule
