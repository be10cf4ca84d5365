Slow-run stream case and the walker's bypass word
=================================================

The slow-run stream case of ``+test=ordering`` (issue 25 item 3) ends with runs of 56 operations of 8 bytes on line R while line o2 holds the stream without its next operand. On ``1574e53`` the AtomicLoad run takes 61 cycles against the 60 that it allows. Trial B below passes the case but adds late first responses in ``+test=ordering`` (15 to 20), so it was not merged. Its RTL change is kept beside this record as ``2026-12-28-slow-run-stream-case.patch``, which applies to ``1574e53`` (branch commit ``49be08a``). Every figure below comes from the bench built with the commands of sign-off's ``build.log.cmd`` and ``compile.log.cmd``, with the paths moved to this worktree, and run with ``+seed=1`` unless another seed is named.

Trace
-----

A module bound into the testbench (not committed) printed the pick, the streaming and next line, the stall count, the stream candidate with its source and slot, and the arrivals in every cycle of the AtomicLoad run of ``+test=stream``, whose slot runs give the same figures as those of ``+test=ordering``. R is entry 2 and o2 entry 1. In the lines below ``F``, ``S`` and ``H`` mark a first operation, a stream issue and an issue of another held line, ``pf`` and ``wi`` are the prefetch count and the walker word in flight, ``cs`` is the candidate's slot, ``ar`` the registered arrival and ``pa`` an operand written to its pair.

.. code-block:: text

   2253 pk=1 F st=1:1 nx=1:2 sc=6             | cand v1 r0 pf=3 wi=0 cs=13  | ar=1:16 pa=1:8
   2254 pk=0 - st=1:1 nx=1:2 sc=7 DROP SWITCH | cand v1 r0 pf=3 wi=0 cs=13  | ar=1:8  pa=1:26
   2255 pk=1 S st=1:2 nx=0:2 sc=0             | cand v1 r1 pf=0 wi=1 cs=255 | ar=1:26 pa=0:26
   2272 pk=1 S st=1:2 nx=0:2 sc=0             | cand v1 r1 pf=0 wi=1 cs=17  | ar=1:29 pa=1:18
   2273 pk=0 - st=1:2 nx=0:2 sc=0             | cand v1 r0 pf=0 wi=1 cs=18  | ar=1:18 pa=1:19
   2274 pk=1 S st=1:2 nx=0:2 sc=1             | cand v1 r1 pf=1 wi=1 cs=18  | ar=1:19 pa=1:40
   2291 pk=1 H st=1:2 nx=0:2 sc=0             | cand v1 r0 pf=0 wi=0 cs=31  | ar=1:53 pa=1:31

R issued its operations from cycle 2253 to 2314 and nothing in six cycles of that span. In 2254 R's head had issued in the cycle before as a first operation while o2's count stood at six, so the drop and the switch came one cycle later, and R's next operation was read from the RAM in that cycle. In 2273 and 2278 the candidate was a word that the walker had just read, and its operand had been written to its pair in the cycle before. The registered arrival named the slot in the same cycle, but the bypass word is judged by the present bit alone, which is set only at the end of the arrival cycle, so the word waited a cycle in the prefetch queue. In 2291 R's operand for slot 31 was written only then, o2's head issued instead, and the stage held for 2293 and 2294 while R's line came back. The bound allows five cycles for that operation.

Trials
------

Three trials let a line take the stream after one cycle of waiting while the streaming line has fewer than eight operations left, and one closes the gap of the bypass word. Each reaches 60 cycles for the AtomicLoad run.

.. list-table:: Trials against ``1574e53``
   :header-rows: 1

   * - Trial
     - Rule
     - What got worse
   * - A
     - a held line with a ready head and more operations queued
     - ``drained-queue joins above 8 held lines`` 8 of 384 joined (133) and done 366 cycles later, 28 late first responses in ``ordering`` (15)
   * - A2
     - as A, with eight or more operations queued
     - ``workload`` spread window without a steady part (4 budgets missed, 3 before), interleaved window 0.458 (0.488), full-load draws 1 and 8 inside ``random`` 0.6980 and 0.7503 (0.8472 and 0.8422)
   * - C
     - the next line, with a ready head and eight or more operations queued (a registered ``next_long``)
     - the same two draws as A2, interleaved window 0.465
   * - B
     - a bypass word is ready when the registered arrival names its slot
     - late first responses, see below

