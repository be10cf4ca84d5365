Slow full-load state traced to a drop to the next line
======================================================

About one full-load draw in ten on ``88659db`` falls into a state in which the engine stays a run behind and completes 0.69 to 0.81 operations a cycle. A cycle trace shows that every such draw starts with one stream drop, in which a streaming line that waited seven cycles for an operand hands the stream to the next line while it still holds nine or more operations. The next line now takes the stream from a waiting line only when that line has fewer than eight operations left. No draw of seeds 1 to 100 then completes less than 0.838 at N = 24 or at N = 40, and the other bench runs print the same figures as before.

Trace
-----

The trace ran from a scratch copy of the bench (not committed), with a module bound into ``atomic_engine`` that printed P3's target and stall terms, the streaming and next line, the pick, the free pool pairs and each line's queue count in every cycle. It was taken on seeds 13 to 14, 28 to 29, 57 to 58 and 93 to 94, and with only the drop cycles kept on seeds 1 to 100.

The slow draws each have a single drop, and the state begins there. In seed 58 line L5 streams with ten operations left, the next line L6 issues its first operation, and L5's candidate waits seven cycles:

.. code-block:: text

   12833 P3j2/L6X | st=1 nx=2 sc=3 | pk=F2 pool=6 | 1/L5:10 ^ 2/L6:34 +
   12837 P3j2/L6X | st=1 nx=2 sc=7 DROP SWITCH | pk=-w pool=2 | 1/L5:10 ^ 2/L6:37 ^
   12892 P3j3/L4r | st=2 nx=0 sc=0 SWITCH | pk=H1 pool=3 | 0/L7:39 ^ 1/L5:8 + 3/L4:8~
   12935 P3j1/L5r | st=0 nx=- sc=0 START | pk=H1 pool=1 | 1/L5:16 + 3/L4:39 +

L5's operand arrived four cycles after the drop, but the rest of its run then issued only from its head, and only while the streaming line waited. L6 streamed, then L7 took the stream as the next line, and L5 issued three operations in 100 cycles. Its next run joined it at cycle 12926 behind seven old operations, and L5 took the stream with both. From then on about three lines hold queued runs at once instead of two, about 90 operations are queued instead of about 47, and the 49 pool pairs no longer cover the backlog. Operands of the streaming runs go to the banks, issue holds for the intake in 10% to 33% of the cycles of each 500-cycle stretch (under 1% before the drop), and the engine never catches up. Seed 29 shows the same sequence at cycle 4,108 of its draw (drop with eleven left, and the operand arrived in the drop cycle itself), seed 94 at 6,378 with nine left and seed 14 at 8,048 with sixteen.

Every drop in the 100 draws is of this kind, a drop to the next line after its head has issued. The remnant decides the outcome:

.. list-table:: Drops in the full-load draws of seeds 1 to 100 (``88659db``)
   :header-rows: 1

   * - Operations left on the dropped line
     - Drops
     - Draws that turn slow
   * - 2 to 7
     - 19
     - none
   * - 8
     - 2
     - none
   * - 9 to 16
     - 9
     - 14, 29, 58 and 94 (the other five drops are after cycle 8,380 of their draw, or at cycle 712 before the runs settle)

Mend
----

``pending_line_table`` registers whether the streaming line has fewer than eight operations queued (``stream_short``), and ``issue_scheduler`` counts the next line as wanting the stream only while that flop is set. The drop for another held line with a ready head and a queue is unchanged. The new flop feeds ``stream_drop`` beside the existing flops, so the pick and the P3 stall see no new term. The bound of eight was chosen from the table above. It keeps the drops of the slow-run case of ``+test=stream``, where o2 holds three to five operations.

Removing the next-line term altogether (trial 1) also cleared the draws, lowest 0.8392, but the AtomicLoad slot run then took 74 cycles against a bound of 70 (61 against 60 before), the interleaved window of ``+test=workload`` fell from 0.488 to 0.471 a cycle, and case A of ``+test=snoop`` had 5 late lines instead of 3. It was dropped.

Results
-------

Each figure comes from the bench built as sign-off builds it, run in two halves of 50 seeds (``+test=full_load +seed=1 +seeds=50`` and ``+seed=51``). The N = 40 builds set ``LINES`` and the bench's ``PENDING_LINES`` to 40. Both sizes gave the same figure in every draw, before and after.

.. list-table:: Full-load draws under 0.838, operations completed a cycle
   :header-rows: 1

   * - Seed
     - ``88659db``
     - trial 1
     - short rest only
   * - 14
     - 0.8238
     - 0.8475
     - 0.8475
   * - 29
     - 0.7925
     - 0.8450
     - 0.8450
   * - 58
     - 0.6940
     - 0.8457
     - 0.8457
   * - 94
     - 0.8103
     - 0.8475
     - 0.8475
   * - lowest of 100
     - 0.6940
     - 0.8392 (seed 25)
     - 0.8392 (seed 25)
   * - mean of 100
     - 0.8454
     - 0.8481
     - 0.8479

With the mend two other draws change, seed 91 from 0.8415 to 0.8437 and seed 96 from 0.8662 to 0.8442. Seed 96's early drop (cycle 712, twelve left) had helped it. Seeds 101 to 200 at N = 24 were run as well. On ``88659db`` six of them fall under 0.838 (102 at 0.6972, 154 and 171 at 0.7047, 169 at 0.7637, 111 at 0.8298 and 118 at 0.8370). With the mend only seed 118 stays at 0.8370, unchanged, and that draw has no slow state.

``ordering``, ``stream``, ``snoop``, ``workload`` and ``credits`` (``+seed=1``) print the same lines as on ``88659db`` at both sizes: slot runs of 61, 59 and 62 cycles, both stream cases 30 of 30 with 0 and 4 owed, case A 3 of 39 late and case B 163 of 566, spread 149 and run 100 cycles per 100. In ``random`` the random phase of seed 4 drains 153 cycles earlier at N = 24 (513 at N = 40), and its late first responses go from 1,827 to 1,807 (1,800 to 1,797 at N = 40). The full-load draws inside ``random`` are unchanged.

Not checked
-----------

No synthesis, placement or timing ran. The change adds one flop and a compare of the three upper bits of each queue count, about 50 cells. Trial 1 was not run at N = 40. ``doc/specification.rst`` still says that the stream is given up after seven cycles "while the next line's head has gone", which now needs the short rest as well.
