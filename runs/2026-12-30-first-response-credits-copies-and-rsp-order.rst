First response: REQ credits, copies and the RSP order
=====================================================

This run takes the RTL of ``runs/2026-12-29-credits-and-copies-together.patch`` into the design and mends three faults that the record of that patch and new cycle traces found. It is measured against the two first-response cases of issue 46, which ``838adc8`` added to the testbench (``+test=first_response_held`` and ``+test=first_response_bursts``, ``make first-response-draws``). The bound is still missed in both cases at both table sizes, so issue 46 item 1 stays open. The RTL commit is ``c9d1ab1``, and the base is ``c5d725f``, whose RTL is that of ``db4b0b7``. The change is not merged, since it misses the bound, adds about 2,530 flops and leaves the workload's spread window without a steady part at seeds 2 and 4. Its RTL and document changes are kept as ``runs/2026-12-30-first-response-credits-copies-and-rsp-order.patch``, which applies to ``0e8d023`` (``git apply``).

Causes
------

A scratch module bound into the testbench (not committed) printed in every cycle the REQ credit terms of ``request_ingress``, the state and stall terms of P3, RSP out, each user of the line-buffer port, the lines ready for a first operation and the join stall terms. The scoreboard printed every late line.

- The STOP case of ``+test=credits`` holds every hand-off. With credits against the room for new lines, the count of requests that may need a new line reached the room after 17 requests, and no REQ flit was left in the receive buffer when the link went to STOP.
- A newly held line's first Comp passed the flit in the response queue's output register. When that flit was a DBIDResp, the DBIDResp left one cycle after its due cycle, and the testbench then counts that line's interval from the due cycle, so its whole operand delay counted (133 of the 340 late cycles of the patch's record).
- When most of the last 16 requests had needed a new line, one credit was still allowed past the room. That request was mostly a new line, which waited in P3 for a free entry and held back the DBIDResp of every request behind it (in the trace of ``+test=first_response``, line ``2527aa30823`` waited three cycles in P3 with the table full and sent its DBIDResp three cycles late).
- Once, P3 waited a cycle for the slot pool behind a row of new lines, each of which takes two or three slots.

Fix
---

- REQ credits are granted up to the ingress queue again once the oldest request has waited seven cycles for its hand-off, because the table cannot free room while the pairing stalls.
- A first Comp passes the output register only when that holds no DBIDResp or CompDBIDResp. It then loses one cycle of its own 10.
- While most recent requests needed a new line, none is let past the room until the room has been zero for 15 cycles. The table may be full of lines that wait for joins, which then never retire, so one request is let past after that wait.
- The slot pool has seven places instead of six.

The specification (Back-pressure, Responses and errors, Operation queue) and the interface specification (Credits and back-pressure) state the new rules.

Results
-------

