# Bank partition budgets

# Boundary cycle
# The top and the bank share the period less the setup uncertainty.
set boundary_cycle 803

# Port groups
# Each group gives its direction, ports and the top's share as minimum and
# maximum delay in ps, against the bank's mean clock arrival. An input's
# delays bound the time from that mean until the top delivers the bit. An
# output's maximum is the time that the top needs from the pin to its
# register, and its minimum less than zero lets the bank change the pin no
# earlier than that far after the mean.
#
# Derived for the 833 ps speed grade from the shares that flat timing
# measured at 943 ps on sign-off's extraction (run r31, SS for setup, FF for
# hold). Shares are absolute times, so they do not shrink with the clock:
# the cut between the two sides moves to where each has room.
#   request_valid  top 334.5 + bank 370.2 = 705: maximum 395, bank 408
#   request_data   top 541.5 + bank 254.5 = 796: maximum 545, bank 258
#   sweep_control  top 464.2 + bank 264.6 = 729: maximum 490, bank 313
#   sweep_data     top 592.5 + bank 210.6 = 803: maximum 585, bank 218
#   control        top 286.8 + bank 114.3 = 401: maximum 450, bank 353
#   result         bank 216.2 + top 371.5 = 588: maximum 460, bank 343
#   sweep_done     bank 222.8 + top 502.1 = 725: maximum 540, bank 263
# request_data and sweep_data had no room at 803 ps: each side must close
# inside its share, the bank mainly by fewer input hold buffers. The bank's
# hold buffers on those inputs come from the minimum, so the minimum of
# sweep data rises to 20 ps, still 10 ps under the top's earliest arrival
# at FF (31.9 ps in run r31); request data keeps zero, since the request
# register is clocked ahead of the banks. All are rounded to 5 ps.
#
# The scan ports count from a lockup latch, which opens on the falling edge.
# scan_in's minimum is that half cycle (416.5 ps) less 71.5 ps for the clock
# between the latch's branch and the bank, and scan_out may change no earlier
# than 100 ps after the mean, which the bank's own latch meets by far. The
# top's functional constraints take out the setup of the scan crossings, so
# the scan ports' maximum bounds only the bank's side: scan_out's leaves the
# bank 653 ps from its falling-edge latch (674 ps at 943 ps, run r31, less
# the earlier falling edge).
set bank_budgets {
  request_valid {input {req_valid req_fill} 10 395}
  request_data {input {req_vpn[*] req_pasid[*] fill_size[*] fill_ppn[*] fill_perm[*]} 0 545}
  sweep_control {input {sweep_load sweep_start clear_all} 15 490}
  sweep_data {input {sweep_index[*] sweep_base[*] sweep_size[*] sweep_pasid[*]} 20 585}
  control {input {rst_n scan_en} 35 450}
  scan_in {input {scan_in[*]} 345 700}
  result {output {rsp_valid rsp_hit rsp_ppn[*] rsp_perm[*]} 0 460}
  sweep_done {output {sweep_done} 0 540}
  scan_out {output {scan_out[*]} -100 150}
}
