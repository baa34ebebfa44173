Interface
=========

The address translation cache (ATC) takes one lookup a cycle on its west edge and returns a hit or a miss on its east edge eight cycles later. The host link on the east edge answers each miss with a fill, sends invalidation ranges, and takes one completion for each invalidation pass. A request/acknowledge register port on the south edge reads the counters and starts a flush. Everything runs on one clock, ``clk``, at 1.2 GHz (833 ps) from release 2.0 on (1.06 GHz, 943 ps, in releases 1.0 to 1.2).

This document gives what is seen at the ports and registers, and is complete enough to verify the design from. Cycle numbers count rising edges of ``clk``. A transfer on a valid/ready interface takes place at a rising edge at which both valid and ready are high. Every output comes from a register, except ``scan_out``.

Clock and reset
---------------

``rst_n`` is active low and synchronous to ``clk``. It is registered twice at the top, and the top's logic is held in reset by a register loaded from ``rst_n`` and both stages together. Each bank registers the second stage once more, so the top and the banks leave reset at the same edge. The ready, valid and acknowledge outputs are cleared from ``rst_n`` itself.

Let edge R be the first edge at which ``rst_n`` is sampled low. From edge R+1 until the readies rise again after the reset, every valid, ready and acknowledge output is low as sampled, so no transfer is accepted and no result or completion is presented. The data outputs are zero from edge R+2, and at R+1 they may still show their last values. Transfers taken at edge R or earlier are complete at the port, and everything that they started is discarded, together with the cache contents, the invalidation queue, the miss table and the counters. No result, completion or register answer for work accepted before the reset is presented after it. A reset of one cycle is enough.

Let edge X be the first edge at which ``rst_n`` is sampled high again. ``lookup_ready``, ``inval_ready`` and ``fill_ready`` are high from edge X+4 at the latest, and a transfer is accepted in the first cycle in which its ready is high. A register request that is pending when reset starts is dropped. A request that is held through the reset, or first sampled before X+2, is taken as first sampled at X+2, so ``reg_ack`` rises at X+3 at the earliest.

After a reset the host link must send no fill for a miss that it saw before the reset, and must itself complete every invalidation whose completion it had not received. The cache is empty, so no stale translation can leave after the reset.

Scan ports are not functional. Hold ``scan_en`` low and ``scan_in`` at any value in normal operation.

Ports
-----

Inputs are sampled at the rising edge of ``clk``. Budgets are given against the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Meaning
   * - west
     - ``lookup_valid``
     - in
     - 1
     - a lookup is offered
   * - west
     - ``lookup_ready``
     - out
     - 1
     - a lookup is accepted at this edge if ``lookup_valid`` is high
   * - west
     - ``lookup_addr``
     - in
     - 57
     - virtual address VA[56:0]
   * - west
     - ``lookup_pasid``
     - in
     - 20
     - process address space ID
   * - west
     - ``lookup_id``
     - in
     - 12
     - the requester's tag, returned with the result
   * - east
     - ``result_valid``
     - out
     - 1
     - a result is presented; there is no backpressure
   * - east
     - ``result_hit``
     - out
     - 1
     - the lookup hit
   * - east
     - ``result_id``, ``result_addr``, ``result_pasid``
     - out
     - 12, 57, 20
     - the lookup's ID, VA[56:0] and PASID
   * - east
     - ``result_page``
     - out
     - 40
     - physical page PA[51:12] on a hit, zero on a miss
   * - east
     - ``result_perm``
     - out
     - 6
     - permissions on a hit, zero on a miss
   * - east
     - ``inval_valid``, ``inval_ready``
     - in, out
     - 1, 1
     - invalidation handshake
   * - east
     - ``inval_addr``, ``inval_s``
     - in
     - 45, 1
     - VA[56:12] and the S bit of a size-encoded range
   * - east
     - ``inval_pasid``
     - in
     - 20
     - PASID of the range
   * - east
     - ``inval_itag``
     - in
     - 5
     - invalidation tag, reported in the completion vector
   * - east
     - ``inval_local``
     - in
     - 1
     - the invalidation is the host link's own, reported on ``cpl_local``
   * - east
     - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1, 1
     - completion handshake
   * - east
     - ``cpl_itag_vector``
     - out
     - 32
     - bit i is set for each invalidation with ITag i in the pass
   * - east
     - ``cpl_local``
     - out
     - 1
     - the pass held at least one invalidation with ``inval_local`` set
   * - east
     - ``fill_valid``, ``fill_ready``
     - in, out
     - 1, 1
     - fill handshake
   * - east
     - ``fill_addr``
     - in
     - 45
     - VA[56:12] of the missed page that the fill answers
   * - east
     - ``fill_pasid``
     - in
     - 20
     - PASID of the miss
   * - east
     - ``fill_page``, ``fill_s``
     - in
     - 40, 1
     - PA[51:12] and the S bit of the size-encoded translation
   * - east
     - ``fill_perm``
     - in
     - 6
     - permissions of the translation
   * - south
     - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - register request and acknowledge
   * - south
     - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 12, 32
     - write or read, byte address, write data
   * - south
     - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high
   * - south
     - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, reset
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan shift enable and eight chains

