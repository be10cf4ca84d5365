The merged flow to global route on the operand path v2
======================================================

This run takes the RTL of the operand path v2 through the flow with the tree stage of ``tree`` (no latency balancing, the block gate at the root, trunk buffer moves, ICGx4 gates that drive gates), the layer parasitics and scan repair of ``corr``, the sparse rail vias of ``router`` and the views of ``handoff``, merged at ``76fdbc8``. The scan repair is sourced after the clock balance, once the gates have their final places and arrivals, and before the slew, setup and hold repairs of the tree stage. Since ``7922951`` it is named by ``SCAN_REPAIR_TCL``, so that the tree stage's digest covers it. Every stage ran at 8 threads on ``9bc14de``. Global route did not finish in the flow and was probed as described below.

Outline
-------

Synthesis gave 144,759 cells. After the scan swap the cells take 27,463 um2 and the macros 6,389 um2, and ``flow/floorplan.tcl`` derives the 2:1 die for 48% from them:

.. code-block:: text

   Floorplan: cells 27463 um2 after scan (46785 flops swapped), macros 6389 um2
   Floorplan: starting utilization 47.9%
   Floorplan: 48% needs DIE_AREA 0 0 379.08 189.54, CORE_AREA 1.08 1.08 378.00 188.46

The derivation had rounded the core height up to a whole micron before counting rows, which asked for 380.16 x 190.08 um (47.7%). It now rounds to the nearest row. The earlier probe's 378.54 x 189.27 um lies one row below and gives 48.1%. ``scripts/check_utilization.py`` reads 48.0% on the floorplan, and ``scripts/check_floorplan.py`` passes every item on the global placement. The pins, macros, keep-out and grid follow the die. Note that this die (71,851 um2) exceeds the outline that the locked limits of the main branch now freeze (``die_area_um2`` at most 51,965 um2, the 322.38 x 161.19 um die). On that die the same cells would start at about 66%.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Cells
     - Utilization
   * - synthesis
     - 7.5 min
     - 144,759
     - -
   * - floorplan
     - 1.5 min
     - -
     - 48.0%
   * - placement (global 9.7, repair 9.6, detailed 1.8 min)
     - 21 min
     - 154,334
     - 49.7%
   * - tree and its repairs
     - 32 min
     - 175,929
     - 54.8%
   * - global route probe
     - 8 min
     - 175,929
     - 54.8%

Placement repair started at -510.9 ps (``_235606__split9/ENA``) and left -106.3 ps (TNS -18.9 ns) at SS with ideal clocks.

The tree
--------

The flops' arrivals at SS now spread 499 / 515 / 572 ps (1st / 50th / 99th percentile) and the clock gates' 393 / 413 / 441 ps, against about 800 ps at the flops on ``bec6c8b``. The scan repair rebuilt the enable tree (1,086 buffers replaced by 1,766 in six levels for 48,374 loads), repaired 221 enable nets, and put 69 delay cells on the scan inputs:

.. code-block:: text

   Scan: before the repair, clock gate SE slew at the slow corner 2038.8 ps at worst (_235203__split1_part2/SE), 1003 of 1589 over 320 ps
   Scan: after the repair, clock gate SE slew at the slow corner 142.1 ps at worst (u_chi_receiver.u_dat.u_capture_gate.u_icg_split2_part1/SE), 0 of 1589 over 320 ps
   Scan: after the repair, clock gate ENA slew at the slow corner 253.9 ps at worst (...g_store[16].g_half[1].u_gate.u_icg_part1/ENA), 0 of 1589 over 320 ps
   Scan: test_scan_in[8] hold 122.9 ps slow, 45.5 ps fast, setup 346.6 ps slow, 4 delay cells

