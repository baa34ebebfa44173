// Range against entry compare

module atc_bank_range_match (
  input  logic        active,
  input  logic [44:0] range_base,
  input  logic [44:0] range_mask,
  input  logic [19:0] range_pasid,
  input  logic [44:0] entry_base,
  input  logic [44:0] entry_mask,
  input  logic [19:0] entry_pasid,
  output logic        match
);

  logic [44:0] difference;

  // Compare the address above the larger of the two sizes
  assign difference = (range_base ^ entry_base) & range_mask & entry_mask;
  assign match = active && range_pasid == entry_pasid && difference == 45'd0;

endmodule
