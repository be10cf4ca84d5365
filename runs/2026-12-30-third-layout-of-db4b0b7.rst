Third layout of db4b0b7: forty setup passes in the ECO
======================================================

The RTL of ``db4b0b7`` (that of ``abe248a``) was laid out a third time with the flow of ``c5d725f``, which gives the ECO's setup repair forty passes instead of ten, because the second layout (``runs/2026-12-30-layout-of-db4b0b7-with-two-eco-passes.rst``) ended its repair at -6.5 ps on five clock-gate enables. ``make final`` ran from synthesis in a worktree of ``c5d725f``, beside RTL simulations, a CI trial and the full-load and first-response draws, on a machine other than that of the second layout.

Stages
------

.. list-table:: Flow figures (ps, slow corner unless named)
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS
     - Setup TNS
     - Hold WNS, slow and fast
     - Note
   * - Synthesis
     - 19 min
     - -
     - -
     - -
     - 138,681 cells, as in the earlier layouts
   * - Placement
     - 36 min
     - -
     - -
     - -
     -
   * - Clock tree
     - 63 min
     - -117.6
     - -14,226
     - -56.8 and -53.6
     - the second layout read -119.7
   * - Global route
     - 74 min
     - -41.7
     - -2,383
     - -47.4 and -45.8
     - no overflow; the second layout read -39.4
   * - Detailed route
     - 146 min
     - -128.0
     - -3,969
     - -50.4 and -42.6
     - 0 violations; ``r_operand[69]`` (the second layout read -72.7 on ``r_operand[156]``)
   * - ECO repair estimate
     - 13 min
     - -6.8
     - -8
     - 11.3 and 8.0
     - 1,301 cells new or changed, 401 swapped in threshold voltage only, 2,138 nets to route again

The stages before the ECO have the same inputs as those of the second layout, but their figures differ (the clock tree by 2 ps, the detailed route by 55 ps). The machine and the load beside the run were different, and the stages were not run twice on one machine, so whether the flow repeats exactly on one machine at its pinned thread counts was not checked here.

The repair
----------

The setup repair ran 27 of its forty passes and stopped when it could not improve its worst endpoint (``r_operand[137]`` at -32.2 ps), and its last step, which swaps threshold voltages, left -6.8 ps with the clock-gate enable ``_221335_/ENA`` (from ``u_pending_line_table.first_ready[20]``) as the worst endpoint:

::

          27* |       0 |      25 |        1 |      0 |     0 |    +0.0% |  -32.205 |  -207179.1 |     -453.6 |    236 | u_execution_pipeline.r_operand\[137\]$_DFF_P_/D
        final |       0 |     418 |        1 |      0 |     0 |    +0.0% |   -6.757 |  -206975.8 |       -7.5 |     17 | _221335_/ENA
    [WARNING RSZ-0062] Unable to repair all setup violations.

So the number of passes was not what limited the repair: it ends on the same clock-gate enables as in the second layout, at nearly the same slack. Those enables need their clock later or their enable earlier, in the clock tree or in the RTL, and more repair passes do not reach them.

Not run
-------

The ECO's first route round stopped on ``DRT-1231`` (``u_operation_queue.pair_high[71][3]`` SE without an access point), as in the second layout. Its second round was killed by the kernel for lack of memory at 80% of its first iteration (openroad at 31.5 GB resident, 26,069 violations at that point) while a CI trial ran beside it on the 47 GB machine:

::

    Out of memory: Killed process 32269 (openroad.bin) total-vm:32676720kB, anon-rss:31459092kB
    ECO: round 2 failed

So the ECO's routed figures, the final stage and sign-off of this layout do not exist. Since the repair's estimate already misses setup on the clock-gate enables, this layout would not have met setup at sign-off. A route round of the ECO needs about 31 GB, so nothing of more than a few GB may run beside it.