.. list-table:: Port budgets in ``func`` (minimum delays are zero)
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - west inputs, ``lookup_ready``
     - 380 ps
     - 420 ps
   * - east
     - 470 ps
     - 420 ps
   * - register port, ``rst_n``, scan
     - 500 ps
     - 500 ps

In ``shift`` every port's budget is 40% of the 10 ns period. Each port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF.

Permissions
-----------

``fill_perm`` and ``result_perm`` share one layout.

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - read
   * - 1
     - write
   * - 2
     - untranslated access only
   * - 3
     - execute
   * - 4
     - privileged
   * - 5
     - no snoop

Size encoding
-------------

Invalidation ranges and fill translations use the PCIe size encoding on a field F whose bit 0 is address bit 12 (``inval_addr`` for invalidations, ``fill_page`` for fills). With S low the size is 4 KB. With S high, let n be the number of consecutive ones in F counted from bit 0; the size is 2^(13+n) bytes. An all-ones ``inval_addr`` with S high is the whole 2^57 byte space. The range is naturally aligned, so the bits of F below the size are ignored as address bits.

A fill's translation covers the aligned block of its size that contains ``fill_addr``. Its physical base is ``fill_page`` with the bits below the size cleared.

Two aligned ranges overlap exactly when their addresses agree above the larger of the two sizes. Every range comparison in the design (lookup against entry, invalidation against entry, invalidation against miss) uses this rule together with PASID equality. There is no invalidation of all PASIDs.

Lookups
-------

A lookup is accepted at edge E0 when ``lookup_valid`` and ``lookup_ready`` are both high. Its result is presented with ``result_valid`` high in the cycle after edge E7, so the host link captures it at edge E8, eight cycles after acceptance. Results leave in the order in which the lookups were accepted, one per accepted lookup. ``result_id``, ``result_addr`` and ``result_pasid`` return the lookup's fields.

A lookup hits an entry when the PASIDs are equal, the entry is valid, and the lookup's VA lies inside the entry's range. On a hit, ``result_page`` holds the entry's physical page with every bit below the entry's size taken from the VA. When a way of the set and a large-page entry both hit, the way is returned, because its page is smaller. When several ways of the set hit, or several large-page entries, they hold the same translation as long as the host link keeps its rules, and the lowest way or index is returned. A lookup that hits two different translations of one set, which only a host link that breaks the replacement rule can cause, returns one of them. While ``result_valid`` is low, every other result output is zero.

``lookup_ready`` comes from a register and never depends on ``lookup_valid``. It is low:

* from R+1 during reset, until X+4 at the latest;
* in each fill slot, where a written fill accepted at edge F holds ``lookup_ready`` low as sampled at F+6 and F+7;
* while fewer than 10 of the 32 miss-table entries are free, so that every lookup in flight can record its miss;
* in a forced sweep slot, which is moved out of a fill slot to the cycle after it (see Invalidations and completions).

With no fill, a free miss table and lookups spread over the banks, ``lookup_ready`` stays high and one lookup is accepted every cycle, including while an invalidation pass runs.

