Passed lines stream ahead of the next line
==========================================

The slow full-load state of issue 46 item 2 has two ways in. In both, a line keeps a long rest that issues only from its head while the later runs stream, and that rest is still queued when the line's next run joins. Commit ``9292e3f`` lets such a line, called a passed line, start a stream ahead of a next line whose head has gone. Over the 1,000 draws of ``make full-load-draws-wide`` no draw falls into the slow state any more, at N = 24 and at N = 40. The bench keeps its full-load window and both stream cases, but late first responses grow in three runs and the interleaved window falls (see the last section).

Cause
-----

A scratch copy of the scheduler (not committed) printed each allocation, retirement, next-line join, switch, start and drop, with the queue count of every entry (``h`` marks a head in the table). The run of seeds 1,201 to 1,205 at N = 24 gives seed 1,205 at 0.6918, as in the wide set, and its slow state starts here:

.. code-block:: text

   T 1476 SWITCH0 | st=1:2 nx=1:0 | 0:39  1:10h
   T 1518 ALLOC2  | st=1:0 nx=0:0 | 0:13  1:39h
   T 1520 NEXT2   | st=1:0 nx=0:0 | 0:12  1:39h 2:1h
   T 1545 SWITCH2 | st=1:0 nx=1:2 | 1:39h 2:14h
   T 1579 ALLOC0  | st=1:2 nx=0:2 | 1:33h 2:36
   T 1580 NEXT0   | st=1:2 nx=0:2 | 0:1h 1:32  2:36
   T 1623 ALLOC3  | st=1:2 nx=1:0 | 0:39  1:29h 2:8
   T 1631 SWITCH0 | st=1:2 nx=1:0 | 0:39  1:29h 3:8h
   T 1676 START1  | st=1:0 nx=0:0 | 1:39h 3:39h

Entry 1 took its whole run of 39 operations while entry 0 held the next-line place. In the healthy pattern such a line starts a stream from its head when the streaming line ends, because the new next line's head is still waiting for its snoops or its first operand. Here the streaming line was 13 operations behind when the next run allocated entry 2, so entry 2's head had issued by the time entry 0 ended, and entry 2 took the stream at cycle 1,545. The next run (entry 0) took the free place at once, and entry 1 issued from its head at the refill rate until cycle 1,676, by which time its next run had joined. From then on three entries keep a queued rest, as the record "Full-load draws beyond the chosen seeds" describes. The draw of seed 1,429 (run of seeds 1,401 to 1,429) enters the state the same way at its cycle 2,953. The second way, a drop for another held line with a long rest left, leaves the line in the same position.

Fix
---

