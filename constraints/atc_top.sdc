# Top level, flow constraints

# Clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The queue SRAMs have one typical view only, so they take twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edge, lookup request
set west_inputs [get_ports {lookup_valid lookup_addr[*] lookup_pasid[*] lookup_id[*]}]
set_input_delay {*}$outside -max 380 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 420 [get_ports lookup_ready]
set_output_delay {*}$outside -min 0 [get_ports lookup_ready]

# East edge, result, invalidation, completion and fill
set east_inputs [get_ports {inval_valid inval_addr[*] inval_s inval_pasid[*] inval_itag[*] inval_local
    cpl_ready fill_valid fill_addr[*] fill_pasid[*] fill_page[*] fill_s fill_perm[*]}]
set_input_delay {*}$outside -max 470 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set east_outputs [get_ports {result_valid result_hit result_id[*] result_addr[*] result_pasid[*]
    result_page[*] result_perm[*] inval_ready cpl_valid cpl_itag_vector[*] cpl_local fill_ready}]
set_output_delay {*}$outside -max 420 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# South edge, register port, reset and scan
set south_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 500 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set south_outputs [get_ports {reg_ack reg_rdata[*] scan_out[*]}]
set_output_delay {*}$outside -max 500 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# Scan data into and between the banks in the functional modes
# Each chain enters through a head latch at the top that opens on the falling
# edge, each bank's scan_in comes from that latch or from the bank before
# it, and each bank's scan_out runs only to the next bank's scan_in or to the
# top's segment. With scan_en at 0 no flop selects its scan input, so these
# paths carry no function: the equivalence check of the stitched netlists
# against the RTL with scan_en held at 0 proves it. Their setup is timed in
# the shift mode at its own period; hold stays, since it is the same check in
# both modes. Without the first line, the head latches would borrow time from
# the south pins' 500 ps budget in this mode and report no slack.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -through [get_pins {u_bank*/scan_in[*] u_bank*/scan_out[*]}]
