First-response causes and REQ credits against the room for new lines
======================================================================

The first-response bound fails in both cases of ``+test=first_response``: lines held together (case A) and random traffic at 0.85 requests a cycle (case B). A cycle trace of the RTL of ``bc15dbf`` (the RTL of ``db4b0b7``) was taken to find where the late lines lose their cycles. It shows that nearly every late line of case B, and the worst lines of case A at N = 24, waited inside the engine for a table entry before their line was allocated. The interval counts that wait from the REQ flit, so the REQ credits of the trial of ``runs/2026-12-28-req-credits-against-table-room.rst`` were applied again to the current RTL and measured. They cut the late lines of case B by four fifths, but they add a miss in ``+test=credits`` and lower the spread window, and the bound is still missed, so they are not merged. The line-buffer port makes most of what is left.

Method
------

A scratch module bound into the testbench (not committed) printed, for every cycle, the table's per-entry state (valid, held, first operation pending, ready, snoop count, halves), the grants and waits of each line-buffer port user, the data-array capture register, the snoop-data offer, the issue stage and the results. The scoreboard of a scratch copy of the bench printed every late line instead of the first few. A script then sorted each cycle of each late line's interval, from its start to its response at the port, by the state of that line. All runs use seed 1, N = 24 with the bench as committed, and N = 40 with ``LINES`` and the bench's ``PENDING_LINES`` both set to 40 in scratch copies.

A late line counts as held in the engine when its DBIDResp left two or more cycles after the cycle that the bench allows. The bench then starts the interval at that cycle, and at the read that should have followed, so the operand delay or the fill latency counts in full.

Causes on the RTL of ``bc15dbf``
--------------------------------

Cycles summed over the late lines of each case. The pipeline row covers the fixed latencies (data written, held flag, ready flop, pick, I, R, X, W, operand intake and transmitter), about 7 cycles a line, and the rows are before the allowance of two cycles for each other first operation.

.. list-table::
   :header-rows: 1

   * - Cause
     - A, N = 24
     - B, N = 24
     - A, N = 40
     - B, N = 40
   * - Late lines (largest interval)
     - 3 (27)
     - 136 (55)
     - 3 (14)
     - 119 (36)
   * - Of them with the DBIDResp two or more cycles late
     - 2
     - 133
     - 0
     - 116
   * - Request held in the engine (late DBIDResp or late data-array read)
     - 29
     - 1,172
     - 0
     - 947
   * - Fill or snoop data at the line-buffer port behind an eviction
     - 3
     - 72
     - 5
     - 56
   * - Fill or snoop data behind a first operation at I
     - 0
     - 92
     - 0
     - 54
   * - Fill behind other fills (capture register or port)
     - 2
     - 143
     - 0
     - 119
   * - Snoop data in the receiver or behind other snoop data
     - 10
     - 71
     - 13
     - 78
   * - Ready, behind first operations of other lines and their evictions
     - 2
     - 16
     - 36
     - 13
   * - At I while an eviction takes the port
     - 2
     - 47
     - 4
     - 40
   * - Other (held behind a write, spread issue at I, snoop count, data not yet offered)
     - 0
     - 44
     - 0
     - 33
   * - Pipeline
     - 20
     - 1,061
     - 19
     - 988

In case B the engine takes only what the line-buffer port allows. Each new line needs a fill, a first read, an eviction and a write-back read, so the table fills (at N = 24 it was full in 2,770 of the 3,891 cycles from the start of the case to the end of the run, with about 11 of its 24 entries retiring and waiting for their write-back read), P3 stalls, and the requests behind wait in the ingress queue. At N = 40 the table is rarely full, and P3 waits instead for room in the read queue, whose reads wait for older write-backs. A late read is a late request in the same sense: the bench counts only the write-backs that retired before the cycle in which the request should have been taken. The two late lines of case A at N = 24 are two of the 15 lines that found the table full (39 requests for 24 entries). At N = 40 case A loses its cycles to the row of first operations, each of which reads the port and is evicted two cycles later, while the late line's dirty snoop data waits in the receiver behind them.

The trial
---------