A bank is chosen by ``VA[17:16] ^ VA[27:26] ^ VA[37:36] ^ VA[47:46]``, and a set inside it by ``VA[25:18]``. Each bank holds 4 ways of 256 sets for entries of 4 KB to 64 KB, and 6 fully associative entries for 128 KB to 1 GB. A large page is cached in the bank that its missed address hashed to, so it can be held by more than one bank. A fill of 4 KB to 64 KB takes the lowest free way of its set. When all four ways are valid it takes the way that the set's three pseudo-LRU bits point to: bit 0 chooses the pair (0 for ways 0 and 1, 1 for ways 2 and 3), and bits 1 and 2 choose the way within the west and the east pair. Every fill and every hit of a way points the tree away from that way. The bits are zero after reset, and a flush leaves them as they are. A large-page fill takes the lowest free entry, and when all are valid the entry after the one that the previous such fill replaced, in round-robin order from entry 0. A flush leaves the round-robin pointer as it is.

Fills and the miss table
------------------------

When a miss leaves the east edge (the edge at which its result is loaded into the east output register), it is recorded in the miss table by page (VA[56:12]) and PASID. Misses to a page and PASID already in the table share its entry and raise its count of outstanding misses. The table has 32 entries, and an entry is never replaced.

Each fill answers exactly one miss. It is checked against the miss table when it is accepted:

* A fill that matches no entry (page and PASID) is dropped and counted in ``FILLS_UNMATCHED``.
* A fill whose miss predates an overlapping invalidation is dropped and counted in ``FILLS_POISONED``.
* A fill with neither read nor write permission frees its miss and is not cached (``FILLS_FAILED``).
* Any other fill is written to the bank that ``fill_addr`` hashes to (``FILLS_WRITTEN``).

The checks apply in the order listed, so a poisoned fill without read or write permission counts in ``FILLS_POISONED``. Every fill that matches an entry lowers its count, whether it is written or dropped, and the entry is freed when the count reaches zero.

An invalidation poisons each entry with its PASID whose page lies within one aligned block that the invalidation overlaps. The entry keeps a poison level, which is the log2 size of the smallest aligned block around its page that overlaps the invalidation (12 when the range holds the page), and a poison count, which is the entry's outstanding count at the time. A fill whose size is at least the poison level overlaps the invalidation and is dropped. Every fill lowers the poison count while it is above zero, and the poison is cleared when it reaches zero, because fills for one page and PASID return in miss order and the later misses came after the invalidation. A second invalidation takes the smaller of the two levels and sets the poison count to the outstanding count again, so a fill for a miss that came between the two invalidations can be dropped too. That costs one more miss and is never unsafe.

An entry of 4 KB to 64 KB goes to one of the four ways of its set; 128 KB to 1 GB goes to the large-page array. A translation larger than 1 GB is cached as the 1 GB block that holds ``fill_addr``, with physical page bits from bit 30 up to its size taken from the VA, and the guard checks it at its full size. A fill's physical page is stored with the bits below its size cleared, and every hit takes those bits from the lookup's VA.

``fill_ready`` comes from a register. It is low during reset, after each accepted fill until the fill has been checked and has taken its fill slot, and while an invalidation pass is waiting to start (see below).

Invalidations and completions
-----------------------------

An invalidation is accepted when ``inval_valid`` and ``inval_ready`` are both high, and is queued. The queue holds 32 invalidations, and ``inval_ready`` is low while it is full and during reset. Invalidations leave the queue in the order in which they were accepted.

When no pass is running and no completion is waiting, and the queue is not empty, the front end starts a pass:

1. It lowers ``fill_ready`` so that no new fill is accepted, and waits until every accepted fill has been checked and every fill that passed the check has been written to its bank.
2. It takes up to four invalidations from the queue and loads their ranges into every bank.
3. Every bank reads each of its 256 sets once, in cycles in which it has no lookup or fill, and removes each entry that overlaps a range with its PASID. It also removes overlapping entries of its large-page array. Then it reports done.
4. When all four banks are done, the front end waits eight more cycles, counted from the edge at which the last ``sweep_done`` is sampled, so that no lookup that read a removed entry can leave after the completion, and raises ``cpl_valid``. ``fill_ready`` is released when the ranges are loaded.

``cpl_itag_vector`` has bit i set for each invalidation in the pass whose ITag is i and whose ``inval_local`` is low. ``cpl_local`` is high if the pass held an invalidation with ``inval_local`` set. ``cpl_valid`` stays high, with its fields held, until ``cpl_ready`` is high at an edge. The next pass starts only after that. While ``cpl_valid`` is low, ``cpl_itag_vector`` and ``cpl_local`` are zero when no pass is running, and otherwise hold part or all of the running pass's ITags.

