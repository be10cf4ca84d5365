Write-back from the eviction, a trial for the first-response bound
===================================================================

A new line with one operation takes about seven half-line macro accesses: a fill write of each half, the issue read of both halves, the eviction write of the changed half and the write-back read of both halves. The random case of the first-response bound offers 0.85 requests a cycle with about 70% new lines, so it asks for about twice what the two macros give. This trial takes two of those accesses away. It was written on the scheduler of the one-cycle candidate (``rtl31b``), which differs from ``089274f`` only in the stream's give-up rule, and it is kept as ``runs/2026-12-28-write-back-from-eviction.patch``, not merged.

What changed
------------

- The eviction of a line's last operation copies the whole working line with its check bits into one of four line copies in ``data_array_port``. A line that retires is written back from its copy, without the write-back read of the macros.
- The table predicts one cycle ahead that an eviction will retire its line (queue empty, no request for the line in or entering P3). When the pipeline agrees and a copy is free, the eviction writes neither the macros nor the check-bit store. Two new assertions check that such an eviction takes a copy and retires its line, and each was seen to fail with the prediction or the free-copy check forced high.

Results
-------

.. list-table:: ``signoff run --only lock,design,bench``, seed 1
   :header-rows: 1

   * - Figure
     - ``rtl31b``
     - copy only
     - copy and skipped write
   * - Late first responses, snoop
     - 217
     - 375
     - 533
   * - Lines held together (case A)
     - 4 of 39, largest 33
     - 10 of 39, largest 49
     - 6 of 39, largest 33
   * - Random at 0.85 (case B)
     - 140 of 570, largest 52
     - 234 of 561, largest 69
     - 428 of 568, largest 60
   * - Cycles to take case B's 800 requests
     - 3,864
     - 3,062
     - 1,956
   * - Full-load window, taken and completed
     - 0.838
     - 0.842
     - 0.842

The engine takes case B's traffic about twice as fast, and the waits move from the macros to the 24-entry table. P3 waited for a free entry in 58% of the cycles, and the bench counts each such wait as a late DBIDResp (408 of the 428). At an offered 0.25 requests a cycle (a local change of the bench, not committed, ten seeds), the trial kept up and had 366 of 7,089 lines late (largest 43), while ``rtl31b`` took only about 0.20 a cycle and had 1,449 of 5,592 late (largest 52). The spread window of ``+test=workload`` lost its steady part, since the engine now clears that backlog faster than it is offered.

What it leaves open
-------------------

The bound is not met, and the trial does not show how to meet it with these macros and 24 table entries. A first operation that takes its fill's data would remove the issue read as well, but the table limit would then bind harder. More table entries (N is accepted up to 40) or a change to how a wait for a free entry is counted against the bound would be needed as well. Synthesis was not run. A generic Yosys synthesis of ``data_array_port`` alone went from 6,874 to 13,111 cells, about 2,340 more flops, so the block would come to roughly 144,500 cells, an estimate. Three paths are new and untimed: the prediction through the table's slot compares to the eviction write, the copy input of ``da_wdata``, and a register of the eviction's check bits. The bench may not reach a skipped eviction beside a mis-paired pair, a core reset between a skipped eviction and its write-back, a skipped eviction of a line with a bad word, or a line whose check bits are out of date. Why ``reset_apb``, ``reset_core``, ``ordering`` and ``workload`` gained late responses was not looked at.
