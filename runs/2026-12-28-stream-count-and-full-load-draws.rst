Stream count, full-load draws and the scan enables of chain 16
==============================================================

After the stream switch of ``15d3d6a`` the issue's full-load traffic (runs of 40 on four hot lines in turn, one request a cycle, operand delays of 6 to 38 cycles, 22% of new lines with sharers and 35% of those dirty) fell to 0.68 to 0.79 operations a cycle in most random draws. The testbench had no such traffic, since ``+test=workload`` measures one window of each of two seeds. Each figure below comes from ``signoff run --only lock,design,bench`` on the commit named, or from that bench with its plusargs cut to one run in a scratch copy.

Full-load draws
---------------

``+test=full_load`` runs the issue's traffic in eight draws, seeds 1 to 8, each after a core reset, and counts operations taken and completed over cycles 3,000 to 9,000 of the draw. A draw below 0.84 fails the run. signoff allows twelve bench runs, so the draws also run in ``+test=random`` after its random traffic, from a core reset with seed 1 (``0d0b20a``). The run takes about 11.5 s of the bench's 40.

Cause and mend
--------------

``15d3d6a`` replaced the seven-cycle count of the streaming line's wait for an operand by one registered cycle. With operand delays over the whole range a streaming line waits a cycle or more in most runs, so the stream moved in nearly every run, and the engine fell into the state that the issue describes, in which two lines stream and the held lines issue only from their heads. ``089274f`` restores the count. ``stream_waiting`` still rises after the first cycle of waiting, so the waiting line's joins go to the descriptor RAM behind the walker, and the drop clears the count.

A second candidate let a held line with a ready head and more operations take the stream after one cycle of waiting, as long as the next line's head was still in the table, and kept seven cycles for the next line. It passed the slow-run stream case (60, 59, 62), but two draws fell to 0.70 with only one to three drops each, so a few early moves of the stream are enough to start the state. It was not taken.

.. list-table:: Full-load draws, operations completed a cycle (N = 24)
   :header-rows: 1

   * - Seed
     - ``80d88f9``
     - ``089274f``
     - one-cycle move to a ready line
   * - 1
     - 0.6988
     - 0.8443
     - 0.8425
   * - 2
     - 0.6988
     - 0.8437
     - 0.7017
   * - 3
     - 0.8567
     - 0.8567
     - 0.8567
   * - 4
     - 0.7617
     - 0.8418
     - 0.8457
   * - 5
     - 0.7782
     - 0.8395
     - 0.8395
   * - 6
     - 0.7472
     - 0.8398
     - 0.8492
   * - 7
     - 0.8200
     - 0.8533
     - 0.8200
   * - 8
     - 0.6977
     - 0.8422
     - 0.7030

These are the figures of ``+test=full_load`` alone. In ``+test=random`` the first draw reads 0.6900 on ``80d88f9`` and 0.8472 on ``089274f``, and the rest are the same. At N = 40 (``LINES`` and the bench's ``PENDING_LINES`` set to 40 in a scratch copy) every draw gave the same figure on both RTL versions. The RTL of ``10f1088`` gave the figures of ``089274f`` draw for draw.

Two draws stay under 0.84 by 0.0005 and 0.0002, so the new test still fails, and that is listed. A count of every cycle of the eight draws, drains included, in a scratch copy of the scheduler (not committed) found an issue in about 83% of them. Issue waited for result-queue room in about 8%, behind the held issue register (the second cycle of a 32-byte AtomicCompare) in about 4.5%, for an operand of the streaming line in 1 to 2% and at a walker gap in about 1.4%. RSP carries a DBIDResp for every request and a Comp for every AtomicStore that is answered late, and a count of RSP flits in the same kind of scratch copy found RSP busy in 96.1% to 97.1% of the cycles of each draw's window. At 0.8398 operations a cycle and 96.1% busy, RSP carries about 1.14 flits an operation, so about 86% of the AtomicStores are answered late, because a run's first operation executes only after its operand has come, and the DBIDResps of the stores that arrived before then have already left. The draws differ mostly in that share.

Slow-run stream case
--------------------

With the count restored, the slow-run case of ``+test=ordering`` takes 61 cycles for its run of 56 AtomicLoad against the 60 that it allows (60 on ``80d88f9``). AtomicSwap takes 59 of 60 and AtomicCompare 62 of 65. A cycle trace of ``+test=stream`` showed the run's line taking the stream in the cycle after its own head became ready, so the count did not delay it there. The run lost one cycle at a walker gap and three around the one operation of o2 that issued inside it. The miss is listed.

Scan enables of chain 16
------------------------

The shift mode holds the SE pins of the ``pclk`` registers at 1, so nothing times ``test_scan_en`` to chain 16. ``89f6ab2`` gave the port a ``pclk`` input delay beside its ``clk`` one in ``shift`` and cut each clock's copy from the other clock's registers with false paths. OpenROAD on the ECO's database of the route of ``10f1088``, with that SDC in ``shift``, timed the 83 SE pins of the ``pclk`` registers at 4,042.9 ps of setup slack at the slow corner and 415.4 ps of hold slack at the fast corner. The CI trial of ``f674a4d`` then failed in ``signoff run --early`` on its global placement:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed, 219 s
           fail crossings/shift: clk to pclk: no bound on the paths to u_apb_registers.apb_prdata[0]$_SDFFE_PP0P_/SE, ... and 81 more; pclk to clk: no bound on the paths to _222486_/SE, _222487_/SE and 48432 mo

Bounding the same paths with ``set_max_delay -ignore_clock_latency`` by the shift period (10 ns, which the enable meets against its own clock, 3,939.8 ps of slack in OpenROAD) passed ``constrained`` but failed ``sdc``:

.. code-block:: text

   FAIL  sdc          22 of 23 items passed, 376 s
           fail limits/shift: set_max_delay: 10 (at most 1.111)

The limits cap every ``set_max_delay`` at 1.111 ns, the functional core period, and ask for an input budget of at least 5 ns on every port in shift, so a copy of the enable on the other clock can be neither cut nor bounded. ``b6a2936`` holds the 83 pins at 1 again, and they are listed as untimed in ``signoff/pending``. The limit's comment calls the bound one core period, which is 10 ns in shift.

What was not checked
--------------------

The draws were not run at N = 32. The bench's traffic agents share one random generator, so the draws of an RTL build and of a netlist build differ. The issue's own draws gave 0.843 to 0.858 for the restored count, while these draws give 0.8395 to 0.8567.
