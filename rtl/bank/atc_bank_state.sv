// Valid bits and pseudo-LRU state

module atc_bank_state (
  input  logic       clk,
  input  logic       reset,
  input  logic       clear,

  input  logic [7:0] set,
  input  logic       fill,

  input  logic       hit,
  input  logic [7:0] hit_set,
  input  logic [1:0] hit_way,

  input  logic [3:0] sweep_clear,
  input  logic [7:0] sweep_clear_set,

  output logic [1:0] victim,
  output logic [3:0] set_valid_q
);

  logic [255:0][3:0] valid_q;
  logic [255:0][2:0] lru_q;
  logic [3:0]        read_valid;
  logic [2:0]        read_lru;
  logic              forward;
  logic [3:0]        set_valid;
  logic [2:0]        set_lru;
  logic              fill_q;
  logic [7:0]        fill_set_q;
  logic [1:0]        fill_way_q;

  // Read the addressed set
  assign read_valid = valid_q[set];
  assign read_lru = lru_q[set];

  // Add the previous fill, which reaches the flops one cycle after its SRAM write
  assign forward = fill_q && fill_set_q == set;

  always_comb begin
    set_valid = read_valid;
    set_lru = read_lru;
    if (forward) begin
      set_valid[fill_way_q] = 1'b1;
      set_lru[0] = ~fill_way_q[1];
      if (fill_way_q[1]) begin
        set_lru[2] = ~fill_way_q[0];
      end else begin
        set_lru[1] = ~fill_way_q[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    set_valid_q <= set_valid;
  end

  // Pick the lowest free way, else the pseudo-LRU way
  always_comb begin
    if (!set_valid[0]) begin
      victim = 2'd0;
    end else if (!set_valid[1]) begin
      victim = 2'd1;
    end else if (!set_valid[2]) begin
      victim = 2'd2;
    end else if (!set_valid[3]) begin
      victim = 2'd3;
    end else if (set_lru[0]) begin
      victim = {1'b1, set_lru[2]};
    end else begin
      victim = {1'b0, set_lru[1]};
    end
  end

  // Hold the fill for one cycle
  // This keeps the victim choice off the 1,792 state flops and their next-state logic.
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_q <= 1'b0;
    end else begin
      fill_q <= fill;
    end
  end

  always_ff @(posedge clk) begin
    fill_set_q <= set;
    fill_way_q <= victim;
  end

  // Update valid bits
  // A sweep clear wins over a fill of the same way in the same cycle.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 256; s++) begin
      for (int w = 0; w < 4; w++) begin
        if (reset || clear) begin
          valid_q[s][w] <= 1'b0;
        end else if (sweep_clear[w] && sweep_clear_set == 8'(s)) begin
          valid_q[s][w] <= 1'b0;
        end else if (fill_q && fill_set_q == 8'(s) && fill_way_q == 2'(w)) begin
          valid_q[s][w] <= 1'b1;
        end
      end
    end
  end

  // Point the tree away from the way just used
  // Bit 0 chooses the pair (1 for ways 2 and 3), bits 1 and 2 the way in each pair.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 256; s++) begin
      if (reset) begin
        lru_q[s] <= 3'b000;
      end else if (fill_q && fill_set_q == 8'(s)) begin
        lru_q[s][0] <= ~fill_way_q[1];
        if (fill_way_q[1]) begin
          lru_q[s][2] <= ~fill_way_q[0];
        end else begin
          lru_q[s][1] <= ~fill_way_q[0];
        end
      end else if (hit && hit_set == 8'(s)) begin
        lru_q[s][0] <= ~hit_way[1];
        if (hit_way[1]) begin
          lru_q[s][2] <= ~hit_way[0];
        end else begin
          lru_q[s][1] <= ~hit_way[0];
        end
      end
    end
  end

endmodule
