# Bank partition, flow constraints

# Clock
create_clock -name clk -period 943 [get_ports clk]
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

# Request
set request [get_ports {req_valid req_fill req_vpn[*] req_pasid[*] fill_size[*] fill_ppn[*] fill_perm[*]}]
set_input_delay {*}$outside -max 450 $request
set_input_delay {*}$outside -min 0 $request

# Result
set result [get_ports {rsp_valid rsp_hit rsp_ppn[*] rsp_perm[*]}]
set_output_delay {*}$outside -max 550 $result
set_output_delay {*}$outside -min 0 $result

# Sweep
set sweep [get_ports {sweep_load sweep_index[*] sweep_base[*] sweep_size[*] sweep_pasid[*] sweep_start clear_all}]
set_input_delay {*}$outside -max 450 $sweep
set_input_delay {*}$outside -min 0 $sweep
set_output_delay {*}$outside -max 550 [get_ports sweep_done]
set_output_delay {*}$outside -min 0 [get_ports sweep_done]

# Reset and scan
set control [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max 450 $control
set_input_delay {*}$outside -min 0 $control

# scan_in comes from the previous bank's lockup latch, which opens on the falling
# edge, so the outside takes the half cycle, the latch and the wire between banks.
set_input_delay {*}$outside -max 650 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
# Each chain leaves through a lockup latch that opens on the falling edge, so scan_out gets
# a short budget. Outside the bank it only runs to the next bank's first scan flop.
set_output_delay {*}$outside -max 250 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