From the edge at which ``cpl_valid`` is first presented, no result hits a translation that overlaps, with the same PASID, an invalidation of that pass, unless the translation came from a fill whose miss was recorded after the invalidation was accepted.

Under load, a bank gets a sweep cycle only when it has no lookup or fill. The spine counts the sets that each bank with a pass in progress has read, and forces a sweep slot, in which ``lookup_ready`` is low for one cycle, when a bank is more than six sets behind a pace of one set every four cycles since its ranges were loaded. A fill counts as two busy cycles of its bank. Forced slots fall due at most one cycle in four. A forced slot due in the fill slot of a written fill accepted at edge F, where it would lower ``lookup_ready`` as sampled at F+6 or F+7, lowers it as sampled at F+8 instead, and the next forced slot still falls due no sooner than four cycles after the held one was due. With every lookup sent to one bank, a completion is therefore presented within 1,100 cycles of an invalidation accepted into an idle front end. Lookups spread over the banks, including runs of 16 consecutive lookups to one bank, do not force sweep slots.

Register port
-------------

The register port is a four-phase handshake. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until it samples ``reg_ack`` high. ``reg_ack`` stays high, with ``reg_rdata`` holding the read data, until ``reg_req`` is sampled low. The next request may start once ``reg_ack`` is sampled low. Let E be the edge at which ``reg_req`` is first sampled high for a request. ``reg_ack`` rises at edge E+5 for a write of 1 to ``FLUSH``, and at edge E+1 for every other request, including reads, other writes and a write of 0 to ``CONTROL``. ``reg_ack`` falls at edge Z+1, where Z is the first edge at which ``reg_req`` is sampled low. ``reg_rdata`` is zero outside a read acknowledge. Addresses are byte addresses of 32-bit registers, and bits 1 and 0 are ignored. Unmapped addresses read zero, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - read
     - 0x4154_4302 from release 1.2 (0x4154_4301 in releases 1.0 and 1.1)
   * - 0x004
     - ``CONTROL``
     - read, write
     - bit 0 ``FLUSH``: writing 1 removes every entry of every bank before ``reg_ack`` rises; reads 0
   * - 0x008
     - ``STATUS``
     - read
     - bit 0 pass running (from step 1 of a pass until ``cpl_valid`` rises), bit 1 completion waiting, bits 13:8 queued invalidations, bits 21:16 miss-table entries in use
   * - 0x010
     - ``LOOKUPS``
     - read, write clears
     - lookups accepted
   * - 0x014
     - ``HITS``
     - read, write clears
     - hit results presented
   * - 0x018
     - ``MISSES``
     - read, write clears
     - miss results presented
   * - 0x01C
     - ``FILLS_WRITTEN``
     - read, write clears
     - fills sent to a bank
   * - 0x020
     - ``FILLS_POISONED``
     - read, write clears
     - fills dropped by the guard
   * - 0x024
     - ``FILLS_UNMATCHED``
     - read, write clears
     - fills with no miss-table entry
   * - 0x028
     - ``FILLS_FAILED``
     - read, write clears
     - fills without read or write permission
   * - 0x02C
     - ``INVALIDATIONS``
     - read, write clears
     - invalidations accepted
   * - 0x030
     - ``COMPLETIONS``
     - read, write clears
     - completions taken
   * - 0x034
     - ``LOOKUP_STALLS``
     - read, write clears
     - from release 1.2: edges at which ``lookup_valid`` is sampled high while ``lookup_ready`` is low (reads zero and ignores writes before it)

Bits that the table does not name read 0, and writes to them are ignored.

Counters are 32 bits wide and wrap. Writing a counter clears it, whatever the data, and the write wins over an event in the same cycle. A read returns the counter's value at some edge between the edge at which the request is first sampled and the edge at which ``reg_ack`` rises.

