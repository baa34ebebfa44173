# Bank partition budgets

# Boundary cycle
# The top and the bank share the period less the setup uncertainty.
set boundary_cycle 913

# Port groups
# Each group gives its direction, ports and the top's share as minimum and
# maximum delay in ps, against the bank's mean clock arrival. An input's
# delays bound the time from that mean until the top delivers the bit. An
# output's maximum is the time that the top needs from the pin to its
# register, and its minimum less than zero lets the bank change the pin no
# earlier than that far after the mean.
#
# The top's share moved by up to 60 ps between trial layouts, because the
# top's repairs see only the sum. Each maximum was set to leave at least
# 25 ps to the top's latest arrival and to the bank's share in the trials of
# run r20, measured by flat timing at SS, and lies near the middle where
# there is room. Each minimum is at least 10 ps below the top's earliest
# arrival in those trials, at FF, and the request data keep zero, because
# the request register is clocked ahead of the banks. All are rounded to 5 ps.
#
# The scan ports count from a lockup latch, which opens on the falling edge.
# scan_in's minimum is that half cycle less 71.5 ps for the clock between the
# latch's branch and the bank, and scan_out may change no earlier than 100 ps
# after the mean, which the bank's own latch meets by far. The top's
# functional constraints take out the setup of the scan crossings, so the
# scan ports' maximum bounds only the bank's side.
set bank_budgets {
  request_valid {input {req_valid req_fill} 10 460}
  request_data {input {req_vpn[*] req_pasid[*] fill_size[*] fill_ppn[*] fill_perm[*]} 0 635}
  sweep_control {input {sweep_load sweep_start clear_all} 15 560}
  sweep_data {input {sweep_index[*] sweep_base[*] sweep_size[*] sweep_pasid[*]} 5 700}
  control {input {rst_n scan_en} 35 520}
  scan_in {input {scan_in[*]} 400 700}
  result {output {rsp_valid rsp_hit rsp_ppn[*] rsp_perm[*]} 0 515}
  sweep_done {output {sweep_done} 0 640}
  scan_out {output {scan_out[*]} -100 200}
}