Setup repair after the tree took 127 s and ended at -120.1 ps (TNS -43.4 ns). The worst path runs from ``u_chi_receiver.u_dat.capture_flit[35]`` to ``u_operation_queue.pair_ok``. Its launch flop hangs on the ungated branch below the link layer's capture gate and is clocked at 547.2 ps. Its capture flop is clocked at 433.8 ps with the early derate, and the two branches part at the clk pin, so no reconvergence credit is given. The balance had delayed the ungated branch by four buffers to bring its median to the design's, and this took its gated flops (the link layer's, 1,038 flops after 560 ps) past all others:

.. code-block:: text

   Clock: flops at 404 / 444 / 510 / 528 / 536 ps (1st, 5th, 50th, 95th, 99th percentile) before balancing
   Clock: flops at 481 / 489 / 509 / 531 / 571 ps (1st, 5th, 50th, 95th, 99th percentile) after 4 buffers ahead of the ungated branch

``ad6773e`` delays the branch only until its latest flops reach the median and leaves its early units to the unit rounds. A tree trial with it (``make cts-trial TRIAL=balance``, no repair) gives flops at 495 / 509 / 537 ps, 68 after 560 ps, and -193.7 ps before repair against -220.4 ps at the start of the stage's repair. The tree stage was then run again on ``ad6773e`` from the same placement (32 minutes):

.. code-block:: text

   Clock: flops at 404 / 444 / 510 / 528 / 536 ps (1st, 5th, 50th, 95th, 99th percentile) after 0 buffers ahead of the ungated branch
   Clock: flops at 499 / 501 / 515 / 529 / 536 ps (1st, 5th, 50th, 95th, 99th percentile) after delaying 15 units in round 2, 676 buffers in all

Its setup repair started at -192.8 ps and the stage ended at -101.8 ps (TNS -43.5 ns) against -120.1 ps, with hold at +19.7 ps at SS and +2.8 ps at FF against -23.9 ps, and 176,309 cells. The probe on this tree database read 5,287 of overflow and -265.9 ps (TNS -151.7 ns) at SS, again on the x_line to wl_data loop (``wl_data[379]``), with hold at +8.8 ps at SS and -14.6 ps at FF. The cause of the loss against -176.7 ps was not read before the session ended. Its database is the ``5_1_grt.odb`` of the build folder, and that of ``9bc14de`` was kept beside it (``build/run_9bc14de``).

The other paths near the worst are long data paths with little skew, such as ``opbuf_read_index[1]`` to ``r_operand[144]`` (-100.6 ps, clocked at 503.1 and 453.0 ps, 37.0 ps of reconvergence credit, 1,136 ps of data through buffers placed across the die).

Global route
------------

``make global-route`` wrote no database. Its first route went through three rounds of 30 congestion iterations in 89 minutes. After each round the router gave up the non-default rules of some clock nets (``GRT-0273 Disabled NDR (to reduce congestion)``, many of them the line buffer's store clocks), and the overflow stood at 71,569 after the second round. The route was stopped. With 5 iterations a round it went through ten rounds in 30 minutes, each dropping the rules of fewer nets, and was stopped too. With the rules of all 3,360 clock nets cleared and 5 iterations, the route ended in 6.5 minutes with overflow, and then the flow's power recovery stopped on it:

.. code-block:: text

   Total          8506136       3816403           44.87%            16 /  4 / 5278
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The incremental routes of the stage do not take ``-allow_congestion``, so the stage can write its database and congestion map only without overflow. ``flow/global_route_probe.tcl`` (``1950587``) routes the tree database once in that way, without the stage's repair, and keeps the database (``5_1_grt.odb`` in the build folder), figures and map. Its overflow of 5,278 lies on M4 (2,231), M6 (2,108) and M2 (896). The congestion map (``congestion_merged_flow.png`` beside this record) shows the east half over 80%, in a band from the high line macro down to the egress regfiles, which hold the most overflowed places (558 in the 20 um square at x 280 to 300 um, y 0 to 20 um). The store region beside the high line macro was already full on ``bec6c8b``.

The worst path at global route is the x_line to wl_data loop, -176.7 ps at SS without repair. ``x_line[351]`` is clocked at 577.3 ps and ``wl_data[123]`` at 446.6 ps with the early derate. The x_line gate and the wl gate hang below different halves of the first split of the core tree (``clkbuf_1_1_0_clk_core`` and ``clkbuf_1_0_0_clk_core``), so only 18.6 ps come back as reconvergence credit. The loop's registers do not sit on one branch. The x_line flop also drives 26 fF at a slew of 400.9 ps, since the probe does not repair.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bec6c8b``
     - this run (``9bc14de``)
   * - clock insertion at the flops, SS
     - about 800 ps (786 / 796 / 812, 10th / 50th / 90th percentile)
     - 499 / 515 / 572 ps (1st / 50th / 99th percentile)
   * - setup WNS / TNS at SS after the tree
     - -58.0 ps / -6.0 ns
     - -120.1 ps / -43.4 ns
   * - hold WNS at SS / FF after the tree
     - -48.8 / -61.0 ps
     - +33.0 / -23.9 ps (TNS -0.31 ns)
   * - worst clock gate SE slew at SS
     - 1.01 ns
     - 134.9 ps after the tree, 146.9 ps at global route
   * - worst clock gate ENA slew at SS
     - -
     - 253.9 ps after the tree, 358.4 ps at global route (9 of 1,589 over 320 ps)
   * - scan input hold at SS / FF, global route
     - -65.6 ps (``test_scan_in[8]``) / -62.8 ps
     - +123.5 ps (``test_scan_in[16]``) / +46.0 ps (``test_scan_in[9]``)
   * - global route overflow
     - 0
     - 5,278 (probe, rules cleared, 5 iterations)
   * - setup WNS / TNS at SS, global route
     - -33.5 ps / -1.3 ns (after repair)
     - -176.7 ps / -102.8 ns (no repair)
   * - hold WNS at SS / FF, global route
     - -65.6 / -62.8 ps
     - -9.0 / -20.3 ps (TNS -0.71 ns at FF)
   * - block gate enable setup slack at SS
     - -
     - +86.2 ps after the tree, +110.2 ps at global route
   * - x_line to wl_data setup at SS
     - -65.2 ps (global route of ``7984968``)
     - -65.9 ps after the tree, -176.7 ps at global route
   * - cells
     - 127,578
     - 175,929

The figures come from ``make mode-report`` (``flow/report_modes.tcl``) on the tree and global-route databases, with the scan enable free as in the flow. Shift at SS reads +118.3 ps of setup after the tree and +182.5 ps at global route, and its hold equals func's, since the scan paths are timed in both. The worst hold at global route is at the SI pin of ``u_response_queue.u_egress_low.bist_write`` (-9.0 ps at SS). With global-route parasitics the flops are clocked at 496 / 540 / 582 ps, 25 ps later at the median than the tree stage's estimate of clock wires on M5.

Not run or not checked
----------------------

- Global route through the flow's own stage did not finish, and the probe does not repair setup at global route. No detailed route was started.
- The tree stage of ``ad6773e`` reached only the probe, whose loss on the loop was not analysed, and its tree figures are the stage's own, with the clock wires estimated on M5.
- ``doc/pin_order.csv`` was written from the layout of ``bec6c8b`` and no longer matches the pins of this die. It can only be written again from a final database.
- No views, sign-off run or own checks other than the utilization and floorplan checks ran on this run's databases.
- Shift figures come from OpenSTA with the scan enable free. With it held at 1, as sign-off holds it, OpenSTA passes no edge through the clock gates.

Next run
--------

- Relieve the east half before the tree: the line buffer's store and the egress regfiles' corner. A lower placement density or a partial blockage there, and fewer, larger store clock gates, are the candidates, to be judged by the probe's overflow.
- Put the x_line and wl gates under one branch of the core tree, for example behind one buffer before the tree is built, and judge it with ``make cts-trial``.
- Build the tree without non-default rules on the leaf nets (``-apply_ndr``), since the router drops them anyway and takes rounds of iterations to do so.
- Read why the loop lost 89 ps at the probe on the tree of ``ad6773e`` before taking it further.