``issue_scheduler`` keeps a passed bit for each line. A line is marked when a new line that holds only its head takes the next-line place while the line has its head in the table and eight or more operations queued (``line_long``, from the table's queue count), and the streaming line is marked when it is dropped with eight or more left. The bit clears when the line starts a stream or holds fewer than eight. A registered ``start_ahead`` is set while a passed line other than the streaming and the next line has a ready head. It holds the next line's switch, lets a head issue of a passed line start a stream although the next line's head has gone, and sends the head's own link to the walker in that case. The next line takes the stream once that walk ends, as it does behind a start while its head waits. No RTL assertion changed.

The rule leaves ``target_new_next`` and the drop term of ``stream_wanted`` as they were. The new line still takes the free next-line place, so its run still goes to the stream buffer rather than the descriptor RAM, and only the order of the two streams changes. Bounding the other-line drop by ``stream_short`` was tried first and lowered the interleaved window without closing the state (trial 2).

Results
-------

The wide set ran as ``make full-load-draws-wide`` splits it, five runs of 200 seeds for each size, and seeds 1 to 100 in one run for each size, with the script's build commands and at most four runs side by side. At N = 24, 21 of the 1,000 wide draws changed, every one of them upward, and the 15 slow draws now complete 0.8398 to 0.8670. N = 40 gives the same figure as N = 24 in every draw, and seeds 1 to 100 give the same figure as on ``c5d725f`` in every draw. No run printed a failure other than the rate and first-response budgets. The eight draws of the wide set under 0.838 (0.8353 to 0.8378) complete the same as on ``c5d725f``, so ``make full-load-draws-wide``, whose floor is 0.838, still fails on them.

.. list-table:: Full-load draws, operations completed a cycle
   :header-rows: 1

   * - Draw set and N
     - ``c5d725f``
     - ``9292e3f``
   * - Seeds 1 to 100, N = 24
     - lowest 0.8392, median 0.8463, none under 0.838
     - lowest 0.8392, median 0.8463, none under 0.838
   * - Seeds 1 to 100, N = 40
     - not run (the specification gives at least 0.839)
     - lowest 0.8392, median 0.8463, none under 0.838
   * - Seeds 1,001 to 2,000, N = 24
     - lowest 0.6270, median 0.8472, 15 under 0.83 (all slow), 24 under 0.838
     - lowest 0.8353, median 0.8473, none under 0.83, 8 under 0.838
   * - Seeds 1,001 to 2,000, N = 40
     - not run (the same as N = 24 in every draw, by the record of the wide set)
     - lowest 0.8353, median 0.8473, none under 0.83, 8 under 0.838

.. list-table:: ``signoff run signoff/atomic_engine.toml --only design,bench``
   :header-rows: 1

   * - Figure
     - ``c5d725f``
     - ``9292e3f``
   * - Runs that pass
     - ``ecc``, ``idle``, ``quarter``
     - ``ecc``, ``idle``, ``quarter``
   * - ``workload`` full-load window, taken and completed a cycle
     - 0.838 and 0.838
     - 0.838 and 0.838
   * - ``workload`` spread and run, cycles per 100 operations
     - 149 and 100
     - 149 and 100
   * - ``workload`` spread and interleaved windows
     - 0.502 and 0.488
     - 0.502 and 0.470
   * - ``ordering`` stream cases, R's responses owed after it was ready
     - 0 and 4, every one a cycle
     - 0 and 4, every one a cycle
   * - ``ordering`` slot runs of AtomicLoad, AtomicSwap and AtomicCompare (cycles against the bound)
     - 61 of 60, 59 of 60, 62 of 65
     - 61 of 60, 59 of 60, 62 of 65
   * - Eight full-load draws of ``random``, lowest
     - 0.8395
     - 0.8395 (every draw the same)
   * - Late first responses: ``bist``, ``credits``, ``ordering``
     - 2, 21, 15
     - 2, 22, 20
   * - Late first responses: ``random``, ``reset_apb``, ``reset_both``
     - 1,807, 11, 5
     - 1,773, 5, 5
   * - Late first responses: ``reset_core``, ``snoop``, ``workload``
     - 12, 232, 29
     - 14, 232, 28

Trials
------

Trial 1 held the switch for any held line with a ready head and eight or more operations queued, not only a passed one, and bounded both drop terms of ``stream_wanted`` by ``stream_short``. Over seeds 1,001 to 1,400 at N = 24 (runs of 100 from each of the wide set's first seeds) it lifted all seven slow draws, but 16 other draws fell by up to 0.019. In the bench the spread window fell to 0.501 and the interleaved window to 0.466, and late first responses rose in six runs (``ordering`` 15 to 19, ``reset_apb`` 11 to 14). A later form kept one passed flag instead of a bit for each line and let any head issue start a stream while it was set, and a trace of ``+test=workload`` showed 27 such starts of short lines of the spread group. The bit for each line and the check of the picked head come from that.

Trial 2 only bounded the other-line drop by ``stream_short``. It lifted 2 of the 7 slow draws of seeds 1,001 to 1,400 (seeds 1,278 and 1,411) and left 1,205, 1,429, 1,495, 1,651 and 1,700 as they were, which agrees with the trace above. The late first responses did not change, but the interleaved window fell from 0.488 to 0.475.

Trial 3 (``2026-12-30-passed-line-spread-candidate.patch``, on ``9292e3f``) addresses the length of the hold. With ``9292e3f`` the switch waits until the spread candidate reaches the passed line, 11 cycles in the spread window of ``+test=workload`` and 22 in the ``ordering`` run. The trial steers the spread candidate to the lowest passed line while the next line's head has gone. Late first responses became 24 in ``credits``, 19 in ``ordering``, 10 in ``reset_core`` and 1,768 in ``random``, and the interleaved window 0.471. It was not run over the full-load draws and is not merged.

What failed or went unchecked
-----------------------------

Late first responses must not grow in any run, and they grow in three: ``credits`` from 21 to 22, ``ordering`` from 15 to 20 and ``reset_core`` from 12 to 14. The rule fires in those runs, where many lines are held with queues of 10 to 25 operations, and a trace of ``ordering`` shows one switch held for 22 cycles while the spread candidate went round to the passed line. Trial 3 shortens that hold, but ``credits`` and ``ordering`` still grow. The interleaved window of ``+test=workload`` falls from 0.488 to 0.470. The scratch trace printed no passed line and no held switch inside that window, which here starts at cycle 2,045 instead of 2,004, and trial 2, which holds nothing, gave 0.475, so the window moves with small changes to what runs before it. The cause was not found. In ``ordering`` the drained-queue case above eight held lines now has 1 of 384 requests joining a held line instead of 133. That case is not judged, but it no longer shows what it was written for.

Not checked: synthesis and timing. The passed bits add 24 flops and an OR of 24 terms into ``start_ahead``, and ``start_ahead`` reaches ``next_switch``, ``stream_start`` and the walker's start address, which meet the late pick. Also not run: N = 32, the gate-level bench, mutants and coverage. ``make full-load-draws-wide`` builds both sizes side by side with four threads each, so its build and run commands were run from a scratch script that keeps to four threads, with the same split into runs. The draws at N = 40 were not run on ``c5d725f``, so that column gives the record "Full-load draws beyond the chosen seeds" for the wide set (the same figures as N = 24 in every draw) and the specification's floor for seeds 1 to 100.

Held-out draws
--------------

``make full-load-draws-held-out`` (seeds 100,001 to 100,600, kept from every choice of the rule above) ran once on the merge of this change into main (``ce718fb``), with four runs for each size. It still fails, on one draw:

::

    N = 24: 600 draws, lowest 0.8297, 1 under 0.83
      seed 100516: 0.8297
    N = 40: 600 draws, lowest 0.8297, 1 under 0.83
      seed 100516: 0.8297
    full_load_draws: FAIL

On ``abe248a`` the same set had 10 draws under 0.83 at each size (0.6277 to 0.8272), seed 100516 among them at 0.7435. Whether that draw still enters the slow state late in its window, or only runs slowly, was not traced, since a trace of a held-out draw would make it a draw from which the design's rules are chosen.

