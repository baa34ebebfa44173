// West input register and bank hash

module atc_lookup_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lookup_valid,
  input  logic        lookup_ready,
  input  logic [56:0] lookup_addr,
  input  logic [19:0] lookup_pasid,
  input  logic [11:0] lookup_id,

  output logic        west_valid,
  output logic        west_stall,
  output logic [56:0] west_addr,
  output logic [19:0] west_pasid,
  output logic [11:0] west_id,
  output logic [1:0]  west_bank
);

  // Capture the pins every cycle
  always_ff @(posedge clk) begin
    west_addr <= lookup_addr;
    west_pasid <= lookup_pasid;
    west_id <= lookup_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= lookup_valid & lookup_ready;
    end
  end

  // Note each lookup that is offered and refused
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_stall <= 1'b0;
    end else begin
      west_stall <= lookup_valid & ~lookup_ready;
    end
  end

  // Fold the address into a bank number
  assign west_bank = west_addr[17:16] ^ west_addr[27:26] ^ west_addr[37:36] ^ west_addr[47:46];

endmodule
