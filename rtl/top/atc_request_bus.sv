// Request register and slot scheduling

module atc_request_bus (
  input  logic        clk,
  input  logic        rst_pin_n,
  input  logic        rst_hold_n,
  input  logic        scan_en,

  input  logic        west_valid,
  input  logic [44:0] west_vpn,
  input  logic [19:0] west_pasid,
  input  logic [1:0]  west_bank,

  input  logic        fill_write,
  input  logic [44:0] fill_vpn,
  input  logic [19:0] fill_pasid,
  input  logic [4:0]  fill_size,
  input  logic [39:0] fill_ppn,
  input  logic [5:0]  fill_perm,
  input  logic [1:0]  fill_bank,
  output logic        fill_slot,

  input  logic        table_full,
  input  logic        sweep_force,
  output logic        lookup_ready,
  output logic        slot_busy,

  output logic [3:0]  req_valid,
  output logic        req_fill,
  output logic [44:0] req_vpn,
  output logic [19:0] req_pasid,
  output logic [4:0]  req_fill_size,
  output logic [39:0] req_fill_ppn,
  output logic [5:0]  req_fill_perm
);

  logic       slot_wait_q;
  logic       slot_q;
  logic       request_enable;
  logic       request_clk;
  logic       fill_clk;
  logic [1:0] bank;

  // Drop lookup_ready for two cycles per written fill and one per forced sweep slot
  // The second cycle leaves the bus empty after the fill, while the bank writes its SRAM.
  // The sweep pacer holds a forced slot back while the fill slot lowers lookup_ready.
  assign slot_busy = fill_write | slot_wait_q;

  always_ff @(posedge clk) begin
    lookup_ready <= rst_pin_n & (rst_hold_n & ~table_full & ~slot_busy & ~sweep_force);
  end

  // Hold the fill back two cycles, so the west input register is empty when it takes the bus
  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      slot_wait_q <= 1'b0;
      slot_q <= 1'b0;
    end else begin
      slot_wait_q <= fill_write;
      slot_q <= slot_wait_q;
    end
  end

  assign fill_slot = slot_q;

  // Register the broadcast
  assign request_enable = west_valid | slot_q;
  assign bank = slot_q ? fill_bank : west_bank;

  atc_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_fill <= slot_q;
    req_vpn <= slot_q ? fill_vpn : west_vpn;
    req_pasid <= slot_q ? fill_pasid : west_pasid;
  end

  atc_clock_gate u_gate_fill (
    .clk         (clk),
    .enable      (slot_q),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    req_fill_size <= fill_size;
    req_fill_ppn <= fill_ppn;
    req_fill_perm <= fill_perm;
  end

  always_ff @(posedge clk) begin
    if (!rst_hold_n) begin
      req_valid <= 4'b0000;
    end else begin
      req_valid <= {4{request_enable}} & (4'b0001 << bank);
    end
  end

endmodule
