r14: the worst paths of each level, by class
============================================

The bank, the top and the flat design were timed again in OpenSTA 3.1.0 to list their worst paths by class. The bank and the top were read exactly as sign-off read them in run r13, which ran ``make signoff`` on the build of commit 101e04f (the design, constraints and flow of commit a651a25) with the layouts of run I of run r12. Each session took the netlist that sign-off wrote from its database, the Liberty files that its timing script names, its own extraction and the project's SDC. Every session's worst setup and hold slack equals sign-off's to within 0.05 ps. The flat design was timed by the flat timing script itself, on the router's SPEF of both levels, and repeats run r13's figures (setup +18.2 ps at SS, hold +14.2 ps at FF). Each session read one corner, in ``func`` and in ``shift``. Nothing was changed in the layout or the constraints.

``make worst-paths`` ran again on the clean build of run r16 (commit 4f15bcc, release 1.0), whose layouts and sign-off reports equal run r13's, and printed the same summary, byte for byte. Every figure below therefore holds for run r16 too.

A path is put in the first class that fits it:

.. list-table::
   :header-rows: 1

   * - Class
     - Paths
   * - SRAM
     - a path that starts or ends on a pin of ``fakeram_256x128`` (in the bank) or ``fakeregfile_32x46`` (at the top), whose only view is typical
   * - lockup
     - scan data that crosses from one bank to the next through a lockup latch, and at the bank its two halves (``scan_in`` to the first scan flop, the latch to ``scan_out``)
   * - scan
     - a path into a scan flop's SI or SE, into a lockup latch, or at a scan port
   * - register port
     - a path from ``reg_req``, ``reg_write``, ``reg_addr`` or ``reg_wdata``, or to ``reg_ack`` or ``reg_rdata``
   * - boundary
     - a path between a bank and the spine or between two banks, so on two branches of the H-tree. At the bank it is a port path against the partition budget, and at the top a path to or from a pin of the bank's timing view.
   * - other
     - every other path, among them the top's own ports

Results
-------

No class is below zero at any level, mode or corner. Each cell gives the worst slack in ``func`` as setup at SS, hold at SS and hold at FF, in ps (run r14).

.. list-table::
   :header-rows: 1

   * - Class
     - Bank
     - Top
     - Flat
   * - SRAM
     - +155.0, +127.2, +29.5
     - +424.0, +80.3, +21.6
     - +158.8, +83.1, +22.8
   * - boundary
     - +146.6, +17.4, +10.0
     - +117.3, +83.8, +37.1
     - +82.5, +83.7, +36.6
   * - register port
     - none
     - +111.3, +58.0, +27.1
     - +103.3, +59.4, +27.5
   * - scan
     - +151.0, +36.4, +13.5
     - +73.2, +46.5, +15.9
     - +76.5, +34.9, +14.2
   * - lockup
     - +56.0, +53.6, +20.1
     - set false, +519.4, +464.9
     - set false, +517.8, +463.9
   * - other
     - +101.0, +47.9, +17.2
     - +28.5, +46.2, +15.8
     - +18.2, +47.5, +16.6

In ``shift`` (10 ns) the worst setup is +861.5 ps at the bank (a lockup latch to ``scan_out``, against the mode's 4,000 ps output budget), +4,286.6 ps at the top and +4,279.5 ps flat (both a crossing from bank 0 to bank 1). Hold in ``shift`` is within 2 ps of ``func`` in every class but lockup, whose crossings gain half the shift period (+4,992.4 ps flat at FF). The top's functional SDC takes the crossings out of setup, so they are timed for setup in ``shift`` only.

The clock columns of the lists give each path's launch and capture latency and the H-tree cell that its clock leaves the arms by (``tap_u_bankN``, or ``registers_`` and ``gates_`` with ``west``, ``centre`` or ``east`` for the top's own trees). The skew is the capture latency less the launch latency, each with its own 5% derate and before the credit for the common part of the tree, so it overstates the skew of two flops that share most of their tree. At the top, a bank pin's latency is its tap alone, because the bank's own tree lies inside the timing view's arcs. The flat lists give the skew between branches.

SRAM pins
---------

