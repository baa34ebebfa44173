// Bank input register

module atc_bank_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req_valid,
  input  logic        req_fill,
  input  logic [44:0] req_vpn,
  input  logic [19:0] req_pasid,
  input  logic [4:0]  fill_size,
  input  logic [39:0] fill_ppn,
  input  logic [5:0]  fill_perm,

  input  logic        sweep_load,
  input  logic [1:0]  sweep_index,
  input  logic [44:0] sweep_base,
  input  logic [5:0]  sweep_size,
  input  logic [19:0] sweep_pasid,
  input  logic        sweep_start,
  input  logic        clear_all,

  output logic        reset,
  output logic        req_valid_q,
  output logic        req_fill_q,
  output logic [44:0] req_vpn_q,
  output logic [19:0] req_pasid_q,
  output logic [4:0]  fill_size_q,
  output logic [39:0] fill_ppn_q,
  output logic [5:0]  fill_perm_q,
  output logic        sweep_load_q,
  output logic [1:0]  sweep_index_q,
  output logic [44:0] sweep_base_q,
  output logic [5:0]  sweep_size_q,
  output logic [19:0] sweep_pasid_q,
  output logic        sweep_start_q,
  output logic        clear_all_q
);

  logic rst_n_q;
  logic fill_enable;
  logic request_clk;
  logic fill_clk;
  logic sweep_clk;

  // Reset stage
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  // Control inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid_q <= 1'b0;
      req_fill_q <= 1'b0;
      sweep_load_q <= 1'b0;
      sweep_start_q <= 1'b0;
      clear_all_q <= 1'b0;
    end else begin
      req_valid_q <= req_valid;
      req_fill_q <= req_fill;
      sweep_load_q <= sweep_load;
      sweep_start_q <= sweep_start;
      clear_all_q <= clear_all;
    end
  end

  // Request address and PASID
  atc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_vpn_q <= req_vpn;
    req_pasid_q <= req_pasid;
  end

  // Fill translation
  assign fill_enable = req_valid & req_fill;

  atc_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_enable),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_size_q <= fill_size;
    fill_ppn_q <= fill_ppn;
    fill_perm_q <= fill_perm;
  end

  // Sweep range
  atc_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_load),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    sweep_index_q <= sweep_index;
    sweep_base_q <= sweep_base;
    sweep_size_q <= sweep_size;
    sweep_pasid_q <= sweep_pasid;
  end

endmodule
