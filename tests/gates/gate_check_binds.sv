// Clock gate checks

bind atc_bank_state atc_bank_state_check u_gate_check (
  .clk             (clk),
  .scan_en         (scan_en),
  .reset           (reset),
  .clear           (clear),
  .set             (set),
  .fill            (fill),
  .hit             (hit),
  .hit_set         (hit_set),
  .hit_way         (hit_way),
  .sweep_clear     (sweep_clear),
  .sweep_clear_set (sweep_clear_set),
  .fill_q          (fill_q),
  .victim          (victim),
  .set_valid_q     (set_valid_q),
  .valid_q         (valid_q),
  .lru_q           (lru_q),
  .valid_enable    (valid_enable),
  .lru_enable      (lru_enable)
);

bind atc_sram_256x128 atc_sram_check u_gate_check (
  .clk         (clk),
  .test_enable (test_enable),
  .enable      (enable),
  .write       (write),
  .address     (address),
  .write_data  (write_data),
  .read_data   (read_data)
);

bind atc_regfile_32x46 atc_regfile_check u_gate_check (
  .clk           (clk),
  .test_enable   (test_enable),
  .write_enable  (write_enable),
  .write_address (write_address),
  .write_data    (write_data),
  .read_enable   (read_enable),
  .read_address  (read_address),
  .read_data     (read_data)
);

bind atc_tb gate_check_summary u_gate_check_summary ();
