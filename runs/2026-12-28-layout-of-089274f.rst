Layout of 089274f
=================

The RTL of ``089274f`` (the stream count of seven cycles restored on the merged mends of ``80d88f9``) was laid out from synthesis with the flow and constraints of ``b6a2936``, whose functional mode is that of ``80d88f9``, by ``make final`` in a worktree of that commit with ``build/`` under ``/var/cache``. It is the first layout of the synthesis without ABC's last buffering step (``d04a92d``). The stages ran one after the other at the committed thread counts (8, and 12 for detailed route and the ECO). A first start with the constraints of ``89f6ab2`` was stopped in global route when those constraints were taken back, and the stages were run again from the floorplan.

Stages
------

.. list-table:: Figures of each stage at the slow corner for setup and both corners for hold (``reports/*_figures.txt``)
   :header-rows: 1

   * - Stage
     - Run time
     - Setup WNS / TNS (ps)
     - Hold WNS slow / fast (ps)
     - Cells
   * - Synthesis
     - 7 min
     - -
     - -
     - 139,240
   * - Placement (global 8.9 min, repair 6.0 min)
     - about 17 min
     - -88.9 / -1,325 after the repair, ideal clocks
     - -
     - 163,029 after the repair
   * - Clock tree with repair
     - 25.8 min
     - -53.8 / -2,111
     - 27.6 / -4.2
     - 177,485
   * - Global route with repair
     - 24.4 min
     - -11.7 / -34
     - -27.4 / -7.9
     - 178,179
   * - Detailed route (extracted in the ECO stage)
     - 44.2 min
     - -4.8 / -5
     - -2.4 / -4.5
     - 178,179

Global route ended with no overflow after ten of its congestion iterations (11 min of routing), at 37.8% of the derated resources (M2 56.5%, M3 55.2%, M4 48.9%). The east half is the most used, as the congestion map shows.

.. image:: congestion_global_route_089274f.png

At global route the worst setup paths end at a split clock gate's enable (``_223128_/ENA``, -11.7 ps) and at the operation queue's ``intake_second`` register (-8.6 ps), against -69.3 ps at the global route of ``10f1088``.

Detailed route ended with no violation after seven iterations (90,223, 15,815, 12,491, 411, 27, 10, 4, 0) in 44.2 minutes at 12 threads, with a peak of 26.9 GB. With the extraction of the ECO stage, setup misses by 4.8 ps (TNS -5 ps) and hold by 2.4 ps at the slow corner and 4.5 ps at the fast corner, against -113.7 ps of setup at the detailed route of ``10f1088``.