Every figure of this class rests on the SRAMs' typical views, which each level's SDC derates by 0.90 and 1.10 on cell delay. Sign-off says the same ("paths that touch fakeram_256x128 are estimates"). The views give a setup and a hold time of 50.0 ps on every input at every slew. The derate does not reach timing checks, so every corner uses the same 50.0 ps. Their clock-to-output time at SS is the typical figure plus 10% (239.8 ps to ``rd_out[50]`` in the bank), while the kit's own cells take 2.03 times as long at SS as at FF (sign-off's corner check of the bank). These slacks are therefore estimates and not sign-off.

In the bank the worst setup runs from ``g_way[1]``'s read data through the way select into ``u_ways.page_q[11]`` (+155.0 ps), with the SRAM's clock 29.7 ps later than the capture flop's. The thinnest SRAM figure is hold at FF. At the top, ``u_inval_frontend.read_pointer_q[3]`` reaches ``u_queue_high``'s ``raddr_in[3]`` with +21.6 ps, because the queue's own clock buffer (``BUFx6f`` into 50.3 fF, 47.2 ps) brings ``rclk`` 16.6 ps after the pointer register's clock and the view asks 50 ps of hold.

.. code-block:: text

                        8.0  254.4   clock uncertainty
                      -24.7  229.7   clock reconvergence pessimism
                       50.0  279.7   library hold time
                            -301.3   data arrival time
                              21.6   slack (MET)

The first need is SS and FF views of both memories. Until then, the queue SRAM's clock buffer can be aimed at the pointer registers' arrival, and the top's hold ECO can be given a larger margin on the SRAM pins alone.

Bank to spine
-------------

In flat timing, the worst setup on two branches is the sweep broadcast from the invalidation front end at the east end to bank 0 in the north-west (+82.5 ps). The launch is on the east gate tree at 412.7 ps and the capture on bank 0's tap at 375.3 ps. The wire across the spine (27.6, 27.9, 12.9 and 27.3 fF on four stages) drives slews up to 203 ps, and the bank's two input hold buffers take 140 ps at that slew. A larger driver than ``rebuffer1265`` (an ``INVx1`` into 12.9 fF at 203 ps of slew) would shorten the slews. One more register on the sweep broadcast would add a cycle to an invalidation, which the testbench measured at 1,074 of the specification's 1,100 cycles (run r13).

The worst hold on two branches is the request bus into bank 0 (+36.6 ps at FF). The request register is on the west gate tree, whose clock reaches it at 205.3 ps at the earliest, while the bank's input register sees its clock at 272.7 ps at the latest, behind the bank's request gate. The tree above the west arm is common, which gives back 11.5 ps.

