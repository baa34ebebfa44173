// Lookup context from E1 to E6

module atc_context_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        west_valid,
  input  logic [56:0] west_addr,
  input  logic [19:0] west_pasid,
  input  logic [11:0] west_id,

  output logic        ahead_valid,
  output logic [44:0] ahead_vpn,
  output logic [19:0] ahead_pasid,

  output logic        context_valid,
  output logic [56:0] context_addr,
  output logic [19:0] context_pasid,
  output logic [11:0] context_id
);

  localparam int STAGES = 6;

  logic [STAGES-1:0] valid_q;
  logic [56:0]       addr_q  [STAGES];
  logic [19:0]       pasid_q [STAGES];
  logic [11:0]       id_q    [STAGES];
  logic [STAGES-1:0] stage_clk;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic        valid_in;
    logic [56:0] addr_in;
    logic [19:0] pasid_in;
    logic [11:0] id_in;

    if (stage == 0) begin : g_first
      assign valid_in = west_valid;
      assign addr_in = west_addr;
      assign pasid_in = west_pasid;
      assign id_in = west_id;
    end else begin : g_next
      assign valid_in = valid_q[stage-1];
      assign addr_in = addr_q[stage-1];
      assign pasid_in = pasid_q[stage-1];
      assign id_in = id_q[stage-1];
    end

    // Load a stage only behind a valid lookup
    atc_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_in),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );

    logic [56:0] addr_stage;
    logic [19:0] pasid_stage;
    logic [11:0] id_stage;

    always_ff @(posedge stage_clk[stage]) begin
      addr_stage <= addr_in;
      pasid_stage <= pasid_in;
      id_stage <= id_in;
    end

    assign addr_q[stage] = addr_stage;
    assign pasid_q[stage] = pasid_stage;
    assign id_q[stage] = id_stage;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[stage] <= 1'b0;
      end else begin
        valid_q[stage] <= valid_in;
      end
    end
  end

  assign ahead_valid = valid_q[STAGES-2];
  assign ahead_vpn = addr_q[STAGES-2][56:12];
  assign ahead_pasid = pasid_q[STAGES-2];

  assign context_valid = valid_q[STAGES-1];
  assign context_addr = addr_q[STAGES-1];
  assign context_pasid = pasid_q[STAGES-1];
  assign context_id = id_q[STAGES-1];

endmodule
