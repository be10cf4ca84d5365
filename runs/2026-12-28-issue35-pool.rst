Full-load slow state and the operand pool
=========================================

About one full-load draw in ten on ``88659db`` falls into a slow state that sets in early and lasts (issue 35). A count of the pool pairs in a slow and a normal draw showed why the state lasts, and in this trial a join to a line with a long queue waits in P3 for a pool pair for up to eight cycles before its operand goes to the banks. The trial was not merged: main took the stream rule of ``db4b0b7`` instead, which leaves the interleaved window and ``+test=credits`` as they were. Its RTL change is kept beside this record as ``2026-12-28-issue35-pool.patch``, which applies to ``88659db`` (branch commit ``45115b7``). No draw of seeds 1 to 100 completes less than 0.838 operations a cycle at N = 24 or N = 40, and none of seeds 101 to 200 does at N = 24. The trigger of the slow state was not traced.

Pool pairs in a slow and a normal draw
--------------------------------------

A monitor bound into a scratch build of the bench (not committed) followed the owner of every reserved pool pair, the P3 choice of each join and the issue source, over cycles 3,000 to 9,000 of the draw. Draw 58 is taken as the second draw of ``+seed=57 +seeds=2``, because the first draw of a run starts from ``start_engine`` and differs from the same seed later in a run.

.. list-table:: Monitor counts on ``88659db``, N = 24, cycles 3,000 to 9,000
   :header-rows: 1

   * - Count
     - Seed 1 (0.8443)
     - Seed 58 (0.6940)
   * - Pool pairs held by the streaming line, on average
     - 18.8
     - 12.5
   * - Held by the next line
     - 12.2
     - 6.8
   * - Held by the other lines
     - 14.2
     - 27.4
   * - Cycles in which the pool offers no pair
     - 3.2%
     - 39.4%
   * - Cycles with three or more lines holding a queue
     - 14.1%
     - 79.5%
   * - Bank hold
     - 0.2%
     - 22.2%
   * - Second bank read of a 32-byte AtomicCompare
     - 0.3%
     - 8.1%
   * - Operations issued from the banks
     - 164 of 5,065
     - 1,815 of 4,168
   * - Joins of the streaming and next line sent to the banks
     - 92 of 2,394
     - 943 of 2,362

The pool is nearly full in both draws (45 of 49 pairs held), so what matters is how many queued operations it has to cover. The pool is given back only by operations that issue from a pair. In seed 58 the state starts between cycles 1,500 and 2,000 of the draw, when the share of cycles with three or more queues rises from about 14% to 80%. Those runs then have part of their operands in the banks, they free no pairs as they issue, the next runs find the pool taken and go to the banks as well, and issue stays slower than the offered rate. A normal draw is held near 0.85 a cycle by RSP (busy in 96% to 97% of its cycles in the stream-count record), so it keeps short queues and its runs fit in the pool.

Rule
----

A join waits in P3 while all of these hold: its line has 12 or more operations queued, the pool offers no pair, its line is not the next line, and the pair has waited fewer than eight cycles for this reason. After eight cycles the operand goes to the banks as before. The count is kept in ``pool_wait`` in ``pending_line_table``, restarted by a flop that marks the first cycle of a pair in P3, so the late stall reaches no enable. Every term of the wait comes from flops (``p3_hit``, ``pair_ok``, the queue counts, ``next_line``) and the new logic is a compare per entry, one AND-OR over the target and a 4-bit count. It was not synthesized.

The bound is needed. Without it the ordering case of an early answer after slot reuse waits forever, since it withholds the operands of the queued requests until later requests have their DBIDResp (``request 4210 not answered in 2000 cycles``). A bound of 24 cycles still fails that case, because it offers a request every 40 cycles and takes a missing DBIDResp as the sign that the slots are exhausted. The next line is left out because stalling its joins cost the workload's interleaved window.

Trials
------

Each trial was built in a scratch copy with the sign-off's Verilator command and run as ``+test=full_load`` over seeds 1 to 100 in two processes. Rows after the second were built with the thresholds as plusargs, then the chosen rule was written into the RTL and measured again (last row).

