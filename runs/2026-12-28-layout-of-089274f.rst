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
   * - ECO (repair, then every signal net routed again)
     - about 53 min
     - -33.2 / -215
     - 7.4 / 2.8
     - 178,504

Global route ended with no overflow after ten of its congestion iterations (11 min of routing), at 37.8% of the derated resources (M2 56.5%, M3 55.2%, M4 48.9%). The east half is the most used, as the congestion map shows.

.. image:: congestion_global_route_089274f.png

At global route the worst setup paths end at a split clock gate's enable (``_223128_/ENA``, -11.7 ps) and at the operation queue's ``intake_second`` register (-8.6 ps), against -69.3 ps at the global route of ``10f1088``.

Detailed route ended with no violation after seven iterations (90,223, 15,815, 12,491, 411, 27, 10, 4, 0) in 44.2 minutes at 12 threads, with a peak of 26.9 GB. With the extraction of the ECO stage, setup misses by 4.8 ps (TNS -5 ps) and hold by 2.4 ps at the slow corner and 4.5 ps at the fast corner, against -113.7 ps of setup at the detailed route of ``10f1088``.

ECO and final
-------------

The ECO repaired slew on 273 nets (296 buffers, 159 cells resized), one of the six setup endpoints, and hold with 29 buffers, 934 cells new or changed in all. It then routed every signal net again from the incremental guides, ending with no violation. With its extraction, hold is met at both corners, but setup reads -33.2 ps (TNS -215 ps) on the ``opbuf_read_index`` to ``r_operand`` paths, 28 ps worse than before the ECO, since the new route of those nets is longer. The final stage (fill, report and GDS) ended at 08:50.

.. image:: layout_routed_089274f.png

Sign-off
--------

``signoff run --only layout,decks`` and ``--only timing`` ran side by side at ``-j 4`` on the final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - grid, placement, macros, routing
     - pass
   * - lvs
     - pass (the macros as black boxes, and metal and vias traced to the cells' pins, since ASAP7 has no LVS deck)
   * - drc
     - pass on 145 of the die's 722 windows
   * - corners, parasitics
     - pass
   * - slack
     - 41 of 42 items pass: setup in ``func`` at SS misses by 33.25 ps (15 of 98,028 endpoints, 215 ps in all, ``opbuf_read_index[6]`` to ``r_operand[154]``); hold in both modes at every corner and setup in ``shift`` pass
   * - electrical
     - slew over the limit on 334 pins at SS and 5 at TT (worst 0.533 ns against 0.32), capacitance on one pin at each corner (``wire50581/Y``, 32.1 fF against 23.04)
   * - power, ir
     - cannot run: the workload fails on the final netlist as on the RTL
   * - clocks, sdc, constrained, exceptions
     - still running when this was written

What was not done
-----------------

The views, the gate-level simulation, the own checks and a full ``make signoff`` were not run on this layout. The ECO's reroute of every net cost the setup that the detailed route had, so an ECO that keeps the routed wires of unchanged nets would serve this layout better; it crashed the router on ``10f1088``.
