Steady windows and the first-response questions
===============================================

This record covers one correction to how the testbench chooses its steady windows, and the answers to four questions about the bench that the record "Bench failures after the operand path" raised. The RTL is that of ``97f67aa`` throughout, and no RTL file was changed. Bench figures come from ``signoff run signoff/atomic_engine.toml --only lock,design,bench`` at ``97f67aa`` (before) and at ``0102053`` (after).

Steady windows
--------------

The plan (Corrections after the first full pass, Full load, partial load and the power windows) holds the IR bound at "1.25 times the largest standard-cell power of any steady window of the sustained run: the full-load window, the spread window and a window of hot lines interleaved". It asks the full-load window to take and complete at least 0.95 operations a cycle and to hold "the same number of queued operations at both ends". It sets no rate for the interleaved window, and neither specification does. The interface specification (Throughput) states a rate for a run on one line while no other line has an operation outstanding, and for the spread group, and three hot lines interleaved request by request are neither.

The bench started each window 120 cycles after its traffic and ended it at the last cycle with the start's queue. The interleaved traffic was 360 requests at one a cycle. The engine completes fewer than that, so its queue was still growing from 72 to 156 at the end, and the window could never be steady whatever the engine did. A window is now the steady part of its traffic. It runs between two cycles with the same queue, covers at least half of the cycles that its traffic was offered, and starts at the earliest cycle that allows this. The interleaved traffic is now 1,440 requests, so the queue reaches the point at which the per-line limit and the ingress queue hold the mesh stop back, and the window then measures the engine at the rate that it sustains. The rate of 0.95 for the full-load window is unchanged, and a window with no steady part is still a miss.

.. code-block:: text

   window full_load from cycle 341 to 613: 0.838 requests taken and 0.838 operations completed a cycle, 118 queued at its start and 118 at its end
   budget missed: window full_load takes 0.838 and completes 0.838 operations a cycle, at least 0.95 needed
   window interleaved from cycle 2369 to 3501: 0.471 requests taken and 0.471 operations completed a cycle, 154 queued at its start and 154 at its end
   budget missed: window full_load_seed2 has no steady part: no start from cycle 8222 to 8402 has the same queue 180 or more cycles later

.. list-table::
   :header-rows: 1

   * - Window of ``+test=workload``
     - Before
     - After
   * - Full load, seed 1
     - 0.878 taken, 0.792 completed, queue 87 to 118 (miss)
     - 0.838 and 0.838 from cycle 341 to 613 (miss of the rate)
   * - Full load, seed 2
     - 0.972 taken, 0.831 completed, queue 69 to 120 (miss)
     - no steady part (miss)
   * - Spread
     - 0.501 and 0.501, 95 queued at both ends
     - unchanged
   * - Interleaved
     - 0.912 taken, 0.562 completed, queue 72 to 156 (miss)
     - 0.471 and 0.471 from cycle 2369 to 3501, 154 queued at both ends
   * - Quarter (``+test=quarter``)
     - 0.250 and 0.250, 9 queued at both ends
     - unchanged

The full-load figure of the specification (0.878 taken and 0.792 completed on ``422e842``) was read over a window whose queue grew, and the same RTL now reads 0.838 over its steady part. The full-load window of seed 1 now starts at 379 ns instead of 282 ns, so the power-ratio check takes a shorter window from the same run.

Questions on the bench
----------------------

Interleaved window. As above, the documents ask only that the window be steady, so the bench no longer fails a window that cannot be steady by the traffic that it offers. The same rule covers a window whose traffic starts with a backlog that the engine drains faster than new requests arrive, since its steady part starts once the backlog is gone.

Read-queue count. The record "Bench failures after the operand path" says that the bench counts only the reads at the data-array port. The bench has not counted reads for the DBIDResp since ``5c05f85``. It takes the DBIDResp as due when an idle engine sends it, and moves that cycle only for the cycles in which RSP had no credit. That is the rule of the interface specification (Snoops), under which the later start applies "only when the engine's own request left in time: ... the DBIDResp no later after the REQ flit and its tag hand-off (whichever came later) than it leaves when the engine is idle. A request that the engine held longer starts the interval at the cycle in which that request should have left." The specification (Retiring and write-back) says that a new line "waits for a free table entry and for room in the read queue", and its section Throughput and latency says "Nothing else is subtracted, so spread issues, evictions, fills, write-back reads, full queues and credit waits all count against the 10 cycles." A P3 wait for room in the read queue is therefore a late DBIDResp, and the bench is unchanged. On the heads of the spread groups the start is then the cycle in which the DBIDResp was due, and the bound takes in the operand that the bench withholds until the group's operands have arrived, which gives misses of up to 214 cycles. Charged by its lateness alone, the largest of ``+test=workload`` is 31 cycles.

