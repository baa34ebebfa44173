# Bank partition, flow constraints

# Clock
create_clock -name clk -period 833 [get_ports clk]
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

# Partition budgets
# Each port group takes its delays from the budget table, which flat timing
# reads too, to measure both sides of every boundary against it.
source [file join [file dirname [info script]] atc_bank.budgets.tcl]
dict for {group budget} $bank_budgets {
  lassign $budget direction names earliest latest
  set ports [get_ports $names]
  set_${direction}_delay {*}$outside -max $latest $ports
  set_${direction}_delay {*}$outside -min $earliest $ports
}
