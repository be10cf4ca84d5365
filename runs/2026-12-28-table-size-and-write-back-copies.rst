Table size and write-back copies against the first-response bound
===================================================================

The trial of a write-back from the eviction (see the run record of that name) took the random case of ``+test=snoop`` twice as fast, but new lines then waited in P3 for a free table entry. This record measures the trial patch and main at larger pending-line counts N, and traces where the late first responses of the random case (case B) come from. Nothing here is merged. Every version was built in a scratch copy of main at ``45a2765``, with ``LINES`` and the testbench's ``PENDING_LINES`` set to the same N, and run with ``signoff run --only lock,design,bench`` (seed 1).

Results
-------

.. list-table:: Late first responses and budgets, seed 1
   :header-rows: 1

   * - Figure
     - Main, N = 24
     - Main, N = 40
     - Patch, N = 32
     - Patch, N = 40
   * - Late, bist / credits / ordering
     - 2 / 21 / 15
     - 2 / 22 / 23
     - 7 / 43 / 56
     - 7 / 50 / 51
   * - Late, random / snoop / workload
     - 1,827 / 232 / 29
     - 1,800 / 184 / 37
     - 1,776 / 245 / 34
     - 1,769 / 518 / 43
   * - Late, reset_apb / reset_both / reset_core
     - 11 / 5 / 12
     - 11 / 5 / 12
     - 12 / 7 / 13
     - 12 / 7 / 13
   * - Lines held together (case A)
     - 3 of 39, largest 18
     - 3 of 39, largest 14
     - 6 of 39, largest 52
     - 3 of 39, largest 13
   * - Random at 0.85 (case B)
     - 163 of 566, largest 54
     - 122 of 513, largest 39
     - 129 of 538, largest 47
     - 363 of 447, largest 76
   * - Case B: last input / DBIDResp / read / credit
     - 43 / 43 / 77 / 0
     - 34 / 42 / 46 / 0
     - 34 / 45 / 45 / 5
     - 27 / 333 / 1 / 2
   * - Cycles of case B
     - 3,887
     - 3,748
     - 3,192
     - 1,779
   * - Lowest full-load draw (8 draws)
     - 0.8395, two below 0.84
     - 0.8395, two below 0.84
     - 0.8432
     - 0.8432
   * - Workload full_load / spread / interleaved
     - 0.838 / 0.502 / 0.488
     - 0.838 / 0.500 (no steady part) / 0.456
     - 0.842 / 0.500 (no steady part) / 0.473
     - 0.842 / 0.500 (no steady part) / 0.471

The full-load window of seed 2 gives 0.972 taken and 0.831 completed with no steady part in every version, and the slot runs take 61, 59 and 62 cycles in every version, so AtomicLoad still misses its 60. The patch moves the full-load draws, and N does not. Every version at N = 32 or 40 reports a new budget miss twice in ``+test=workload``: lines not held with four 32-byte AtomicCompare queued on each. That group holds N lines with 10 operation slots each, 320 at N = 32 and 400 at N = 40, against 256 slots, and the interface specification (Throughput) states the 32-byte spread over 24 lines only. The miss is a limit of the testbench at N above 25, not of the engine, but it leaves the 32-byte spread group unmeasured at those sizes. No assertion fired in any run. The patch at N = 24 on main, run the same way for comparison, gives case A 4 of 39 late (largest 33) and case B 385 of 570 (largest 58) in 1,949 cycles.

Synthesis of the patch at N = 40 with the flow's synthesis script gives 167,602 cells (57,993 flops, 35,278 um2 with the macros), against the limit of 150,000. The report in the main checkout's build folder reads 139,266 cells and 47,704 flops, so N = 40 with the copies adds about 28,300 cells. The patch at N = 32 and main at N = 40 were not synthesized. Scaled between this count and the trial's estimate of 144,500 cells at N = 24, the patch at N = 32 comes to about 156,000 cells, an estimate.

Where the late responses of case B come from
--------------------------------------------

Each version misses case B for a different reason, and the traced figures below are for the patch at N = 40, which takes the traffic fastest. A cycle trace of a scratch copy (not committed) gives the following over case B:

- P3 waits for a free table entry in 42% of the cycles. The 40 entries are on average 37 taken, and 24 of those are lines whose first operation has gone and whose later operations are ready but not issued.
- Issue is held in 38% of the cycles by the rule that holds spread issues for two cycles after a fill or snoop data waited for the line-buffer port. Fills wait most of the time under this traffic, so later operations stay queued and keep their entries.
- The line-buffer port is busy in about 80% of the cycles, about 1.8 port cycles for each request taken.

The engine takes 0.45 requests a cycle, against 0.85 offered. The rest queue inside the engine, and a request held past its idle-engine DBIDResp cycle starts its line's interval at that cycle, so the operand delay of 6 to 38 cycles then counts against the 10. The DBIDResps of the 333 lines were late by 10 cycles at the median. Main at N = 24 and the patch at N = 32 wait in P3 as well (76% and 71% of the cycles), but there mostly for read-queue room and for entries of retiring lines, and their late lines are spread over late reads, late DBIDResps and the last input. Why those waits give fewer late DBIDResps was not traced.

A local change of the testbench (not committed) set the offered rate of case B, over seeds 1 to 5:

.. list-table:: Case B at other offered rates, seeds 1 to 5
   :header-rows: 1

   * - Version
     - Offered 0.25: late, taken a cycle
     - Offered 0.85: late, taken a cycle
   * - Main, N = 24
     - 696 of 2,803, 0.203
     - 813 of 2,805, 0.206
   * - Main, N = 40
     - 562 of 2,570, 0.211
     - 580 of 2,542, 0.215
   * - Patch, N = 24
     - 204 of 3,531, 0.248
     - 2,102 of 2,766, 0.417
   * - Patch, N = 32
     - 189 of 3,527, 0.248
     - 1,172 of 2,567, 0.310
   * - Patch, N = 40
     - 199 of 3,528, 0.248
     - 1,721 of 2,207, 0.454
   * - Patch, N = 24, DBIDResp before a passing first Comp
     - 96 of 3,528, 0.247
     - 2,154 of 2,776, 0.414

Main does not keep up even at 0.25. With the patch the engine keeps up at 0.25 whatever N is, and about 5.5% of lines are late. Of those at N = 40, 139 of 199 come from a DBIDResp that left one or two cycles late, and in seed 1, 29 of 31 such DBIDResps waited on RSP while the first-response Comp of a newly held AtomicStore line passed them. A scratch change that lets that Comp pass only an empty output register halved the late lines at 0.25, at the cost of one cycle for such a Comp. In its bench run (seed 1) the random run rose from 1,779 to 1,843 late, 162 of them from the last input against 66, and case A from 4 to 8 of 39 late, so the cost shows under full load. With the change, 48 of the 96 late lines at 0.25 are late from the last input (mostly a snoop answer), 34 from DBIDResps still one or two cycles late and 14 from credit waits.

What would close the bound
--------------------------

No version meets the bound, and neither N nor the copies can on their own. Case B cannot meet it while the engine takes less than the 0.85 a cycle offered, because every backlog of new-line requests inside the engine is charged in full. At about 1.8 port cycles a request, keeping up needs at least one and a half times the line-buffer bandwidth, well above the spread rate of one operation every two cycles that the interface specification (Throughput) promises. With one port, the backlog could be kept outside the engine by granting REQ credits only against a table entry reserved for the request. The interface specification (Snoops) counts the interval from the REQ flit, so such a wait would not be charged, but it moves the wait to the requester and was not tried. The other way is to restate case B at a rate that the engine keeps. At such a rate, the patch leaves the DBIDResps delayed on RSP by first-response Comps and the fills and snoop data that wait for the port. N = 40 does not fit the cell limit, and by the estimate above N = 32 does not either.

Not checked
-----------

Only seed 1 was run through signoff, and the other seeds only in case B. The DBIDResp ordering change was not timed or synthesized and was run through signoff only at N = 24. The hold of spread issues behind waiting fills was not changed in any trial.