Seed 1 and N = 24 for the twelve runs (``signoff run --only design,bench``, ``build/bench_before`` and ``build/bench_t3``). The cases of issue 46 ran over seeds 1 to 7 from benches built with the sources and options of the sign-off bench, at N = 24 and N = 40 (``LINES`` and the testbench's ``PENDING_LINES`` set as ``tests/first_response_draws.sh`` sets them), and were judged by that script's judge.

.. list-table:: Late first responses (largest)
   :header-rows: 1

   * - Run or case
     - ``c5d725f``
     - ``c9d1ab1``
   * - Issue 46 case A, N = 24 (644 lines)
     - 13 (16)
     - 7 (14)
   * - Issue 46 case A, N = 40 (1,092 lines)
     - 106 (36)
     - 54 (28)
   * - Issue 46 case B, N = 24
     - 49,950 of 88,736 (188)
     - 41,955 of 89,297 (154)
   * - Issue 46 case B, N = 40
     - 46,991 of 85,052 (238)
     - 43,519 of 87,425 (163)
   * - ``+test=first_response``, N = 24, case A / case B
     - 3 of 39 (27) / 136 of 564 (55)
     - 0 of 39 (8) / 4 of 589 (30)
   * - ``+test=first_response``, N = 40, case A / case B
     - 3 of 39 (14) / 119 of 515 (36)
     - 1 of 39 (15) / 10 of 531 (20)
   * - snoop (its case A / case B)
     - 232 (3 of 39 / 163 of 566)
     - 11 (0 of 39 / 3 of 596)
   * - bist / credits / ordering
     - 2 / 21 / 15
     - 1 / 20 / 19
   * - random / reset_apb / reset_both / reset_core
     - 1,807 / 11 / 5 / 12
     - 1,714 / 9 / 4 / 10
   * - workload
     - 29 (55)
     - 31 (57)

The same nine runs fail as before, and ecc, idle and quarter pass. The STOP case of ``+test=credits`` passes again (72 requests taken, four REQ flits held), and no run reports a scoreboard or assertion error. The slow-run stream case of ``+test=ordering`` is unchanged (AtomicLoad 61 cycles against 60). The run and spread budgets hold (100 and 149 cycles per 100).

.. list-table:: Windows and draws
   :header-rows: 1

   * - Figure
     - ``c5d725f``
     - ``c9d1ab1``
   * - Workload windows, full load / spread / interleaved (seed 1)
     - 0.838 / 0.502 / 0.488
     - 0.838 / 0.499 / 0.473
   * - Interleaved window, seeds 1 to 8
     - 0.464 to 0.488, mean 0.475
     - 0.463 to 0.476, mean 0.470
   * - Spread window, seeds 1 to 8
     - 0.500 to 0.502, each with a steady part
     - 0.480 to 0.502; seeds 2 and 4 have no steady part
   * - ``make full-load-draws`` (JOBS=2), lowest at N = 24 and N = 40
     - 0.8392 and 0.8392 (on ``db4b0b7``)
     - 0.8392 and 0.8392

In the traffic of ``+test=first_response``, which keeps at most eight requests waiting at the mesh stop, only 4 and 10 lines are late. The cases of issue 46 are not met. In case A the late lines are all late from the last input. In the trace at N = 40 (seed 1) dirty snoop data waits at the line-buffer port (offered in 15 of the 21 cycles from 328 to 348, around the late lines that completed at 323 to 346) behind the first operations of lines that became ready before it, up to seven at a time, since an issue read goes ahead of snoop data while a line was ready in the cycle before. Each of those first operations takes its read and its eviction, about two port cycles, and the late lines exceed their allowance by 1 to 8 cycles. Letting that snoop data go first did not change the count (see Trials not kept), and which lines passed each late line after its data was written was not traced, so the cause of the late lines of case A is still open. In case B about three quarters of the late lines follow a late DBIDResp. Over cycles 1,000 to 11,000 of seed 1 at N = 40, P3 stalls on a join in 2,754 cycles: the line's queue at its limit of 48 in 1,572 (bursts are up to 80 requests long), a full descriptor write ring in 687 and no room in the stream buffer in 579. Requests leave the ingress queue in order, so every new line behind such a join sends its DBIDResp late.

Cost
----

Generic Yosys synthesis (``read_slang``, ``synth -flatten``) of each changed module, before and after: ``line_buffer`` 123,371 to 131,028 cells with 2,443 more flops (the copies), ``request_ingress`` 27,330 to 31,849 cells with 76 more flops, ``operation_queue`` 8 more flops, ``response_queue`` one more flop. These counts include the models of the macros, so only the differences mean anything. ``pending_line_table`` adds a count of free entries and no flop, and was not synthesized on its own. That is about 2,530 flops and 12,600 generic cells in all, of which the copies are 2,443 and 7,657. The new terms of this run start from flops: the hand-off and room waits are counters that feed the credit grant through one OR and one compare, and the RSP term is one flop and an AND in front of the pass select. The copy match into the port grants, the copy select in front of the SEC-DED decoders and the join compare of each pushed line against 24 entries (42-bit compares and an OR) are the deep new paths. Synthesis of the block, placement and timing were not run.

Trials not kept
---------------

No request past the room while most recent requests needed a new line, with no wait: the spread window fell to 0.194 requests a cycle and ``+test=ecc`` failed, because its wide-compare lines were never held with their queues full (``build/bench_t2``, seed 1). Lines that fill the table and wait for joins never retire, so nothing frees room, and the 15-cycle wait was added for that reason.

Lines let go from behind a waiting write one cycle later, and counted as ready again at that moment so that the written line would go ahead of them: case A at N = 40 went from 12 and 8 late lines to 41 and 22 (seeds 1 and 2, largest 60). Lines that became ready while the hold was ending were not held, so they then passed the lines let go.

Snoop data no longer yielding to the issue read of a line that was ready in the cycle before (``line_buffer``, the read then waits while snoop data is offered without a fill): case A at N = 40 kept 54 late lines over seeds 1 to 7, as without the change, so the wait of the snoop data is not what makes those lines late.

Not run
-------

Synthesis of the block, placement and timing, coverage, mutants, the Murphi models, the gate-level bench, seeds other than 1 of the twelve runs (apart from the workload windows) and ``make full-load-draws-wide``. The unit bench of ``chi_receiver`` was changed only to tie its new grant input high, and was not run. The README was not updated.