``LOOKUP_STALLS`` counts a lookup that is offered and refused, once for each edge at which it is held. After a reset it counts the edges from X+3 on, so the stall that the reset leaves at X+3, when ``lookup_ready`` is still low, is its first. The edges X to X+2 are not counted.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - lookup and sweep on one set
     - Either order. A lookup that read an entry before its removal may hit. No such result leaves after the pass's completion.
   * - lookup and fill of the same page
     - Let the written fill be accepted at edge F. A lookup accepted at F+5 or earlier may miss. One accepted at F+8 or later hits, unless a sweep, a flush or a later fill removed the entry.
   * - miss and overlapping invalidation
     - Let the miss leave at edge M and the invalidation be accepted at edge I. For I at or after M the miss's entry is poisoned. For I at M-3 or earlier it is not. For I at M-2 or M-1 either outcome is allowed.
   * - fill and overlapping invalidation of a poisoned miss
     - Let the fill be accepted at edge F. An invalidation accepted at F or earlier is seen by the fill check. One accepted at F+3 or later is not, and the fill is written and then removed by the next pass. For F+1 and F+2 either outcome is allowed.
   * - fill in flight when a pass is due
     - The pass starts only after the fill is written, and removes it if it overlaps.
   * - sweep clear and fill set on one valid bit in one cycle
     - The clear wins. The fill is lost and the page misses again.
   * - fill writes a way in the cycle before the sweep reads its set
     - The read sees the new entry and compares it. The entry is removed if it overlaps a range of the pass, and kept otherwise.
   * - fill writes a way in the cycle of the read, or in the cycle after it (the cycle before the clear)
     - This cannot occur. The bank does not read in the two cycles of a fill, so the read follows the write, as in the row above.
   * - fill writes a way in the cycle of the clear
     - The new entry is not compared. If the fill took a way that the clear removes, the clear wins and the fill is lost. Otherwise the entry is kept.
   * - fill writes a way in the cycle after the clear
     - The new entry is not compared and is kept.
   * - large-page fill in the cycle before the check of its entry
     - The check sees the new entry and compares it. The entry is removed if it overlaps a range of the pass, and kept otherwise.
   * - large-page fill in the cycle of the check (the cycle before the clear)
     - The new entry is not compared. If the fill replaced an entry that the check matched, the clear at the next edge removes the new entry too, and the page misses again. Otherwise the entry is kept.
   * - large-page fill in the cycle after the check (the cycle of the clear)
     - The new entry is not compared. If the fill took the entry that the clear removes, the clear wins and the fill is lost. Otherwise the entry is kept.
   * - large-page fill in the cycle after the clear
     - The new entry is not compared and is kept.
   * - fill kept without a compare that overlaps a range of the pass
     - Allowed. A pass starts only after every fill accepted before it has been written, so each of those is compared. A fill that reaches a bank later was checked by the guard against every invalidation of the pass, and is written only if its miss was recorded after the overlapping invalidation was accepted. This is the exception that the completion guarantee makes, so no translation whose invalidation has completed is returned.
   * - two fills of one translation in one set
     - Both are written into different ways, and the lowest way answers.
   * - SRAM way and large-page entry both hit
     - The smaller page wins.
   * - lookup, fill and invalidation offered at one edge
     - Each is accepted if its ready is high. The fill check then sees the invalidation.
   * - flush and fill in flight
     - Either order. A fill in flight may be written after the flush.
   * - flush and lookup in flight
     - Either order for lookups accepted before ``reg_ack`` rises. Lookups accepted at or after the edge at which ``reg_ack`` rises miss until a new fill is written.
   * - counter write and event
     - The write wins.
   * - reset in mid-traffic
     - See Clock and reset. Everything accepted is discarded, nothing is accepted from R+1, and the cache is empty afterwards.

Rules for the host link
-----------------------

* Answer every miss result with exactly one fill, and answer the misses of one page and PASID in the order in which they left. ``fill_addr`` and ``fill_pasid`` are the miss's ``result_addr[56:12]`` and ``result_pasid``. Keep fewer than 4,096 misses of one page and PASID unanswered, because the miss table counts them in 12 bits.
* Answer a failed translation with a fill that has neither read nor write permission.
* Replace a cached translation only after it has been removed. To upgrade a page's permissions, invalidate it with ``inval_local`` set, and wait for a completion with ``cpl_local`` high, so that the next lookup misses. Keep at most one local invalidation outstanding, because ``cpl_local`` does not say which one completed.
* The translation agent may use all 32 ITags. An ITag is reused only after its completion.
* Take every result in the cycle in which it is presented.
* After a reset, send no fill for a miss seen before it, and complete every invalidation still outstanding towards the translation agent.

