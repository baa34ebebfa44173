// Valid bits and pseudo-LRU state

module atc_bank_state (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       reset,
  input  logic       clear,

  input  logic [7:0] set,
  input  logic       fill,

  input  logic       hit,
  input  logic [7:0] hit_set,
  input  logic [1:0] hit_way,

  input  logic [3:0] sweep_clear,
  input  logic [7:0] sweep_clear_set,

  output logic       fill_q,
  output logic [1:0] victim,
  output logic [3:0] set_valid_q
);

  logic [255:0][3:0] valid_q;
  logic [255:0][2:0] lru_q;
  logic [15:0]       valid_enable;
  logic [15:0]       lru_enable;
  logic [15:0]       valid_clk;
  logic [15:0]       lru_clk;
  logic [2:0]        set_lru_q;
  logic [7:0]        fill_set_q;

  // Register the addressed set
  // A fill's own update lands at the edge of its SRAM write, and the top sends the bank
  // nothing in the cycle after a fill, so every read already sees earlier fills.
  always_ff @(posedge clk) begin
    set_valid_q <= valid_q[set];
    set_lru_q <= lru_q[set];
  end

  // Hold the fill while its victim is chosen
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_q <= 1'b0;
    end else begin
      fill_q <= fill;
    end
  end

  always_ff @(posedge clk) begin
    fill_set_q <= set;
  end

  // Pick the lowest free way, else the pseudo-LRU way
  always_comb begin
    if (!set_valid_q[0]) begin
      victim = 2'd0;
    end else if (!set_valid_q[1]) begin
      victim = 2'd1;
    end else if (!set_valid_q[2]) begin
      victim = 2'd2;
    end else if (!set_valid_q[3]) begin
      victim = 2'd3;
    end else if (set_lru_q[0]) begin
      victim = {1'b1, set_lru_q[2]};
    end else begin
      victim = {1'b0, set_lru_q[1]};
    end
  end

  // Gate the state by groups of 16 sets
  // Each gate opens in every cycle that writes a flop of its group, so a
  // closed gate only skips edges at which the group would have held.
  for (genvar g = 0; g < 16; g++) begin : g_group
    assign valid_enable[g] = reset || clear || (|sweep_clear && sweep_clear_set[7:4] == 4'(g)) || (fill_q && fill_set_q[7:4] == 4'(g));
    assign lru_enable[g] = reset || (fill_q && fill_set_q[7:4] == 4'(g)) || (hit && hit_set[7:4] == 4'(g));

    atc_clock_gate u_valid_gate (
      .clk         (clk),
      .enable      (valid_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (valid_clk[g])
    );

    atc_clock_gate u_lru_gate (
      .clk         (clk),
      .enable      (lru_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (lru_clk[g])
    );
  end

  for (genvar s = 0; s < 256; s++) begin : g_set
    // Update valid bits
    // A sweep clear wins over a fill of the same way in the same cycle.
    always_ff @(posedge valid_clk[s / 16]) begin
      for (int w = 0; w < 4; w++) begin
        if (reset || clear) begin
          valid_q[s][w] <= 1'b0;
        end else if (sweep_clear[w] && sweep_clear_set == 8'(s)) begin
          valid_q[s][w] <= 1'b0;
        end else if (fill_q && fill_set_q == 8'(s) && victim == 2'(w)) begin
          valid_q[s][w] <= 1'b1;
        end
      end
    end

    // Point the tree away from the way just used
    // Bit 0 chooses the pair (1 for ways 2 and 3), bits 1 and 2 the way in each pair.
    // A hit and a fill of the set at one edge both apply, the fill's bits after the hit's.
    logic hit_here;
    logic fill_here;

    assign hit_here = hit && hit_set == 8'(s);
    assign fill_here = fill_q && fill_set_q == 8'(s);

    always_ff @(posedge lru_clk[s / 16]) begin
      if (reset) begin
        lru_q[s] <= 3'b000;
      end else begin
        lru_q[s][0] <= fill_here ? ~victim[1] : hit_here ? ~hit_way[1] : lru_q[s][0];
        lru_q[s][1] <= fill_here && !victim[1] ? ~victim[0] : hit_here && !hit_way[1] ? ~hit_way[0] : lru_q[s][1];
        lru_q[s][2] <= fill_here && victim[1] ? ~victim[0] : hit_here && hit_way[1] ? ~hit_way[0] : lru_q[s][2];
      end
    end
  end

endmodule
