// Clock gate check summary

module gate_check_summary;

  import gate_check_pkg::*;

  localparam string NAMES [CHECKS] = '{"atc_bank_state", "atc_sram_256x128", "atc_regfile_32x46"};

  // Print each check's tally and the verdict
  // A check that compared nothing fails, so that a lost bind cannot pass.
  final begin
    string failures;
    failures = "";
    for (int c = 0; c < CHECKS; c++) begin
      $display("gate-check: %s, %0d instances, %0d compared, %0d cycles compared, %0d gated edges, %0d mismatches",
               NAMES[c], instances[c], compared_instances[c], compared_cycles[c], closed_edges[c], mismatches[c]);
      if (mismatches[c] > 0) failures = {failures, ", ", NAMES[c], " mismatched"};
      else if (compared_cycles[c] == 0) failures = {failures, ", ", NAMES[c], " compared nothing"};
    end
    if (failures == "") $display("gate-check: PASS");
    else $display("gate-check: FAIL%s", failures);
  end

endmodule