Bank partition ports
--------------------

The bank (``atc_bank``) is a hardened partition, placed four times. All its ports face the spine, and every port is registered next to its pin. The top's request register (E1) drives the request inputs, the bank's input register loads them at E2, and the bank's output register presents the result at E5, three cycles later.

.. list-table::
   :header-rows: 1

   * - Group
     - Port
     - Dir
     - Width
     - Meaning
   * - request
     - ``req_valid``
     - in
     - 1
     - a lookup or a fill for this bank
   * - request
     - ``req_fill``
     - in
     - 1
     - the request is a fill
   * - request
     - ``req_vpn``
     - in
     - 45
     - lookup VA[56:12], or the fill's base VA[56:12] with the bits below its size cleared
   * - request
     - ``req_pasid``
     - in
     - 20
     - PASID
   * - request
     - ``fill_size``
     - in
     - 5
     - log2 of the fill's size minus 12 (0 to 18)
   * - request
     - ``fill_ppn``
     - in
     - 40
     - the fill's PA[51:12] with the bits below its size cleared
   * - request
     - ``fill_perm``
     - in
     - 6
     - the fill's permissions
   * - result
     - ``rsp_valid``
     - out
     - 1
     - result of the lookup loaded three cycles earlier; never for a fill
   * - result
     - ``rsp_hit``, ``rsp_ppn``, ``rsp_perm``
     - out
     - 1, 40, 6
     - hit, page with the bits below the entry's size from the VA, permissions; zero on a miss
   * - sweep
     - ``sweep_load``, ``sweep_index``
     - in
     - 1, 2
     - load range register ``sweep_index``
   * - sweep
     - ``sweep_base``, ``sweep_size``, ``sweep_pasid``
     - in
     - 45, 6, 20
     - the range's VA[56:12], log2 size (12 to 57) and PASID
   * - sweep
     - ``sweep_start``
     - in
     - 1
     - start a pass over the ranges loaded since the last start, at least one cycle after the last load
   * - sweep
     - ``sweep_done``
     - out
     - 1
     - one-cycle pulse when the pass has read every set, applied its removals and checked the large-page array
   * - sweep
     - ``clear_all``
     - in
     - 1
     - remove every entry
   * - control
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, in, out
     - 1, 1, 1, 8, 8
     - as at the top

A fill writes its SRAM way at the second edge after it is loaded (E4), from the valid and replacement state registered at E3, so the top sends that bank no request in the cycle after a fill. A hit moves its set's bits at E5, so a fill loaded one or two cycles after a lookup that hits its set chooses its way without that hit. Where both update a set at one edge, the fill's update is applied after the hit's. A bank sweeps one set in each cycle in which its input register holds no request and held no fill in the cycle before, and removes the matching ways two cycles after the read. Range registers not loaded since the previous start match nothing. A bank's own ``rst_n`` comes from the top's second reset stage and is registered once more inside the bank.

Let S be the edge at which the input register loads ``sweep_start``. The pass reads set 0 first and the other sets in ascending order, in the cycles that the rule above allows from the cycle that ends at S+2. A set read in the cycle that ends at edge D has its matching ways cleared at D+2, and a fill's choice of way at E3 does not see a clear at E3 or E4. Large-page entry i is checked in the cycle that ends at S+2+i and, if it matches, cleared at S+3+i. A large-page fill takes its entry from the valid bits of its bank cycle, in which the input register holds it, and writes the entry at the edge that ends that cycle. ``sweep_done`` rises at the edge that clears the last set. The race rows of Where requests meet name each cycle by the edge that ends it.

``clear_all``, loaded by the input register at edge C, clears every valid bit of the ways and of the large-page array at C+1, and wins over a fill written at C+1.

Scan chains
-----------

Chain k runs from ``scan_in[k]`` through a lockup latch at the top, then through chain k of banks 2, 0, 1 and 3 and the top's own segment k, to ``scan_out[k]``. Each bank chain ends on a lockup latch at its ``scan_out`` pin, and the top's segment ends on a rising-edge flop near the south pins. ``scan_en`` reaches every scan flop and every clock gate's test enable through a buffer tree and is never registered.