``request_ingress`` grants a REQ credit only while every request between its credit and the table that may need a new line fits in the free table entries and read-queue places, as the trial's patch describes for the specification (Back-pressure) and the interface specification (Credits and back-pressure). The RTL is that of the patch, applied to the current RTL without change (``pending_line_table`` gains three outputs, ``data_array_port`` one, and ``chi_receiver`` and ``chi_receive_channel`` carry the grant enable and the credit return).

Results
-------

``+test=first_response``, seed 1:

.. list-table::
   :header-rows: 1

   * - Case
     - Before, N = 24
     - After, N = 24
     - Before, N = 40
     - After, N = 40
   * - A, late of 39 (largest)
     - 3 (27)
     - 2 (11)
     - 3 (14)
     - 4 (14)
   * - B, late (largest)
     - 136 of 564 (55)
     - 27 of 594 (57)
     - 119 of 515 (36)
     - 26 of 530 (30)
   * - Cycles of case B
     - 3,786
     - 4,084
     - 3,808
     - 3,887

Late first responses of the bench runs at N = 24, before and after: workload 29 and 26, bist 2 and 2, reset_core 12 and 12, reset_apb 11 and 5, reset_both 5 and 5, snoop 232 and 76, ordering 15 and 18, credits 21 and 20, random 1,807 and 1,790, first_response 139 and 29. The idle, quarter, ecc and stream runs have none either way. The sign-off bench run of the trial (``signoff run --only design,bench``) prints the same figures as these runs. At N = 40, in scratch copies with the bench's ``PENDING_LINES`` at 40, the late first responses go from 37 to 36 in workload, 11 to 5 in reset_apb, 184 to 81 in snoop, 23 to 21 in ordering, 22 to 14 in credits, 1,797 to 1,772 in random and 122 to 30 in first_response, and bist, reset_core, reset_both and ecc keep 2, 12, 5 and 1. Both versions at N = 40 also miss the budgets that the bench cannot meet above 25 lines (the 32-byte spread group and the wide compares of ``+test=ecc``), and the spread window has no steady part in either. The 100 full-load draws complete at least 0.8392 operations a cycle before and after, at N = 24 and at N = 40. The full-load windows of ``+test=workload`` are unchanged (0.838, and 0.972 taken and 0.831 completed for seed 2), the interleaved window falls from 0.488 to 0.479 and the spread window from 0.502 to 0.221 requests a cycle.

``+test=credits`` now fails three times in its case that takes the receive link to STOP with REQ flits held, as the trial did: its hand-offs are held, so the credits stop at the room for new lines before the REQ buffer fills, and STATUS.RX_STOP reads 1 where the case expects four flits held. The case is unchanged.

With the trial, 4 late lines of case B at N = 24 and 8 at N = 40 were still held in the engine, requests let in one at a time past a full table. Six at each size lose a whole operand delay to a DBIDResp that left one cycle late; the one traced waited on RSP while a first-response Comp passed it. The rest wait at the line-buffer port as before: behind other fills and the capture register, behind evictions and first operations at I, and dirty snoop data behind the first operations of other lines. Case A at N = 40 loses its cycles as before.

Trials not kept
---------------

Each was run on top of the trial, seed 1:

- Write-back reads overlapped with the write before them (one write-back every three cycles instead of five) freed table entries sooner, but the reads took more port cycles from fills: case B 46 late at N = 24 and 48 at N = 40, and the spread window of ``+test=workload`` lost its steady part.
- A DBIDResp of a request that allocated a new line kept ahead of a first-response Comp and of queued Comps on RSP: case B 29 late at N = 24 and 22 at N = 40, but the full-load window of ``+test=workload`` fell from 0.838 to 0.814.
- Four requests let in past the room after eight joins in a row, to keep the spread window: 0.376 requests a cycle with no steady part, and the first-response cases unchanged.
- The room for new lines also capped at four or six lines allocated and not yet held, so that fewer fills and snoop data meet at the port: case B 15 and 22 late at N = 24 (largest 38 and 35), but the full-load window of ``+test=workload`` fell to 0.784 and 0.786, and the first 20 full-load draws of ``+test=full_load`` to 0.7092 and 0.8352.

What remains
------------

The bound is still missed, with or without the trial. With the trial, the rest is the line-buffer port, which serves the fill, first read, eviction and write-back read of every new line and reaches no more than one port cycle a cycle, and a first-response allowance that covers first operations only. A mend of the port itself, such as a first operation that takes its line from the fill as it is written, was not tried.