.. code-block:: text

                 7.4    0.4  205.3 ^ u_request_bus.req_vpn[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                18.9    1.9  272.7 ^ u_bank0/u_input.req_vpn_q[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                        8.0  280.7   clock uncertainty
                      -11.5  269.2   clock reconvergence pessimism
                              36.6   slack (MET)

The 67.4 ps between the two branches contain both the derates and the branches' own difference. Where the request bus's setup allows, aiming its gate later (two delay buffers stand ahead of its ICG) would narrow them.

The bank's hold margin
~~~~~~~~~~~~~~~~~~~~~~

The bank's sign-off hold of +10.0 ps at FF (run r13) is the path from ``req_vpn[0]`` to ``u_input.req_vpn_q[0]``, and eight of the next nine paths are bank inputs too. It has two causes.

* The partition budget puts the spine's launch at the bank's reference register with a minimum input delay of zero. That register (``u_sweep.g_range[1].base_q[10]``) sees its clock at 95.9 ps at the earliest, and the input register, behind ``u_input.u_request_gate``, at 110.0 ps at the latest. The 14.1 ps between them, the 8 ps of hold uncertainty and the 5.0 ps hold time leave 10.0 ps after the port's 8.3 ps and two ``BUFx2`` hold buffers (28.6 ps).
* Hold repair stopped at its margin of 15 ps after global routing (``worst slack min 15.0`` in the global route log), and the bank's flow repairs no hold after detailed routing. The router's extraction then read +7.0 ps (``u_input.req_vpn_q[27]``), and sign-off's own extraction +10.0 ps.

The budget is conservative. In flat timing the spine's request register and its inverter add 53.8 ps ahead of the worst of these inputs, and no boundary path has less than +36.6 ps at FF. A hold repair on the routed bank, as the top's ECO does, would aim for the 15 ps again. A minimum input delay taken from flat timing would instead free the hold buffers, but flat timing would then have to prove the new budget.

Tap balance
~~~~~~~~~~~

The taps stage of run I of run r12 found the four bank taps 11.5 ps apart at SS, with the west taps (banks 0 and 2) late, because the router gave the west arm 41 um of M7 jogs and the east arm 30 um. It swapped two cells of the east taps to their slower threshold and stopped at 5.8 ps, against its aim of 3 ps and the specification's limit of 10 ps:

.. code-block:: text

   taps at 243.3, 232.0, 243.2, 231.9 ps, spread 11.5 ps
   delay_tap_1_htree_tap_u_bank3_0: BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, spread 11.3 ps
   delay_tap_1_htree_tap_u_bank1_0: BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, spread 5.8 ps
   2 cells swapped, taps at 243.3, 237.6, 243.2, 237.5 ps, spread 5.8 ps

The stage tries one cell of the earliest tap at a time and keeps a swap only if the spread narrows. After two swaps, bank 3's only cell with a slower twin was its tap buffer, and that swap adds 6.8 ps, which alone leaves a spread of 6.8 ps, so the stage stopped. A trial in OpenSTA on the routed top, kept in memory only, swapped both east tap buffers to ``BUFx24_ASAP7_75t_R`` and read 1.3 ps at SS but 5.6 ps at FF. As built, the spread is 7.7 ps at FF (flat timing, run r13), because the same swaps add far less delay at FF (2.1 ps for a tap buffer, against 6.8 ps at SS), so they offset less of the arms' difference there. The spread is judged at SS only. The lasting fix is in the wire, by routing both arms with the same jogs, and swaps should then be judged at both corners.

Register port
-------------

Both directions of the register port meet their 500 ps budgets with margin. The worst setup is ``reg_rdata[13]`` (+111.3 ps at the top, +103.3 ps flat). Its ``SDFHx1`` takes 125.2 ps into 6.0 fF, and four hold buffers (156 ps at SS) sit on the output for its hold check against a minimum output delay of zero. The worst hold is ``reg_addr[3]`` into ``u_reg_block.word_q[1]`` (+27.1 ps at FF), whose clock arrives 13.6 ps after the reference register's, and which four hold buffers carry. A stronger flop on ``reg_rdata`` would widen the setup margin, and minimum delays on the south pins that the pads can promise would free the hold buffers on both sides.

Scan
----

In ``shift`` every setup slack is over 4 ns and shift speed limits nothing. Hold on the scan inputs is the same in both modes, and its worst paths are direct QN to SI links between neighbouring flops under different clock gates. In every bank of the flat design, ``u_large.g_entry[2].entry_base_q[36]`` feeds ``g_entry[5].entry_pasid_q[10]`` with +14.2 ps at FF. The two gates' clocks are 38.1 ps apart (13.3 ps after the common part), against 42 ps of clock to output and no hold buffer. At the top the worst is +15.9 ps (``u_sweep_pacer``). Stitching the bank's chains so that neighbours share a clock gate, as the top's chains are grouped by gate (commit 088c8fe), would remove most of this skew.

The top's worst scan setup in ``func`` is ``scan_in[4]`` to bank 2 (+73.2 ps at the top, +76.5 ps flat) against the 500 ps budget of the south pins.

Lockup crossings
~~~~~~~~~~~~~~~~

Between banks the lockup latches work as intended. Every crossing has at least +463.9 ps of hold at FF in flat timing, about half the cycle, and +4,279.5 ps of setup in ``shift``.

The bank's own figures for the crossings rest on a wrong constraint. Its SDC gives ``scan_in`` a minimum input delay of 0, although the previous bank's latch opens on the falling edge. Hold repair therefore put three or four hold buffers on each ``scan_in`` (155 ps at SS on ``scan_in[2]``), and the functional SDC of the bank times ``scan_in`` for setup at 943 ps, which the top's SDC sets false. Together they make the bank's sign-off setup of +56.0 ps (``scan_in[2]`` to ``u_input.fill_ppn_q[36]/SI``) a path that carries no function. The bank's worst functional setup is +101.0 ps. Setting the minimum delay of ``scan_in`` to the falling edge, whose half cycle its maximum delay already counts, would let hold repair drop these buffers.

Other paths
-----------

The design's least setup margin is in this class, inside the fill guard: ``u_fill_guard.input_page_q[0]`` to ``u_fill_guard.write_ppn[19]`` (+28.5 ps at the top in sign-off, +18.2 ps flat). Eight hold buffers sit on the path (about 270 ps at SS), three after the launch flop and five at the capture flop's D, which shorter paths through the same nets need for hold. In flat timing the launch hangs off the west register tree at 402.0 ps, and the capture off the centre gate tree behind the fill guard's stage gate, 30.4 ps earlier. The ten worst setup paths at the top and flat all end in the fill guard. The top's hold ECO already keeps a setup margin, so the next step is to delay the short paths into ``write_ppn[19]`` before they join this one, which would free most of the five buffers at its D. The two figures of this path differ by 10.3 ps, mostly in the capture clock (1,322.0 against 1,314.7 ps). Sign-off extracts its own parasitics with via resistances set, while flat timing reads the router's SPEF.

The top's worst hold is on the west inputs, ``lookup_addr[49]`` into ``u_lookup_input.west_addr[49]`` (+15.8 ps at FF). The west input registers see their clock 35.6 ps after the reference register, and the port's zero minimum delay gets no credit for a common tree, so four hold buffers hold it at +15.8 ps. In the bank, the worst are the range compare for setup (+101.0 ps, ``u_sweep.g_range[1].size_q[5]`` to ``u_sweep.clear_q[0]``) and ``u_ways.vpn_q`` to ``vpn_low_q`` for hold (+17.2 ps at FF).

The ten worst paths
-------------------

The lists are in ``func`` (run r14). The skew is in ps, as defined under Results.

.. code-block:: text

   atc_bank, setup at SS
      56.0  lockup    -37.5  scan_in[2] -> u_input.fill_ppn_q[36]$_DFF_P_/SI
      61.2  lockup    -37.3  scan_in[3] -> u_input.fill_perm_q[5]$_DFF_P_/SI
      61.5  lockup    -32.9  scan_in[4] -> u_large.g_entry[0].entry_page_q[31]$_DFF_P_/SI
      68.7  lockup    -35.6  scan_in[6] -> u_output.rsp_ppn[16]$_SDFF_PN0_/SI
      81.6  lockup    -37.5  scan_in[0] -> u_input.fill_ppn_q[17]$_DFF_P_/SI
      82.2  lockup    -33.6  scan_in[7] -> u_input.sweep_base_q[3]$_DFF_P_/SI
      83.0  lockup      2.2  scan_lockup_4/Q -> scan_out[4]
      83.0  lockup    -37.9  scan_in[1] -> u_input.fill_ppn_q[28]$_DFF_P_/SI
      83.1  lockup      2.1  scan_lockup_3/Q -> scan_out[3]
      83.1  lockup      2.1  scan_lockup_7/Q -> scan_out[7]

   atc_bank, hold at SS
      17.4  boundary   41.3  req_vpn[0] -> u_input.req_vpn_q[0]$_DFF_P_/D
      23.1  boundary   41.6  req_vpn[2] -> u_input.req_vpn_q[2]$_DFF_P_/D
      25.2  boundary   41.7  req_vpn[12] -> u_input.req_vpn_q[12]$_DFF_P_/D
      26.6  boundary   36.0  sweep_pasid[9] -> u_input.sweep_pasid_q[9]$_DFF_P_/D
      26.8  boundary   35.9  sweep_pasid[17] -> u_input.sweep_pasid_q[17]$_DFF_P_/D
      27.6  boundary   41.4  req_vpn[4] -> u_input.req_vpn_q[4]$_DFF_P_/D
      27.8  boundary   42.4  req_vpn[27] -> u_input.req_vpn_q[27]$_DFF_P_/D
      28.1  boundary   41.3  req_vpn[6] -> u_input.req_vpn_q[6]$_DFF_P_/D
      28.4  boundary   41.7  req_vpn[5] -> u_input.req_vpn_q[5]$_DFF_P_/D
      28.4  boundary   41.9  req_vpn[13] -> u_input.req_vpn_q[13]$_DFF_P_/D

   atc_bank, hold at FF
      10.0  boundary   14.1  req_vpn[0] -> u_input.req_vpn_q[0]$_DFF_P_/D
      11.9  boundary   15.4  req_vpn[27] -> u_input.req_vpn_q[27]$_DFF_P_/D
      12.5  boundary   13.4  sweep_pasid[9] -> u_input.sweep_pasid_q[9]$_DFF_P_/D
      12.7  boundary   14.6  req_vpn[2] -> u_input.req_vpn_q[2]$_DFF_P_/D
      12.8  boundary   15.3  req_pasid[4] -> u_input.req_pasid_q[4]$_DFF_P_/D
      12.9  boundary   15.5  req_vpn[15] -> u_input.req_vpn_q[15]$_DFF_P_/D
      13.0  boundary   15.4  req_vpn[20] -> u_input.req_vpn_q[20]$_DFF_P_/D
      13.3  boundary   15.8  req_pasid[2] -> u_input.req_pasid_q[2]$_DFF_P_/D
      13.5  scan       17.0  u_large.g_entry[2].entry_base_q[36]$_DFF_P_/QN -> u_large.g_entry[5].entry_pasid_q[10]$_DFF_P_/SI
      13.5  boundary   14.5  req_vpn[12] -> u_input.req_vpn_q[12]$_DFF_P_/D

   atc_top, setup at SS
      28.5  other     -29.3  u_fill_guard.input_page_q[0]$_DFF_P_/QN -> u_fill_guard.write_ppn[19]$_DFF_P_/D
      43.2  other     -71.3  u_fill_guard.input_addr_q[1]$_DFF_P_/QN -> u_fill_guard.u_table.fill_group_q[9][0]$_SDFF_PN0_/D
      45.6  other     -62.0  u_inval_frontend.poison_base[37]$_DFF_P_/QN -> u_fill_guard.u_table.poison_level_q[15][4]$_DFF_P_/D
      48.4  other     -74.0  u_fill_guard.input_pasid_q[5]$_DFF_P_/QN -> u_fill_guard.u_table.fill_group_q[7][5]$_DFF_P_/D
      52.3  other     -58.7  u_inval_frontend.poison_pasid[14]$_DFF_P_/QN -> u_fill_guard.u_table.poison_hit_q[1]$_SDFF_PN0_/D
      53.7  other     -29.4  u_fill_guard.input_page_q[0]$_DFF_P_/QN -> u_fill_guard.size_log2_q[2]$_DFF_P_/D
      55.6  other     -57.2  fill_page[17] -> u_fill_guard.input_page_q[17]$_DFF_P_/D
      56.2  other     -57.8  u_inval_frontend.poison_pasid[4]$_DFF_P_/QN -> u_fill_guard.u_table.poison_hit_q[5]$_SDFF_PN0_/D
      58.0  other     -61.3  u_inval_frontend.poison_base[17]$_DFF_P_/QN -> u_fill_guard.u_table.poison_level_q[11][0]$_DFF_P_/D
      59.1  other     -57.2  fill_page[5] -> u_fill_guard.input_page_q[5]$_DFF_P_/D

   atc_top, hold at SS
      46.2  other      60.4  u_context_pipe.g_stage[2].addr_stage[7]$_DFF_P_/QN -> u_context_pipe.g_stage[3].addr_stage[7]$_DFF_P_/D
      46.5  scan       60.4  u_fill_guard.u_table.g_entry[25].pasid_q[15]$_DFF_P_/QN -> u_fill_guard.u_table.g_entry[23].pasid_q[19]$_DFF_P_/SI
      46.7  other      61.0  u_context_pipe.g_stage[2].id_stage[3]$_DFF_P_/QN -> u_context_pipe.g_stage[3].id_stage[3]$_DFF_P_/D
      46.9  other      60.4  u_context_pipe.g_stage[2].addr_stage[5]$_DFF_P_/QN -> u_context_pipe.g_stage[3].addr_stage[5]$_DFF_P_/D
      47.0  other      60.4  u_context_pipe.g_stage[2].id_stage[4]$_DFF_P_/QN -> u_context_pipe.g_stage[3].id_stage[4]$_DFF_P_/D
      47.5  other      60.3  u_context_pipe.g_stage[2].addr_stage[3]$_DFF_P_/QN -> u_context_pipe.g_stage[3].addr_stage[3]$_DFF_P_/D
      47.8  other      60.5  u_context_pipe.g_stage[2].id_stage[1]$_DFF_P_/QN -> u_context_pipe.g_stage[3].id_stage[1]$_DFF_P_/D
      47.9  other      61.0  u_context_pipe.g_stage[2].addr_stage[46]$_DFF_P_/QN -> u_context_pipe.g_stage[3].addr_stage[46]$_DFF_P_/D
      48.0  other      61.2  u_context_pipe.g_stage[2].addr_stage[36]$_DFF_P_/QN -> u_context_pipe.g_stage[3].addr_stage[36]$_DFF_P_/D
      48.0  other      60.0  u_context_pipe.g_stage[2].pasid_stage[10]$_DFF_P_/QN -> u_context_pipe.g_stage[3].pasid_stage[10]$_DFF_P_/D

   atc_top, hold at FF
      15.8  other      35.6  lookup_addr[49] -> u_lookup_input.west_addr[49]$_DFF_P_/D
      15.9  scan       33.5  u_sweep_pacer.bank_fill_q[1]$_SDFF_PN0_/QN -> u_sweep_pacer.swept_q[17]$_SDFFE_PN0P_/SI
      15.9  other      35.8  lookup_addr[56] -> u_lookup_input.west_addr[56]$_DFF_P_/D
      16.0  other      34.6  lookup_addr[5] -> u_lookup_input.west_addr[5]$_DFF_P_/D
      16.0  scan       33.5  u_sweep_pacer.bank_busy_q[1]$_SDFF_PN0_/QN -> u_sweep_pacer.bank_written_q[1]$_SDFF_PN0_/SI
      16.1  other      34.5  lookup_addr[11] -> u_lookup_input.west_addr[11]$_DFF_P_/D
      16.1  scan       34.0  u_fill_guard.u_table.record_entry_q[25]$_DFFE_PP_/QN -> u_fill_guard.u_table.g_entry[31].free_ahead_q$_SDFF_PN0_/SI
      16.2  other      35.7  lookup_addr[31] -> u_lookup_input.west_addr[31]$_DFF_P_/D
      16.4  other      34.6  lookup_addr[9] -> u_lookup_input.west_addr[9]$_DFF_P_/D
      16.4  other      34.8  lookup_id[8] -> u_lookup_input.west_id[8]$_DFF_P_/D

   flat, setup at SS
      18.2  other     -30.4  u_fill_guard.input_page_q[0]$_DFF_P_/QN -> u_fill_guard.write_ppn[19]$_DFF_P_/D
      28.6  other     -54.0  u_inval_frontend.poison_pasid[14]$_DFF_P_/QN -> u_fill_guard.u_table.poison_hit_q[1]$_SDFF_PN0_/D
      28.7  other     -67.0  u_fill_guard.input_addr_q[1]$_DFF_P_/QN -> u_fill_guard.u_table.fill_group_q[9][0]$_SDFF_PN0_/D
      31.5  other     -39.3  u_context_pipe.g_stage[4].addr_stage[33]$_DFF_P_/QN -> u_fill_guard.u_table.lookup_group_q[1][2]$_DFF_P_/D
      33.8  other     -58.0  u_inval_frontend.poison_base[37]$_DFF_P_/QN -> u_fill_guard.u_table.poison_level_q[15][4]$_DFF_P_/D
      35.2  other     -37.8  u_context_pipe.g_stage[4].addr_stage[28]$_DFF_P_/QN -> u_fill_guard.u_table.lookup_group_q[1][1]$_DFF_P_/D
      36.3  other     -52.8  u_inval_frontend.poison_pasid[4]$_DFF_P_/QN -> u_fill_guard.u_table.poison_hit_q[5]$_SDFF_PN0_/D
      38.2  other     -69.8  u_fill_guard.input_pasid_q[5]$_DFF_P_/QN -> u_fill_guard.u_table.fill_group_q[7][5]$_DFF_P_/D
      41.8  other     -55.1  u_inval_frontend.poison_pasid[11]$_DFF_P_/QN -> u_fill_guard.u_table.poison_hit_q[9]$_SDFF_PN0_/D
      42.0  other     -30.4  u_fill_guard.input_page_q[0]$_DFF_P_/QN -> u_fill_guard.size_log2_q[2]$_DFF_P_/D

   flat, hold at SS
      34.9  scan       74.4  u_bank3/u_sweep.clear_last_q$_SDFF_PN0_/QN -> u_bank3/u_sweep.g_range[3].pasid_q[10]$_DFF_P_/SI
      34.9  scan       74.4  u_bank1/u_sweep.clear_last_q$_SDFF_PN0_/QN -> u_bank1/u_sweep.g_range[3].pasid_q[10]$_DFF_P_/SI
      34.9  scan       74.9  u_bank2/u_sweep.clear_last_q$_SDFF_PN0_/QN -> u_bank2/u_sweep.g_range[3].pasid_q[10]$_DFF_P_/SI
      34.9  scan       74.9  u_bank0/u_sweep.clear_last_q$_SDFF_PN0_/QN -> u_bank0/u_sweep.g_range[3].pasid_q[10]$_DFF_P_/SI
      36.7  scan       67.4  u_bank3/u_output.rsp_ppn[25]$_SDFF_PN0_/QN -> u_bank3/u_input.sweep_base_q[12]$_DFF_P_/SI
      36.7  scan       67.4  u_bank1/u_output.rsp_ppn[25]$_SDFF_PN0_/QN -> u_bank1/u_input.sweep_base_q[12]$_DFF_P_/SI
      36.7  scan       67.9  u_bank2/u_output.rsp_ppn[25]$_SDFF_PN0_/QN -> u_bank2/u_input.sweep_base_q[12]$_DFF_P_/SI
      36.7  scan       67.9  u_bank0/u_output.rsp_ppn[25]$_SDFF_PN0_/QN -> u_bank0/u_input.sweep_base_q[12]$_DFF_P_/SI
      37.7  scan       65.8  u_bank3/u_sweep.read_set_q[0]$_DFF_P_/QN -> u_bank3/u_sweep.read_set_q[2]$_DFF_P_/SI
      37.7  scan       65.8  u_bank1/u_sweep.read_set_q[0]$_DFF_P_/QN -> u_bank1/u_sweep.read_set_q[2]$_DFF_P_/SI

   flat, hold at FF
      14.2  scan       38.1  u_bank3/u_large.g_entry[2].entry_base_q[36]$_DFF_P_/QN -> u_bank3/u_large.g_entry[5].entry_pasid_q[10]$_DFF_P_/SI
      14.2  scan       38.1  u_bank1/u_large.g_entry[2].entry_base_q[36]$_DFF_P_/QN -> u_bank1/u_large.g_entry[5].entry_pasid_q[10]$_DFF_P_/SI
      14.2  scan       39.1  u_bank2/u_large.g_entry[2].entry_base_q[36]$_DFF_P_/QN -> u_bank2/u_large.g_entry[5].entry_pasid_q[10]$_DFF_P_/SI
      14.2  scan       39.1  u_bank0/u_large.g_entry[2].entry_base_q[36]$_DFF_P_/QN -> u_bank0/u_large.g_entry[5].entry_pasid_q[10]$_DFF_P_/SI
      14.3  scan       42.2  u_bank3/u_large.g_entry[1].entry_base_q[11]$_DFF_P_/QN -> u_bank3/u_ways.vpn_q[29]$_DFF_P_/SI
      14.3  scan       43.2  u_bank0/u_large.g_entry[1].entry_base_q[11]$_DFF_P_/QN -> u_bank0/u_ways.vpn_q[29]$_DFF_P_/SI
      14.3  scan       42.2  u_bank1/u_large.g_entry[1].entry_base_q[11]$_DFF_P_/QN -> u_bank1/u_ways.vpn_q[29]$_DFF_P_/SI
      14.3  scan       43.2  u_bank2/u_large.g_entry[1].entry_base_q[11]$_DFF_P_/QN -> u_bank2/u_ways.vpn_q[29]$_DFF_P_/SI
      14.6  scan       40.7  u_bank3/u_large.g_entry[1].entry_base_q[43]$_DFF_P_/QN -> u_bank3/u_large.g_entry[0].entry_base_q[42]$_DFF_P_/SI
      14.6  scan       41.7  u_bank0/u_large.g_entry[1].entry_base_q[43]$_DFF_P_/QN -> u_bank0/u_large.g_entry[0].entry_base_q[42]$_DFF_P_/SI

Repeating the lists
-------------------

``make worst-paths`` runs the twelve sessions (three levels, two modes, SS and FF), three at a time on one thread each, and writes the lists, the worst path of each class in full and a summary to ``build/worst_paths``. It reads the last sign-off runs under ``build/signoff`` and the routed levels under ``build/atc_*/final``, and took 14 minutes. A session stops with an error if an input or the sign-off report is missing, if its worst slack differs from sign-off's, or if a class that the level must hold has no path. The summary step stops if a session's list is missing or empty.

Not checked
-----------

* TT was not listed, and setup at FF was not listed.
* Sign-off and flat timing use one set of RC rules for SS and FF (sign-off's corner note), so the wires are the same at both corners. Hold at FF on wire-heavy paths, such as the boundary's, may be optimistic by the difference to a minimum RC.
* The SRAM class rests on typical views, as above.
* The tap trial was not written back, and no layout was changed.