.. list-table:: Full-load draws, N = 24
   :header-rows: 1

   * - Trial
     - Seeds 1 to 100 under 0.838
     - Lowest
     - Mean
     - Seeds 101 to 200 under 0.838
   * - ``88659db``
     - 4 (58, 29, 94, 14)
     - 0.6940
     - 0.8454
     - 6 (lowest 0.6972)
   * - 16 pool pairs kept for the streaming and next line
     - 99
     - 0.7582
     - 0.7850
     - not run
   * - The same, for operands of up to 8 bytes only
     - 5
     - 0.6860
     - 0.8442
     - not run
   * - Wait, queue 8 or more, no bound, no line left out
     - 0
     - 0.8407
     - 0.8522
     - not run
   * - Wait, queue 8, streaming and next line left out, no bound
     - 1
     - 0.8333
     - 0.8504
     - not run
   * - Wait, queue 16, next line left out, bound 1
     - 6
     - 0.8105
     - 0.8485
     - not run
   * - The same, bound 2
     - 0
     - 0.8393
     - 0.8494
     - not run
   * - The same, bound 8
     - 0
     - 0.8398
     - 0.8498
     - 2 (lowest 0.8348)
   * - Wait, queue 12, no line left out, bound 8
     - 0
     - 0.8408
     - 0.8513
     - 0 (lowest 0.8400)
   * - Wait, queue 12, next line left out, only while the stream issues, bound 8
     - 1
     - 0.8340
     - 0.8495
     - 1 (lowest 0.8308)
   * - Wait, queue 12, next line left out, only while the next request is for the same line, bound 8
     - 4
     - 0.8312
     - 0.8491
     - 0 (lowest 0.8395)
   * - Wait, queue 12, next line left out, bound 8 (kept)
     - 0
     - 0.8412
     - 0.8504
     - 0 (lowest 0.8418)

A reserve of pairs starves the runs that arrive while the engine is behind, which are the ones that stream next, so it fails at once. The same reserve for narrow operands alone moves the slow state to other seeds. A first build of it counted 16-byte AtomicCompare as narrow and gave 17 draws under 0.838. The unbounded waits hang the ordering case above. With the kept rule, draws 14, 29, 58 and 94 complete 0.8453, 0.8478, 0.8448 and 0.8553. At N = 40 (``LINES`` and the bench's ``PENDING_LINES`` set to 40 in a scratch copy) every draw gives the same figure as at N = 24, before and after, so the lists are the same.

Other runs
----------

Each run was ``+test=NAME +seed=1`` on the kept RTL and on ``88659db``, both built the same way.

.. list-table:: Other runs, N = 24
   :header-rows: 1

   * - Run
     - ``88659db``
     - Kept rule
   * - ``ordering`` slow-run case
     - AtomicLoad 61 of 60, AtomicSwap 59 of 60, AtomicCompare 62 of 65, 15 late first responses
     - same
   * - ``stream``
     - slow-core and slow-fill cases answer 30 of 30, slot runs 61, 59 and 62 (fails on AtomicLoad 61 of 60)
     - same log
   * - ``snoop``
     - case A 3 of 39 late (largest 18), case B 163 of 566 (largest 54)
     - same log
   * - ``workload`` figures
     - spread 149, run 100, snoop to response 55 (raw 31), every group 100 except 32-byte spread 149
     - same
   * - ``workload`` windows, completed a cycle
     - full load 0.838, spread 0.502, interleaved 0.488, seed 2 0.831
     - 0.842, 0.502, 0.474, 0.831
   * - ``workload`` late first responses
     - 29
     - 23
   * - ``credits`` late first responses
     - 21 (largest 27 cycles)
     - 25 (largest 33 cycles)
   * - ``random`` full-load draws
     - 0.8395 to 0.8567, two under 0.84
     - 0.8445 to 0.8582
   * - ``random`` late first responses
     - 1,827 of 3,126 judged
     - 1,819 of 2,993 judged
   * - ``quarter``, ``idle``, ``ecc``, ``bist``, ``reset_apb``, ``reset_both``, ``reset_core``
     - 3 pass, 4 fail on first responses
     - same logs

Two figures got worse. The interleaved window of ``workload`` (an IR window with no rate bound) fell from 0.488 to 0.474, and ``credits`` has four more late first responses, all in its slot-pressure and hand-off cases, where a join held in P3 delays the DBIDResp of a new line behind it. Over ``workload`` seeds 1 to 10, measured with the plusarg build of the same rule, the interleaved window averages 0.4786 against 0.4737, the spread window 0.5102 against 0.5011 and the full-load window 0.8495 against 0.8502 (lowest 0.806 against 0.808).

What was not checked
--------------------

The RTL was not synthesized or placed, so the cell count and the timing of the new stall term are not measured. ``signoff run`` was not run. The event that first puts the engine behind was not traced. The other runs were not repeated at N = 40. The README and the specification's Back-pressure section do not yet list the new wait.