Dirty data beside fills. Every one of the 102 misses of ``+test=snoop`` falls in its six cases of dirty data beside fills (15 to 19 each, found with ``+misses_shown=400``). Each case offers a new line and two operations on eight held lines every three cycles. The new line takes a fill or two dirty-half writes, its first operation's read and eviction and a write-back read, and each spread operation takes a read and an eviction, about eight to nine port cycles for every three. The bench applies the allowance as both specifications state it: two cycles for each first operation of another line that completed earlier or in the same cycle and issued after this line completed but before its own first operation. Nothing else is subtracted, as the sentence quoted above requires, and the specification (Throughput and latency) says that "The testbench checks the bound on every line". Neither specification excludes an offered load above what the port can serve. In the misses traced, fills of lines that completed later took the port ahead of a line's dirty halves, since the port serves "an eviction, a fill, dirty snoop data, a write-back read and an issue read, in that order", and such a fill is not a first operation and earns no allowance. The bench is unchanged, and the question goes to the specification below.

AtomicStore in the run groups. A measured group counts each operation at the response that completes it, a Comp or CompData, or the CompDBIDResp of an early store, and never a DBIDResp (``26e0f49``). This is the count of the specification (Throughput and latency): "The response of an operation is CompData, or for an AtomicStore its Comp or CompDBIDResp, whichever completes it. A DBIDResp is never counted." Each run group must count exactly 64 responses, and ``FIGURE run_cycles_per_100_ops`` is the largest over the six run groups of one type and size. All six read 100 on seed 1 and on seed 2, so the AtomicStore group now meets the run budget. The same record says that the ordering run still expects 16 and 8 DBIDResps for a streaming line whose operands are withheld. It has expected 48 for every type since ``3374973``, and prints "streaming line stopped at 48 queued" for all six.

Results
-------

Misses of the 10-cycle first-response bound at ``0102053``, sorted by the causes that the bench prints (over the bound from the last input, after a late DBIDResp, after a late read, after a credit wait):

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Lines judged
     - Misses
     - By cause
     - Largest (raw)
   * - ``workload``
     - fail, 3 budgets
     - 364
     - 56
     - 6, 50, 0, 0
     - 214 (31)
   * - ``idle``
     - pass
     - 39
     - 0
     - 0, 0, 0, 0
     - 9 (13)
   * - ``quarter``
     - pass
     - 24
     - 0
     - 0, 0, 0, 0
     - 9 (9)
   * - ``bist``
     - fail
     - 22
     - 9
     - 2, 7, 0, 0
     - 27 (14)
   * - ``reset_core``
     - fail
     - 75
     - 11
     - 3, 8, 0, 0
     - 21 (15)
   * - ``reset_apb``
     - fail
     - 28
     - 10
     - 4, 6, 0, 0
     - 22 (14)
   * - ``reset_both``
     - fail
     - 165
     - 19
     - 12, 7, 0, 0
     - 19 (18)
   * - ``ecc``
     - pass
     - 62
     - 0
     - 0, 0, 0, 0
     - 9 (9)
   * - ``snoop``
     - fail
     - 513
     - 102
     - 85, 0, 17, 0
     - 40 (33)
   * - ``ordering``
     - fail
     - 918
     - 35
     - 24, 11, 0, 0
     - 111 (33)
   * - ``credits``
     - fail
     - 200
     - 36
     - 14, 18, 1, 3
     - 984 (16)
   * - ``random`` (seed 1)
     - fail
     - 1,421
     - 279
     - 199, 30, 49, 1
     - 102 (29)

Only ``workload`` changed, from 59 misses (6, 53, 0, 0) and 5 budgets, because its interleaved traffic is longer. ``+test=workload`` prints ``FIGURE spread_cycles_per_100_ops 149``, ``FIGURE run_cycles_per_100_ops 100``, ``FIGURE snoop_to_response_cycles 211`` (213 before) and ``FIGURE snoop_to_response_raw_cycles 31``. Every run prints an earliest DBIDResp of 0 cycles against the idle latency, and no run has a scoreboard or assertion error.

Failures left to the RTL
------------------------

The causes below come from a probe that is not committed, bound into the bench on ``97f67aa``, which counts the cycles in which P3 holds a request by the first stall term of ``pending_line_table`` that holds it, and prints the line-buffer port's requests and grants over a range of cycles. The probe counts cycles at the clock edge and may read one cycle off the bench's count.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles with a request in P3
     - Held
     - Write ring (``write_room``)
     - Head refill
     - Table entry (``free_found``)
     - Read queue (``read_room``)
     - DBID queue
     - Others
   * - ``workload``
     - 7,173
     - 2,125
     - 121
     - 8
     - 482
     - 44
     - 123
     - 1,347 (queue limit 1,214, ``target_full`` 131, stream room 2)
   * - ``bist``
     - 196
     - 35
     - 31
     - 4
     - 0
     - 0
     - 0
     - 0
   * - ``reset_core``
     - 812
     - 120
     - 111
     - 9
     - 0
     - 0
     - 0
     - 0
   * - ``reset_apb``
     - 556
     - 156
     - 145
     - 11
     - 0
     - 0
     - 0
     - 0
   * - ``reset_both``
     - 1,253
     - 107
     - 46
     - 23
     - 0
     - 0
     - 38
     - 0
   * - ``snoop``
     - 2,893
     - 1,725
     - 7
     - 8
     - 1,291
     - 419
     - 0
     - 0
   * - ``ordering``
     - 7,312
     - 3,310
     - 170
     - 13
     - 1,624
     - 721
     - 32
     - 750 (queue limit)
   * - ``credits``
     - 1,937
     - 1,005
     - 149
     - 6
     - 3
     - 15
     - 477
     - 355 (slots)
   * - ``random`` (seed 1)
     - 23,636
     - 14,036
     - 187
     - 228
     - 5,803
     - 939
     - 6,879
     - 0

