# Bank partition, scan shift mode

# Hold scan shift on, as the tester does throughout this mode
set_case_analysis 1 [get_ports scan_en]

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Spine drivers and loads
# A spine register or broadcast repeater of BUFx4 strength drives each input, and a clock tap
# buffer the clock. Each output runs about 60 um on M4 to a pair-merge register, which is
# about 12 fF with the flop's pin.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 12 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has one typical view only, so it takes twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port, at 40% of the shift period
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]

# Earliest arrivals
# The top's paths and clock tree are the same in both modes, so each port
# group keeps the minimum delay of the budget table.
source [file join [file dirname [info script]] atc_bank.budgets.tcl]
dict for {group budget} $bank_budgets {
  lassign $budget direction names earliest latest
  set_${direction}_delay {*}$outside -min $earliest [get_ports $names]
}

# Scan ports
# scan_in comes from the lockup latch of the bank before, or of the top's
# chain head, which opens on the falling edge at 5 ns. The bit changes no
# earlier than 100 ps before that edge, to cover the clock between the
# latch's branch and the bank, and the latch and the wire take at most 500 ps
# after it. scan_out changes no earlier than 100 ps before the edge either.
set_input_delay {*}$outside -max 5500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 4900 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -min -4900 [get_ports {scan_out[*]}]