Trial A ran only ``stream`` and ``ordering``. The early moves agree with the record of the stream count. Even a short rest given up early starts the slow full-load state, so the seven-cycle count is left as it was.

Change
------

Trial B is on the branch. ``operation_queue`` compares the registered arrival (``arrival_valid``, ``arrival_slot``) with the registered RAM address (``read_slot``) and counts the word just read as ready when they match, as the prefetch queue and the stream head already do. The word's bank then comes from the arrival, which is the ``push_bank`` that the prefetch queue takes. All terms are flops, and the 8-bit compare lies beside the 256-way present lookup, so ``cand_ready`` gains one OR and the unit about 15 cells.

.. list-table:: Figures with ``+seed=1`` and the 100 full-load draws
   :header-rows: 1

   * - Figure
     - ``1574e53``
     - trial B
   * - AtomicLoad, AtomicSwap and AtomicCompare slot runs (cycles, bound)
     - 61 of 60, 59 of 60, 62 of 65
     - 60 of 60, 59 of 60, 62 of 65
   * - Stream cases
     - 30 of 30, 0 and 4 owed
     - 30 of 30, 0 and 4 owed
   * - ``snoop`` case A and case B late
     - 3 of 39, 163 of 566
     - 3 of 39, 163 of 566
   * - ``workload`` spread and run, cycles per 100 operations
     - 149, 100
     - 149, 100
   * - ``workload`` windows (spread, interleaved)
     - 0.502, 0.488
     - 0.502, 0.488
   * - Late first responses in ``ordering``
     - 15 of 1111 judged
     - 20 of 1105 judged
   * - Late first responses in ``credits``
     - 21 of 191 judged
     - 19 of 184 judged
   * - Late first responses in ``random``
     - 1807 of 3004 judged
     - 1858 of 3210 judged
   * - Lowest of the eight draws inside ``random``
     - 0.8395
     - 0.8405
   * - 100 draws at N = 24 and N = 40, lowest and mean
     - 0.8392 (seed 25), 0.8481
     - 0.8403 (seed 58), 0.8493

``make full-load-draws`` passes on both, with the same figure at both sizes in every draw. With trial B 52 draws are higher, 39 lower (at most by 0.0092, seed 51) and 9 the same, and none is under 0.84 (four before).

The rise in ``ordering`` starts in its drained-queue case, where operations issue a cycle earlier, lines retire before their next request and take new entries, and the case ends 118 cycles later:

.. code-block:: text

   drained-queue joins above 8 held lines: 133 of 384 requests joined a held line, done at cycle 15276
   drained-queue joins above 8 held lines: 98 of 384 requests joined a held line, done at cycle 15394

Two of the five extra late responses come at the release of the withheld operands at the end of that case (11 cycles each), and the others fall in later cases that run on shifted traffic. In ``random`` fewer lines run without an outbound credit (818 instead of 1021), so more are judged, and the late share falls from 60.2% to 57.9%. Seeds 2 to 4 show the same trend. The late count in ``random`` rises by 72, 96 and 117 with 237 to 400 more lines judged, seed 3 gives 26 late in ``ordering`` (23), 34 in ``workload`` (26) with an interleaved window of 0.467 (0.474) and 24 in ``credits`` (18), and seed 4 gives 167 of 558 late in snoop case B (151 of 553) and 22 in ``credits`` (24). The cause was not found. A count of the cycles in which a first operation was ready but not picked (a scratch module, not committed) changed little, from 274 to 284 in ``ordering`` and from 752 to 761 in ``random``, so the extra late responses do not come from the pick. Under the rule that no bench figure may get worse, trial B does not pass, because ``ordering`` has 20 late first responses instead of 15.

Other seeds
-----------

The slot-run case fails on ``1574e53`` at other seeds as well, and trial B does not change these. ``+test=stream`` gives an AtomicLoad run of 58 cycles against 55 at seed 3, and 62 against 60 for AtomicLoad and 63 against 55 for AtomicCompare at seed 4. At seed 3 R's head issued while o2's count stood at five, so R waited two cycles for the count, and the walker skipped a read after the write ring had been full for ten cycles.

Not checked
-----------

No synthesis, placement or timing ran, so the added OR on ``cand_ready`` and the pick has not been timed. ``signoff run --only lock,design`` passed (design 14 of 14, lock not applicable), and the bench was not run under ``signoff``. Mutants, coverage and the draws at N = 32 were not run. The specification still says that a descriptor just read by the walker can miss the news of its operand and wait one cycle in the prefetch queue.
