r39: sweep reads of valid ways only, not built
==============================================

A sweep that reads only the valid ways of its set would save SRAM clock power through the SRAM gates, and most where the cache is sparse: the workload keeps about 80 entries in 4,096 ways. It needs the valid bits of the sweep's own set in the cycle before the read, a second read of the 1,024 valid flops on the sweep's index beside the lookup's: a 256-to-1 selection of four bits, about 1,020 two-input multiplexer equivalents, some 70 to 90 um2 placed. This was counted from the design, and no placed trial was run.

The bank had about 27 um2 of cells to spare in its utilization window at release 2.0 (54.33% against 54.5%). The gates that release 2.1 did build took most of it: run r36's bank routed at 54.3% to 54.4%, with 2,825.6 um2 of cells at sign-off against 2,815.4 um2 in release 2.0. The second read would take the bank over the window three times over, or need a larger outline, which the release keeps. The enable taken from the existing read would also lengthen ``req_vpn_q[11]`` to ``set_valid_q[2]`` (+41.2 ps at SS in run r32) by a gate, the wire to four SRAM gates and the gate's setup.

The power targets did not need it: without it the whole block draws 132.9 mW on the workload against the goal of 140 mW (run r41). The sweep therefore reads all four ways of every set, as in release 2.0, and the directed tests that the change would have needed (a fill to the sweep's set two cycles before its read, and a clear, a flush and a reset meeting a skipped read) were not written.
