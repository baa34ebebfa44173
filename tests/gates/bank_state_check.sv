// Ungated shadow of the bank's valid and LRU state

module atc_bank_state_check
  import gate_check_pkg::*;
(
  input logic             clk,
  input logic             scan_en,
  input logic             reset,
  input logic             clear,
  input logic [7:0]       set,
  input logic             fill,
  input logic             hit,
  input logic [7:0]       hit_set,
  input logic [1:0]       hit_way,
  input logic [3:0]       sweep_clear,
  input logic [7:0]       sweep_clear_set,

  input logic             fill_q,
  input logic [1:0]       victim,
  input logic [3:0]       set_valid_q,
  input logic [255:0][3:0] valid_q,
  input logic [255:0][2:0] lru_q,
  input logic [15:0]      valid_enable,
  input logic [15:0]      lru_enable
);

  logic [15:0][3:0] valid_groups [16];
  logic [15:0][2:0] lru_groups [16];
  logic [15:0][3:0] shadow_valid [16];
  logic [15:0][2:0] shadow_lru [16];
  logic             shadow_fill_q;
  logic [7:0]       shadow_fill_set;
  logic [3:0]       shadow_set_valid;
  logic [2:0]       shadow_set_lru;
  logic [1:0]       shadow_victim;

  bit     armed = 1'b0;
  bit     ports_armed = 1'b0;
  bit     reported = 1'b0;
  bit     differs;
  string  path;
  longint cycle = 0;
  longint compared = 0;

  // View the state by groups of 16 sets
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      valid_groups[g] = valid_q[16 * g +: 16];
      lru_groups[g] = lru_q[16 * g +: 16];
    end
  end

  initial begin
    path = $sformatf("%m");
    instances[STATE]++;
  end

  // Point the tree away from a way
  function automatic logic [2:0] away(logic [2:0] bits, logic [1:0] way);
    logic [2:0] result;
    result = bits;
    result[0] = ~way[1];
    if (way[1]) result[2] = ~way[0];
    else result[1] = ~way[0];
    return result;
  endfunction

  // Choose the victim as the ungated state gives it
  always_comb begin
    if (!shadow_set_valid[0]) shadow_victim = 2'd0;
    else if (!shadow_set_valid[1]) shadow_victim = 2'd1;
    else if (!shadow_set_valid[2]) shadow_victim = 2'd2;
    else if (!shadow_set_valid[3]) shadow_victim = 2'd3;
    else if (shadow_set_lru[0]) shadow_victim = {1'b1, shadow_set_lru[2]};
    else shadow_victim = {1'b0, shadow_set_lru[1]};
  end

  // Register the set and the fill
  always_ff @(posedge clk) begin
    shadow_set_valid <= shadow_valid[set[7:4]][set[3:0]];
    shadow_set_lru <= shadow_lru[set[7:4]][set[3:0]];
    shadow_fill_q <= reset ? 1'b0 : fill;
    shadow_fill_set <= set;
  end

  // Update the valid bits on every edge
  // The sweep clear is applied after the fill, so that the later assignment wins on a shared bit.
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      for (int g = 0; g < 16; g++) shadow_valid[g] <= '0;
    end else begin
      if (shadow_fill_q) shadow_valid[shadow_fill_set[7:4]][shadow_fill_set[3:0]][shadow_victim] <= 1'b1;
      for (int w = 0; w < 4; w++)
        if (sweep_clear[w]) shadow_valid[sweep_clear_set[7:4]][sweep_clear_set[3:0]][w] <= 1'b0;
    end
  end

  // Update the LRU bits on every edge
  // A hit and a fill of one set at one edge both apply, the fill's after the hit's.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int g = 0; g < 16; g++) shadow_lru[g] <= '0;
    end else begin
      if (hit)
        shadow_lru[hit_set[7:4]][hit_set[3:0]] <= away(shadow_lru[hit_set[7:4]][hit_set[3:0]], hit_way);
      if (shadow_fill_q)
        shadow_lru[shadow_fill_set[7:4]][shadow_fill_set[3:0]] <=
            away((hit && hit_set == shadow_fill_set) ? away(shadow_lru[shadow_fill_set[7:4]][shadow_fill_set[3:0]], hit_way)
                                                     : shadow_lru[shadow_fill_set[7:4]][shadow_fill_set[3:0]],
                 shadow_victim);
    end
  end

  // Count edges and closed gates
  always @(posedge clk) begin
    cycle++;
    if (armed && !scan_en) closed_edges[STATE] += 32 - $countones(valid_enable) - $countones(lru_enable);
    ports_armed <= armed;
    if (reset === 1'b1) armed <= 1'b1;
  end

  // Compare at the falling edge, once the first reset has acted
  always @(negedge clk) begin
    if (armed) begin
      differs = 1'b0;
      for (int g = 0; g < 16; g++) begin
        if (!differs && (valid_groups[g] !== shadow_valid[g] || lru_groups[g] !== shadow_lru[g])) begin
          differs = 1'b1;
          report_group(g);
        end
      end
      if (!differs && ports_armed && (fill_q !== shadow_fill_q || set_valid_q !== shadow_set_valid || victim !== shadow_victim)) begin
        differs = 1'b1;
        report($sformatf("ports differ at cycle %0d (%0.3f ns): fill_q %b, set_valid_q %b, victim %0d, ungated %b, %b, %0d",
                         cycle, $realtime, fill_q, set_valid_q, victim, shadow_fill_q, shadow_set_valid, shadow_victim));
      end
      if (differs) mismatches[STATE]++;
      if (compared == 0) compared_instances[STATE]++;
      compared++;
      compared_cycles[STATE]++;
    end
  end

  // Name the first differing bit of a group
  task automatic report_group(int g);
    for (int i = 0; i < 16; i++) begin
      for (int w = 0; w < 4; w++)
        if (valid_groups[g][i][w] !== shadow_valid[g][i][w]) begin
          report($sformatf("valid bit of set %0d way %0d (group %0d) differs at cycle %0d (%0.3f ns): gated %b, ungated %b",
                           16 * g + i, w, g, cycle, $realtime, valid_groups[g][i][w], shadow_valid[g][i][w]));
          return;
        end
      for (int b = 0; b < 3; b++)
        if (lru_groups[g][i][b] !== shadow_lru[g][i][b]) begin
          report($sformatf("LRU bit %0d of set %0d (group %0d) differs at cycle %0d (%0.3f ns): gated %b, ungated %b",
                           b, 16 * g + i, g, cycle, $realtime, lru_groups[g][i][b], shadow_lru[g][i][b]));
          return;
        end
    end
  endtask

  // Print the first mismatch of the instance
  function automatic void report(string text);
    if (!reported) $display("ERROR gate-check: %s: %s", path, text);
    reported = 1'b1;
  endfunction

endmodule
