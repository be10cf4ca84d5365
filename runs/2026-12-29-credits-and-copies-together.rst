REQ credits and first operations from copies together
=====================================================

Two mends of the first-response bound were tried apart on the RTL of ``db4b0b7``. ``6b18698`` grants REQ credits against the room for new lines with an allowance past that room (``runs/2026-12-29-req-credits-past-the-room.rst``), and ``f0bf5af`` lets the first operation of a newly held line take its line from copies of the last four fill and snoop-data writes of each half instead of a port read (``runs/2026-12-29-first-operation-from-copies.rst``). The credits keep requests that would wait for a table entry at the requester, where the interval does not count them, and the copies take one of the four port uses of each new line. The two touch different modules and meet only in ``atomic_engine``, in separate lines, so the branch of ``6b18698`` merged that of ``f0bf5af`` without an RTL conflict. This record gives the figures of the merge. The merge was run on a branch of this session and is not merged into the design, since case B still has late lines. Commit names in this record are those of the branches. Its RTL and document changes are kept as ``runs/2026-12-29-credits-and-copies-together.patch``, which applies to the RTL of ``44af391`` and holds both trials.

Method
------

Seed 1 at N = 24 throughout. The twelve runs come from ``signoff run --only design,bench``, and ``+test=first_response`` from a bench built with the sources and options of ``make full-load-draws``. Design passes. ``make full-load-draws`` ran on four CPUs. The base column is ``44af391``, whose RTL is that of ``db4b0b7``, with the figures of the two records. The first-response case figures of ``6b18698`` were run again from its sources in this session and match its record.

Results
-------

.. list-table:: Late first responses and windows
   :header-rows: 1

   * - Figure
     - ``44af391``
     - Credits, ``6b18698``
     - Copies, ``f0bf5af``
     - Both
   * - Late, bist / credits / ordering
     - 2 / 21 / 15
     - 2 / 27 / 19
     - 1 / 17 / 22
     - 1 / 20 / 22
   * - Late, random / reset_apb / reset_both / reset_core
     - 1,807 / 11 / 5 / 12
     - 1,761 / 5 / 5 / 12
     - 1,768 / 6 / 2 / 9
     - 1,716 / 9 / 2 / 9
   * - Late, snoop
     - 232
     - 88
     - 156
     - 33
   * - ``+test=snoop``, case A (largest)
     - 3 of 39 (18)
     - 1 of 39
     - 3 of 39 (30)
     - 3 of 39 (12)
   * - ``+test=snoop``, case B (largest)
     - 163 of 566 (54)
     - 34 of 598
     - 108 of 573 (36)
     - 13 of 597 (52)
   * - Late, workload (largest)
     - 29 (55)
     - 26 (55)
     - 23 (55)
     - 25 (55)
   * - Late, first_response
     - 139
     - 29
     - 126
     - 16
   * - ``+test=first_response``, case A (largest)
     - 3 of 39 (27)
     - 2 of 39 (11)
     - 3 of 39 (17)
     - 0 of 39 (10)
   * - ``+test=first_response``, case B (largest)
     - 136 of 564 (55)
     - 27 of 594 (57)
     - 123 of 571 (48)
     - 16 of 589 (33)
   * - Cycles of case B
     - 3,786
     - 4,084
     - 3,589
     - 3,604
   * - Workload windows, full load / spread / interleaved
     - 0.838 / 0.502 / 0.488
     - 0.838 / 0.502 / 0.467
     - 0.838 / 0.500 / 0.460
     - 0.838 / 0.500 / 0.468
   * - Lowest of 100 full-load draws, N = 24 and 40
     - 0.8392
     - 0.8392
     - 0.8392
     - 0.8392

The idle, quarter and ecc runs pass, and the other nine fail as on ``6b18698``: on the first-response bound, the full-load window (0.838, and 0.972 taken and 0.831 completed for seed 2), the slow-run stream case (61 cycles against 60) and the STOP case of ``+test=credits``, which still fails three times. No run reports a scoreboard or assertion error. The spread window keeps its steady part (cycles 1271 to 1613). Of the 739 first operations of ``+test=first_response``, 643 took their copies. The late lines of case B fall by two fifths from the credits alone, and its largest interval from 57 to 33 cycles, while case A has no late line. In ``+test=snoop`` the two cases together have 16 late lines against 35 with the credits alone. The random run has 45 late lines fewer than with the credits alone. The other runs move by a few lines either way, as the agents share one random generator.

Causes of what is left
----------------------

A scratch module bound into a copy of the bench (not committed) printed the table's held, first-pending, ready and half flags, each user of the line-buffer port, the issue register, the results and RSP in every cycle, and each pair leaving P3. The scoreboard printed every late line (``+misses_shown``). A script sorted each cycle of each late line's interval, from its start to its response at the port, by the state of that line, in the manner of ``runs/2026-12-29-first-response-causes-and-req-credits.rst``. The trace run prints the same figures as the plain run. Case A has no late line. The 16 late lines of case B span 340 cycles before the allowance of two cycles for each other first operation (34 cycles).

.. list-table:: Cycles of the late lines of case B
   :header-rows: 1

   * - Cause
     - Lines
     - Cycles
   * - DBIDResp one cycle late, since another line's first-response Comp took RSP in its due cycle, so the whole operand delay counts
     - 6
     - 107
   * - DBIDResp late, the request left P3 one cycle late
     - 2
     - 26
   * - Read late, the request left P3 27 cycles late
     - 1
     - 12
   * - Operand behind a DAT-in credit
     - 1
     - 1
   * - Snoop data at the port behind an eviction, a fill or a first operation at I
     - 3
     - 19
   * - Snoop data not yet offered to the port (receiver or snoop-data register)
     - 2
     - 8
   * - Fill at the port behind an eviction or a first operation at I
     - 1
     - 2
   * - Ready, behind other lines' first operations, spread issues and evictions
     - 5
     - 21
   * - At I while an eviction takes the port
     - 3
     - 6
   * - Pipeline, operand intake (4 cycles a line when the operand is last)
     - 11
     - 44
   * - Pipeline, data written, held flag, pick, I, R, X, W and transmitter
     - 16
     - 94

Half of the late lines, and 133 of the 340 cycles, now come from a DBIDResp that left late by one cycle. Six of them met a first-response Comp, which the response queue offers ahead of the flit in its output register, in the cycle that the bench allows for the DBIDResp. The six lines late from the last input lose 47 cycles above the pipeline at the line-buffer port and in the ready wait, 2 to 15 each, and the line behind a DAT-in credit waited 7 cycles while ready.

Not run
-------

Synthesis and timing of the merged RTL, the sign-off bench at N = 40, seeds other than 1, coverage, mutants and the Murphi models. The cause trace covers ``+test=first_response`` only, not the late lines of ``+test=snoop``, ``+test=ordering`` or ``+test=credits``.
