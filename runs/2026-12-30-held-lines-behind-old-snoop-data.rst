Held lines behind old snoop data
================================

This run traces first-response case A of issue 46 (``+test=first_response_held``, 39 new lines held together at N = 40) cycle by cycle and changes the hold of first operations behind a waiting write. A line that becomes ready while old snoop-data flits wait in the receiver is now held until those flits are written. Over seeds 1 to 7, case A goes from 106 to 68 late lines at N = 40 and from 13 to 6 at N = 24, but the bound is still missed, and ``+test=reset_core`` has one late line more than before (13 against 12). The base is ``154e8f3``, and the change is commit ``ad622ef``. The change is not merged, since it misses the bound and adds a late line to ``+test=reset_core``. Its RTL and specification changes are kept as ``runs/2026-12-30-held-lines-behind-old-snoop-data.patch``, which applies to ``154e8f3`` and to ``ce718fb`` (``git apply``); it was measured only on ``154e8f3``, whose RTL lacks the passed-line rule.

Cause
-----

A scratch module bound into the testbench (in the build folder, not committed) printed in every cycle each user of the line-buffer port, the snoop-data flit at the port, the captured snoop-data flits, the picks, the ready lines and the lines held behind a write. The scoreboard printed every late line (``+misses_shown=1000``). Seed 1 has 17 late lines and seed 2 has 16, all late from the last input.

Line ``22c26c2949e`` (entry 6, slot 6) is typical. Both of its dirty halves are at the port by cycle 318, the cycle of its last snoop response, and it answers at 349, 31 cycles later with three other first operations allowed for. The capture lines (``C``) come from a second trace of the same seed that also printed the receiver's captures, whose port trace is the same up to cycle 316:

.. code-block:: text

   T 317 C6.1o  ...                   second half captured, into the flit buffer (both registers taken)
   T 321 D6.0- ...                    first half at the port
   T 323 D0.0- ...                    line 0's half passes the buffered half of line 6
   T 329 D0.1+ ...
   T 330 D6.1- ... new0 new10         line 6's last half reaches the port only now
   T 331 D6.1- B7- R0f+ Pf8
   T 332 D6.1- B7- R8f+ Pf19
   T 333 D6.1- B7- R19f+ Pf38
   T 334 E0/10 D6.1- ...
   T 335 E8/10 D6.1- ...
   T 336 E19/01 D6.1+ ...             written beside the third eviction
   T 337 ... Pf10 ... new6
   T 338 to 344                       first operations of lines 10, 35, 22 and 11, with their evictions
   T 345 ... R6f+                     line 6 reads its slot, response at 349

Between its last input and its own pick at 344, twelve first operations issued (lines 2, 33, 28, 25, 0, 8, 19, 38, 10, 35, 22 and 11), each a read and an eviction, and eight snoop-data writes of lines 33, 30, 6, 0 and 9 took the port. No write-back read and no spread issue took it (the write-back read of slot 7 waited from 315 to past 349). The bound allows for three of those first operations. The other nine, 18 port cycles, are of lines that completed after 318 and became ready while line 6's second half still waited. Lines 8, 19, 38, 10, 35, 22 and 11 took no snoop data, and line 0's halves passed line 6's second half in the receiver.

Over all 33 late lines of seeds 1 and 2, the port took no write-back read and no spread or stream issue between a line's last input and its first operation. In that time 180 first operations of lines that completed later issued (0 to 9 for each late line, each a read and an eviction that the bound does not allow for), and 184 snoop-data writes took the port (2 to 9 for each line). A line counts here as completed three cycles before it became ready.

Two faults let those lines pass:

- The hold behind a waiting write judged a snoop-data flit only from the cycle in which it reached the port. A flit queued behind other flits had arrived well before that (line 6's second half 13 cycles), and the lines that became ready while it was queued were not held.
- The receiver lets a newly captured snoop-data flit move into a free snoop-data register ahead of a flit that waits at the head of the flit buffer, so the side path is not oldest first. Line 6's second half arrived at 317 and waited in the buffer while the halves of line 0, which arrived at 321 and 323, passed it.

Fix
---

The receiver ages each of its two snoop-data registers up to two cycles and counts the snoop-data flits in its flit buffer. It reports the number of old flits: those in registers that have held them for two cycles, from the oldest one on, and the buffered flits behind two old registers. When a line becomes ready while old flits wait, the scheduler loads a three-bit count for that line with the old flits and one more, and keeps the line out of the first-line search until the count is zero. Each snoop-data write takes one off, and the last one goes in the cycle after, so that the line that the last write completes issues first. A line that a fill or snoop write has just completed is not held. The table registers the entry of each fill for that, as it already did for snoop data. The hold of the specification (Operation, the first-line search) is otherwise unchanged.

The change adds 134 flops at N = 40 (120 counts, seven in the receiver, seven for the fill) and 85 at N = 24. The new terms start from flops. The written-line decode, a compare of the entry field and an OR, and the three-bit sum of old flits meet the ready lines in front of the first-line search, about three gate levels more than before on that path, counted from the RTL. Synthesis, placement and timing were not run.

Results
-------

Case A ran from benches built with the sources and options of ``tests/first_response_draws.sh`` at N = 24 and N = 40, called with ``+test=first_response_held`` alone (seeds 1 to 7). The twelve runs are ``signoff run --only design,bench`` at seed 1 (``build/bench_before`` and ``build/bench_d``).

.. list-table:: Case A, late lines of 156 at N = 40 and of 92 at N = 24 (largest in cycles)
   :header-rows: 1

   * - Seed
     - N = 40, ``154e8f3``
     - N = 40, ``ad622ef``
     - N = 24, ``ad622ef``
   * - 1
     - 17 (25)
     - 12 (26)
     - 1 (11)
   * - 2
     - 16 (24)
     - 10 (25)
     - 0 (10)
   * - 3
     - 14 (36)
     - 6 (19)
     - 1 (15)
   * - 4
     - 13 (21)
     - 6 (16)
     - 2 (11)
   * - 5
     - 17 (21)
     - 10 (19)
     - 1 (15)
   * - 6
     - 14 (33)
     - 10 (21)
     - 0 (9)
   * - 7
     - 15 (33)
     - 14 (20)
     - 1 (12)
   * - All
     - 106 of 1,092 (36)
     - 68 of 1,092 (26)
     - 6 of 644 (15)

At N = 24 the base has 13 late lines of 644 (largest 16), as the record of the first-response credits trial gives. The base figures at N = 40 come from the traced bench, whose scratch module only prints.

Case B (``+test=first_response_bursts``) ran from the same benches for information. Over seeds 1 to 7 it has 49,401 late lines of 87,794 at N = 24 (largest 181) and 46,972 of 85,447 at N = 40 (largest 162), against 49,950 of 88,736 (188) and 46,991 of 85,052 (238) on the base in the earlier record. No run of case A reports any other failure.

.. list-table:: Late first responses in the twelve runs (seed 1)
   :header-rows: 1

   * - Run
     - ``154e8f3``
     - ``ad622ef``
   * - bist / credits / ordering
     - 2 / 21 / 15
     - 2 / 21 / 15
   * - random
     - 1,807
     - 1,807
   * - reset_apb / reset_both / reset_core
     - 11 / 5 / 12
     - 11 / 5 / 13
   * - snoop
     - 232
     - 213
   * - workload
     - 29
     - 29
   * - ecc / idle / quarter
     - pass
     - pass

The workload windows at seed 1 are unchanged (full load 0.838, spread 0.502, interleaved 0.488), and so are the run and spread budgets (100 and 149 cycles per 100). The slow-run stream case of ``+test=ordering`` still takes 61 cycles against 60 for AtomicLoad, and the other stream case is unchanged. ecc, idle and quarter pass. ``make full-load-draws`` (JOBS=2, seeds 1 to 100) has its lowest draw at 0.8392 at both N = 24 and N = 40, as before, and none under 0.838.

Trials not kept
---------------

The receiver fix that keeps the side path oldest first, with the hold above: case A at N = 40 had 35 late lines over seeds 1 to 4 against 34 without it, and ``+test=ordering`` went from 15 to 23 late lines, reset_core from 12 to 13 and snoop from 232 to 210 (``build/bench_after``). A captured snoop-data flit joined the flit buffer while another waited at its head.

A hold that lasts as long as snoop-data flits follow each other at the port, without a count for each line: case A at N = 40 went from 17 and 16 to 45 and 37 late lines (seeds 1 and 2). Clean lines then waited behind flits that arrived after they had completed.

The line completed by a write taken ahead of the lines held at that cycle, by a change of the first-operation order bits: the order bits can then form a cycle, which the one-hot search does not allow for, and the operation queue's free-count assertion fired at cycle 343 of seed 1. It was not traced further.

Still open
----------

In the trace of the change at seed 1, line ``0f87c47d9bd`` is still 26 cycles over its allowance. Its last half waited from 338 to 341 behind the first operations of lines 6, 10 and 19, and after it was written the first operations of lines 35, 22, 11, 31, 17, 13 and 29 went first. Those lines had been held behind old flits and let go, and they became ready before it, so they come first in the ready order. Snoop-data writes of other lines cost a waiting line one port cycle each, which the bound allows for nowhere. A flit that the receiver lets pass is counted late or not at all. The bound is not met, so issue 46 item 1 stays open. The change should not be merged while ``+test=reset_core`` has the extra late line.

A trace of ``+test=reset_core`` at N = 24 shows where that line comes from. Line ``29c921b4591`` became ready at 1335 and was held until 1339 behind the second half of line ``0434e89143e``, which had arrived first but waited at the port from 1331 to 1337 behind two fills, since snoop data waits while a fill is offered. It then issued after that line and a line completed by a fill, and took 12 cycles against its bound of 10 (two first operations allowed for). Line ``0434e89143e`` took 11, against 13 on the base. The hold follows the completion order here, but the fills are allowed for on neither line, so one late line turned into two. The traffic of the run differs from cycle 1,344 on.

Not run
-------

Synthesis, placement and timing, coverage, mutants, the gate-level bench, the unit benches, seeds other than 1 of the twelve runs and ``make full-load-draws-wide``. Case A and case B on the base at N = 24, and case B on the base at N = 40, were not rerun, and their figures are those of the earlier record.
