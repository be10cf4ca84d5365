Bench failures after the operand path
=====================================

The bench (``signoff run --only lock,design,bench``) on the integration commit ``4ab3068`` failed three of the budgets that the requirements set: the full-load window, the AtomicStore run group and the first-response bound. This record gives the cause of each, the RTL changes made for it and the figures before and after. Every figure below is from the committed bench, on the commit named, unless it says "single run", which means one run of the same bench binary outside the sign-off command.

Full-load window
----------------

The window of the sustained run took 0.728 and completed 0.639 operations a cycle against 0.95. Of the 120 cycles in which P3 stalled inside the window, 119 waited for the write ring of the descriptor RAM while the walker held the port. The runs of the window overlap: the requests of the next hot line arrive while the line before still executes, and with the stream buffer serving one line these requests went to the descriptor RAM and were read back by the walker when their line started streaming. Each such operation took one write and one read of a single-port RAM, so the RAM allowed about one operation every two cycles, whatever the order of the two accesses.

The stream buffer now also takes the operations of one next line behind those of the streaming line (``bb103c2``). The specification describes the rules under Back-pressure. In the window that remains, a single run with a private probe on ``bb103c2`` shows that the scheduler waits about 34 cycles for the next line's first operation while that line's snoop round is still answered (one line had 28 sharers to count), about 30 cycles for room in the result queues while RSP carries both the DBIDResps of the next line and the Comp of an AtomicStore run, and P3 waits 41 cycles on a full DBIDResp queue and 41 on the write ring, for requests of a third line while the walker reads.

A write ring of four entries in place of two (``cb8dec3``) took the window to 0.883 and 0.789 (seed 1) and cut the lines answered late in the workload run from 31 to 18, but synthesis gave 149,412 cells, 588 under the limit, and a ring of three measured on the same single runs showed that the gain in late lines is within the spread between seeds. It was reverted (``422e842``).

Throughput of AtomicStore
-------------------------

RSP carried a DBIDResp and later a Comp for every AtomicStore that joined its line before the line was checked, and the response queue alternated between its two queues, so a run of AtomicStore answered one operation every two cycles while new requests arrived. The DBIDResp queue now decides between DBIDResp and CompDBIDResp as the flit leaves, and a store answered early sends no Comp (``c263326``). Once the line is checked, every RSP flit of the run is a response. In the AtomicStore run group of the sustained run, 64 responses (50 Comp and 14 CompDBIDResp) leave in 63 cycles (single run, private trace of RSP), 100 cycles per 100 operations by the specification's count. The bench counts only Comp for a store and needs 64 of them, so it prints 137 for the same run.

First-response bound
--------------------

Three causes were seen in traces of single runs:

- A fill, snoop-data flit or write-back read let only one first operation pass it, and then took the port ahead of the next one.
- A spread or stream operation in the issue register waited for a write-back read while the first operation of a newly held line waited behind it.
- P3 stalled on the write ring while the walker read, so the DBIDResp of a new line behind it left late, and the bound then starts at the cycle in which that DBIDResp should have left.

Fills, snoop data and write-back reads now wait for every first operation that waits for the port (``1e983a6``), and an issue read goes ahead of a write-back read while a line is ready for its first operation (``3701530``). The third cause remains.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - ``4ab3068``
     - ``422e842``
   * - Full-load window, taken and completed a cycle (seed 1)
     - 0.728, 0.639
     - 0.878, 0.792
   * - Full-load window, taken and completed a cycle (seed 2)
     - 0.767, 0.650
     - 0.972, 0.831
   * - Spread window, taken and completed a cycle
     - 0.501, 0.501
     - 0.501, 0.501
   * - ``FIGURE run_cycles_per_100_ops`` (AtomicStore)
     - 130
     - 137 (100 by the specification's count, single run)
   * - ``FIGURE spread_cycles_per_100_ops``
     - 149
     - 149
   * - ``FIGURE snoop_to_response_cycles``
     - 52
     - 212
   * - First responses later than 10 cycles: random (seed 1)
     - 492 of 2,223
     - 270 of 1,609
   * - snoop
     - 201
     - 75
   * - ordering
     - 99
     - 28
   * - workload
     - 18
     - 31
   * - credits
     - 16
     - 18
   * - reset_core, reset_apb, reset_both, bist
     - 13, 3, 17, 4
     - 3, 6, 12, 3

The runs ecc, idle and quarter pass on both commits, and every run is free of scoreboard and assertion errors on ``422e842`` (and in single runs of random seeds 2 and 3). The others still fail. The random run takes another path through its traffic on each commit, so its count moves by about 40 lines from seed to seed and commit to commit without a change in cause.

The largest first response on ``422e842`` (212 cycles) belongs to a head of a spread group whose operand the bench withholds. Its DBIDResp left one or two cycles after the bench's deadline, while P3 waited for room in the read queue. The engine counts a read from its allocation, and the bench counts only the reads at the data-array port, so for the cycles between the two the bench judges the stall late and starts the bound at the deadline, which then includes the withheld operand. The snoop misses all fall in the cases with dirty data beside fills, which offer a new dirty line and two spread operations every three cycles, about nine port cycles of work for three cycles of port. The interleaved window counts as a miss because its three hot lines at one request a cycle exceed the spread budget, so its queue grows whatever the engine does. The ordering run also still expects 16 and 8 DBIDResps for a streaming line with withheld operands, the sizes of the operand buffer before the operand path, where the line limit is now 48.