Late DBIDResp in ``bist`` and the reset runs. Almost every P3 hold there is a join that waits for the descriptor RAM's write ring while the walker or a head refill reads it, and a new line behind the join leaves P3 one to three cycles late, because requests leave the ingress queue in order. In ``+test=reset_core`` P3 held a join for two cycles with ``write_room`` low just ahead of the new line 2a6de0997e7, whose DBIDResp then left at cycle 217 against 215. Its read was late with it, and the response came 18 cycles after the start.

Spread-group heads in ``workload``. The heads are new lines offered one a cycle. P3 takes the first 20 of a group at one a cycle and then holds every other one with ``read_room`` low (cycles 7515 to 7521 of ``+test=workload``). Their DBIDResps leave two cycles late, so the start is the cycle in which each was due and the bound takes in the withheld operand (up to 214 cycles).

Dirty data beside fills in ``snoop``. Every P3 hold of the run falls in these cases, with new lines waiting for a table entry or read-queue room while the port falls behind. From cycle 3064 to 3085 the port writes a fill every other cycle and dirty snoop data only in the cycles between, an issue read waits from 3075 to 3086, and a write-back read waits throughout. Line 242cefee872, made whole by its dirty halves at 3063, was answered at 3093, after lines whose fills arrived from 3072 on.

Over the bound from the last input in ``bist``. Line 12e505f1fcf was complete when its data was offered at cycle 28474. Its fill waited at the port behind evictions and first operations, among them that of line 10d5bed8c67, which completed at 28475 and was answered at 28482. That first operation passed the fill but earns no allowance, since its line completed one cycle later, and the response of 12e505f1fcf came 14 cycles after its data.

Full-load window. The window of seed 1 completes 0.838 operations a cycle over its steady part and that of seed 2 has none. The specification (Back-pressure) gives the rest of the gap as "the wait for snoop rounds of the next hot line and RSP", which was not traced again here.

Open questions for the specification
------------------------------------

- The interface specification (Snoops) starts the interval of a line whose DBIDResp was held at the cycle in which it should have left, so a hold of one cycle charges the requester's whole operand delay to the engine. On the spread-group heads, whose operands the bench withholds on purpose, that is about 200 cycles for a DBIDResp that waited two cycles for the read queue. It is not stated whether the start should move back by the lateness alone, which the bench prints for information.
- The specification (Throughput and latency) charges fills, dirty writes and write-back reads of other lines against the bound of every line and states no offered load under which the bound must hold. Its port order puts a fill ahead of dirty snoop data, so a line whose dirty halves wait can be passed by the fills of lines that complete after it, which earn no allowance.
- The specification (Operation) says of the line-buffer port that "Each first operation that passes a write is one for which the latency bound allows two cycles". The allowance counts only first operations of lines that completed no later, and a first operation of a line that completed later can pass the waiting fill of a line that completed before it, as that of line 10d5bed8c67 did in ``+test=bist``.
- The interface specification states no latency from the REQ flit to P3, nor from P3 or an accepted write-back to the data-array read. The bench takes them from the stages of a quiet engine (5, 2 and 2 cycles).
- A new line waits for a free table entry while retiring lines hold the table because the data array refuses write-backs. The read has an exception for older write-backs, but the DBIDResp has none, so that wait counts as a late DBIDResp.
- The specification (Back-pressure) lists the P3 holds as "while its line has L operations queued, while fewer free slots are offered than it needs, while the DBID queue is full, or while it needs a bank record and none is free". It leaves out the holds that other sections give or imply, for a free table entry and read-queue room (Retiring and write-back), for a head refill (Operation) and for the descriptor RAM's write ring, which the probe above sees in every failing run.
- No rate is stated for hot lines interleaved request by request. The bench measures the interleaved window with the engine back-pressured and judges only that it is steady.

Not run
-------

Coverage and mutants were not run, since both stop on the first failing bench run. The power-ratio and IR checks were not run on the new windows. The DAT-out credits that ``+test=workload`` withholds for eight cycles in the run group of 16-byte AtomicCompare never empty the engine's stock of up to 15, so that group reads 100 and the case does not show a run that waits for a credit. The probe and the traces above were run on the RTL of ``97f67aa`` with the bench of ``0102053`` and are not committed.
