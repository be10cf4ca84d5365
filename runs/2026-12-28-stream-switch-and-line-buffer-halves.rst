Stream switch, line-buffer halves and synthesis without ABC's buffers
====================================================================

Two more mends of the open design bugs were written side by side on ``065e76c`` and merged in ``ec97f71``: the stream switch for the slow-run case (``15d3d6a``, ``28eee23``, ``f8f8b8a``) and separate arbitration of the two half-line macros for the first-response bound (``b5d3542``, ``1a84473``, with ``6382663`` taken back by ``06d0ee3``). Each was measured with ``signoff run --only lock,design,bench`` on its own branch, and the merge once more.

Slow-run stream case
--------------------

A trace of ``+test=stream`` on ``065e76c`` showed where the run line R lost its cycles. While o1 held the next-line place, R's joins went to the descriptor RAM at one a cycle. Once o2 streamed with its whole queue in the RAM, each read by o2's walker or a refill held a join in P3 for a cycle, about 24 times, most of them for the 10-cycle yield, and R's later DBIDResps and operands came late. R's second operation also waited five cycles for a head refill and for o2's 7-cycle stall count.

A held line whose head is in the table may now become the next line when no line streams or the streaming line has no entry in the buffer, even with part of its queue in the RAM, and its later joins go to the buffer. At the switch the walker starts at the next line's head link and stops at its first buffer entry. The stream is given up after one cycle of waiting instead of seven, and the stall flag is cleared with the drop, since a stale count had sent R's first join back to the RAM.

Line-buffer halves
------------------

A per-cycle count of the port in a scratch copy of the bench showed that a new line costs about 3.5 half-macro cycles: its fill (2), its first read (2), its eviction (2 before, 1 now) and its write-back read (2). The issue's random case at 0.85 requests a cycle has about 70% new lines, so it asks for about 4.2 half-macro cycles a cycle against the two macros' 2. Each macro now has its own address and grant, the working line keeps one bit for each half that an operation or a correction changed, and an eviction writes only those halves, so a fill half or a snoop-data flit can take the other macro beside it.

Tried in scratch copies and dropped: a write-back read split by half beside evictions (no gain), data-array reads that wait only for write-backs of their own address (late reads fell to 0 and other misses rose), first operations held while any snoop flit is queued (case A at N = 40 went from 25 to 125 late), snoop data always ahead of first operations (a watchdog time-out), and an earlier start of the next write-back (``6382663``: synthesis 150,561 cells with ABC's buffers, taken back).

Results
-------

.. list-table:: ``signoff run --only lock,design,bench``, late first responses by run
   :header-rows: 1

   * - Run
     - ``065e76c``
     - stream switch (``f8f8b8a``)
     - halves (``06d0ee3``)
     - merged (``ec97f71``)
   * - bist
     - 2
     - 3
     - 2
     - 4
   * - credits
     - 23
     - 25
     - 19
     - 24
   * - ordering
     - 36
     - 29
     - 20
     - 25
   * - random, seed 1
     - 137
     - 190
     - 214
     - 110
   * - reset_apb
     - 4
     - 8
     - 8
     - 6
   * - reset_both
     - 5
     - 10
     - 5
     - 8
   * - reset_core
     - 18
     - 9
     - 14
     - 13
   * - snoop
     - 252
     - 240
     - 232
     - 221
   * - workload
     - 23
     - 20
     - 24
     - 24
   * - total
     - 500
     - 534
     - 538
     - 435

The slow-run case on the merged RTL takes 60, 59 and 62 cycles for runs of 56 AtomicLoad, AtomicSwap and 8-byte AtomicCompare against bounds of 60, 60 and 65 (77, 72 and 75 against 70 before). In ``+test=snoop`` the case of 39 lines held together has 2 late (largest 51) and the random case at 0.85 a cycle 153 of 562 (largest 49), against 5 (19) and 147 of 565 (58). The FIGURE lines are unchanged on every branch: run 100, spread 149, full load 0.838 (seed 2: 0.972 taken, 0.831 completed), snoop to response 55 (raw 31). No new scoreboard or assertion error appeared. The same nine runs fail, now only on their first-response bound and, in ``workload``, the full-load window.

Synthesis
---------

The merged RTL synthesized to 150,112 cells, 112 over the synthesis limit, 10,700 of them buffers that ABC's delay script inserts without wires. ``d04a92d`` leaves out that step. Synthesis then gives 139,399 cells, and ``make place-endpoints`` reads -30.5 ps with ideal clocks over 37 endpoints (TNS -0.37 ns, ``read_check`` and ``da_rdata_ready``), against -112.2 ps over 984 endpoints for the placement of ``10f1088``. The RTL change and the synthesis change were not measured apart at placement.

Not done
--------

- The first-response bound is still missed in nine runs, so this item of the design bugs is not closed.
- The walker's 10-cycle yield is still chosen by trial. Yielding at once took the full-load window to 0.883 taken and 0.636 completed.
- The AtomicLoad run of the slow-run case has no margin (60 of 60 cycles), and the new next-line rule has no directed case of its own.
- No tree, route or sign-off of this RTL has run.
