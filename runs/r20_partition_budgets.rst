r20: partition budgets that hold on each side, scan_in from the latch, and the bank's hold ECO
===============================================================================================

Release 1.0 gave every bank input an input delay of 450 ps and every output an output delay of 550 ps, all with minimum delays of zero. The top delivered the request and sweep inputs later than that, so the bank's sign-off proved nothing about its side of those boundaries, and only flat timing held the sum. This run derives each port group's budget from the layout as built, makes flat timing measure both sides against it, constrains ``scan_in`` from the lockup latch that feeds it, and adds a hold ECO on the routed bank.

Measuring both sides
--------------------

The budgets now sit in one table among the bank's constraints, which the bank's SDC files and flat timing both read. For every group, flat timing takes the top's share at the bank's own first cells (for an input, the latest arrival at SS and the earliest at FF, after the bank's mean clock arrival) and the bank's share from the required time there, and fails when either side leaves its part. On the layout of release 1.0, with its old groups, the check failed four shares:

.. code-block:: text

   request    top's share, setup          573.1 ps <=  450.0  FAIL  (u_bank1/hold1912/A)
   sweep      top's share, setup          668.5 ps <=  450.0  FAIL  (u_bank0/hold1993/A)
   sweep_done top's share, setup          577.7 ps <=  550.0  FAIL  (u_bank1/_20064_/Y)
   scan_out   top's need, hold             30.8 ps <=    0.0  FAIL  (u_bank3/rebuffer1230/Y)

Every bank share passed there, by far on the inputs (at most 331.5 ps of 463 ps), because a bank that registers its ports next to the pins needs little. Valid bits and data arrive at different times (``req_valid`` at 355 ps, the request data at up to 573 ps), so each of the request and sweep groups was split into a valid or control group and a data group.

Choosing the budgets
--------------------

Each change of a budget rebuilds the bank and its views and so moves the top, whose repairs see only the sum of the two shares. Three trial layouts were built and measured with flat timing:

.. list-table:: Top's share at SS and earliest arrival at FF, in ps (flat timing)
   :header-rows: 1

   * - Group
     - Release 1.0
     - Trial 1
     - Trial 2
     - Trial 3
   * - request valid
     - 354.7, 22.5
     - 409.0, 34.4
     - 378.1, 22.6
     - 365.9, 23.9
   * - request data
     - 573.1, 14.2
     - 548.9, 21.2
     - 608.1, 20.2
     - 564.9, 21.4
   * - sweep control
     - 472.1, 32.1
     - 488.9, 29.0
     - 464.0, 35.2
     - 489.5, 25.6
   * - sweep data
     - 668.5, 43.7
     - 648.7, 39.6
     - 635.8, 19.6
     - 646.0, 19.9
   * - ``rst_n``
     - 294.6, 65.1
     - 298.6, 79.3
     - 333.3, 49.6
     - 443.9, 80.2

Trial 1 took each maximum as the top's latest arrival plus 25 ps. It failed ``req_valid`` (409.0 against 380 ps) and the bank's ``scan_out`` share (673.7 against 663 ps). Trial 2 placed each maximum midway between the top's arrival and what the bank's share leaves, and failed the request data (608.1 against 605 ps), two minimum delays (sweep data and ``rst_n``, whose earliest arrivals fell by 20 and 30 ps), and the top's sign-off (``cpl_ready``, -1.8 ps, on hold buffers that a larger ECO margin had added). The top's share moved by up to 60 ps from one trial to the next. Trial 3 set each maximum to leave at least 25 ps to each side over the trials, and each minimum at least 10 ps under the top's earliest arrival, and passed all 18 shares. Its budgets are the ones kept:

.. code-block:: text

   request_valid {input {req_valid req_fill} 10 460}
   request_data {input {req_vpn[*] req_pasid[*] fill_size[*] fill_ppn[*] fill_perm[*]} 0 635}
   sweep_control {input {sweep_load sweep_start clear_all} 15 560}
   sweep_data {input {sweep_index[*] sweep_base[*] sweep_size[*] sweep_pasid[*]} 5 700}
   control {input {rst_n scan_en} 35 520}
   scan_in {input {scan_in[*]} 400 700}
   result {output {rsp_valid rsp_hit rsp_ppn[*] rsp_perm[*]} 0 515}
   sweep_done {output {sweep_done} 0 640}
   scan_out {output {scan_out[*]} -100 200}

A trial with ``scan_out`` allowed to change only from 400 ps after the mean made the router's hold repair put two buffers on each ``scan_out`` path, and left it 2.5 ps of setup in the router's extraction. The latch opens 471.5 ps after the edge, so the buffers served nothing. The cause was not found. With 100 ps no buffer goes there, and the top's need of 43.8 ps is still inside it.

``scan_in`` from the latch
--------------------------

``scan_in`` now has a minimum delay of 400 ps in ``func`` (the half cycle less 71.5 ps for the clock between the latch's branch and the bank) and 4,900 ps in ``shift``. Bank 2, the first bank of each chain, took ``scan_in`` straight from the top's port, 17.2 ps after its mean at FF, so each chain now enters through a lockup latch at the top (``scan_head_0`` to ``scan_head_7``), and bank 2's earliest ``scan_in`` comes 469.3 ps after its mean. The head latches would borrow time from the south pins' 500 ps budget in ``func``, so the top's ``func`` constraints take the setup of the ``scan_in`` ports out, with the same proof as the other scan crossings (the equivalence check with ``scan_en`` at 0). Scan shift and capture pass through every chain on the routed netlists (``make scan-bank``, ``make scan-top``), with five latches in each chain of the top.

With the hold buffers gone from ``scan_in`` and ``rst_n``, those ports met logic with no buffer, and the sign-off command's electrical check failed in trial 1 (``port_buffers: 9 ports meet logic with no buffer or pad between``). The bank's ECO now gives every input that still meets a cell other than a buffer a port buffer.

The bank's worst setup in sign-off moved from the ``scan_in`` path, which carries no function (+56.0 ps), to the sweep data (``sweep_base[13]`` to ``u_input.sweep_base_q[13]``, +25.6 ps). Its budget now carries the top's real arrival, and the bank keeps 213 ps of the cycle for its inputs. The flat path across the same boundary has +118.6 ps.

Chains by clock gate
--------------------

The bank's chains now keep each clock gate's flops together, as the top's segments do, with the grouping procs shared by both levels. Each chain of 403 or 404 flops runs under 8 to 14 clocks. In release 1.0 the bank's worst scan hold was +13.5 ps (run r14), a shift between two gates 38 ps apart. Now the bank's worst hold at sign-off is an SRAM address pin (``u_input.req_vpn_q[2]`` into ``g_way[1]``, +15.0 ps, an estimate on the SRAM's typical view), and its worst shift, +17.1 ps, stays under one gate (``u_large.g_entry[3]``).

Hold ECO on the routed bank
---------------------------

A new stage repairs hold on the routed and extracted bank, with a hold margin of 12 ps and a setup margin of 20 ps, routes the changed nets again and writes the final database. It reports the worst hold at FF before and after (router's extraction):

.. code-block:: text

   before the hold ECO
   u_input.req_vpn_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  117.42  127.48   10.05 (MET)
   after the hold ECO
   u_input.fill_ppn_q[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  119.94  136.73   16.78 (MET)

It added 265 hold buffers and left no routing violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run r16)
     - This run
   * - bank sign-off, setup and hold
     - +56.0 ps (``scan_in``), +10.0 ps
     - +25.6 ps (sweep data), +15.0 ps
   * - bank hold buffers
     - 920, 2.79% of the logic area
     - 765, 2.29%
   * - shares inside their budgets (flat)
     - 14 of 18, on the old groups
     - 18 of 18
   * - bank 2's earliest ``scan_in`` after its mean, FF
     - 17.2 ps
     - 469.3 ps

The bank's figures are of trial 3, whose bank is the bank of the final layout, and the shares are of the final layout, which also carries the H-tree of run r21 and the fill guard's repair of run r22.

What was not checked
--------------------

The top's flow does not see the budgets, so the top's share is only measured, not closed. A later change to the top can move it by tens of ps, and flat timing is then the check that finds it. Flat timing measures the shares in ``func`` only. The scan groups' setup is not timed in ``func`` at the top, so their maximum bounds only the bank's side, and ``shift`` times the crossings.
