Global route of the fixed RTL
=============================

This run takes the RTL of the second freeze with the line buffer's fix (``fc57342``, the issue read ahead of fills on a registered condition) from synthesis to global route, on branch ``flow2``. The flow is the merged flow with four changes, each made from a reading of the tree and probe databases of ``ad6773e`` before the run. Every stage ran at 8 threads beside other helpers' runs, and the figures come from the stages' own reports, ``make mode-report`` at 2 threads, and reports of the probe databases.

Causes and changes
------------------

The overflow of the earlier probes lies in one band. At the probe of ``ad6773e`` 5,070 of the 5,276 counted in its routing cells lay between x 240 and 300 um (196 more at x 220 to 240 um), and the 20 um bins at x 240 to 260 um read 83 to 100% on M4, 86 to 99% on M6 and 89 to 100% on M2 from the bottom of the core to the top, while the vertical layers M3, M5 and M7 were 56, 33 and 25% used over the whole core. East of the band sit the operand pool's registers (``pair_high`` and ``pair_low``, 18,688 flops, all east of x 240 um in the frozen RTL's placement and 18,269 in this run's), and every wire between the pool and the west half crosses it. The overflow itself lay where the high line macro (x 234 to 268 um) and the egress regfiles (x 276 to 293 um, y 1 to 29 um) take M2 to M4 out of the band. The placement gives no room to spread the band. In this run's global placement the target density (0.548 after the timing-driven repair) equals the cells' share of the free area (33,246 of 60,660 um2), and the routability passes inflated at most 12 um2 of cells. The fix is therefore in the router's track reserve: ``flow/pre_global_route.tcl`` now reserves 10% of the M4 to M7 tracks against the platform's 25%, and leaves the M2 and M3 reserves for pin access as they were.

The tree is built without non-default rules (``-apply_ndr none``). The global-route stage of ``9bc14de`` spent 89 minutes in rounds of congestion iterations while the router gave up the rules of 3,360 clock nets a few at a time, and the probe, which clears them first, routed in 6.5 minutes.

The x_line and wl gates hang on one buffer, ``clock_loop_root`` (``flow/pre_cts.tcl``). The tree builder puts that buffer at a leaf like any gate, which left the loop's flops at 680 ps against a median of 513 ps, so ``flow/balance_clock.tcl`` lifts it up the built tree as far as the flops stay at or after the median. It was lifted three levels, to ``clknet_3_3_0_clk_core``:

.. code-block:: text

   Clock: 29 x_line and wl gates behind clock_loop_root at 192.8 144.2 um
   Clock: loop flops at 680 ps against a median of 513 ps before the lift, clock_loop_root lifted 3 levels to clknet_3_3_0_clk_core, flops now at 573 ps
   Clock: flops at 502 / 504 / 515 / 532 / 563 ps (1st, 5th, 50th, 95th, 99th percentile) after delaying 22 units in round 2, 860 buffers in all

The loss of the probe of ``ad6773e`` against its tree was read on one path, ``x_line[351]`` to ``wl_data[379]``, which went from -65.0 ps after the tree to -265.9 ps at the probe. Of the 201 ps, 168 ps come from the flop ``x_line[351]`` (SDFHx1): with global-route parasitics it drives 37.6 fF against the 18.7 fF estimated at placement, so its output slew rises from 292.6 to 586.7 ps (320 ps allowed), its delay from 206.6 to 320.1 ps and that of the next gate from 93.6 to 147.7 ps. Its leaf clock buffer's load adds 22 ps on the launch side and the rest of the path 12 ps. The tree stage's repair saw the net within the slew limit, and neither the probe nor the global-route stage repaired slew. ``flow/global_route.tcl`` now runs ``repair_design`` with the routed wires before its setup repair.

Results
-------

Synthesis gave 148,458 cells, and the floorplan check read 48.7%. Placement at ideal clocks read -224.3 ps (TNS -205.3 ns), with 158,398 cells at 50.5%. The read_check path of the frozen RTL's placement is no longer the worst there, but it still reads -198.5 ps at the probe. The worst path is now the operand pool's read, from ``u_issue_scheduler.opbuf_read_index[2]`` through the pool's selection to ``r_operand[234]`` (1,262 ps of data at placement).

The tree stage ended at -250.8 ps (TNS -353.0 ns). Its worst endpoints are the enables of the gates ``_242062_`` to ``_242069_`` (copies ``_part5`` and ``_part6``), reached from ``u_execution_pipeline.evict_slot[4]`` through 26 cells, then ``r_operand`` at -237.9 ps. The loop reads -69.6 ps. Every clock gate's SE and ENA is within the 320 ps limit (168.9 and 254.9 ps at worst), and every scan input has at least 50.8 ps of hold.

The probe on the tree database (``flow/global_route_probe.tcl``, 5 iterations, M4 to M7 at 15%) left 452 of overflow against 5,287, on M4 (186), M6 (184) and M2 (77):

.. code-block:: text

   Total          9242903       3718146           40.23%             8 /  3 / 452
   Route: non-default rules cleared on 0 nets

Without repair it read -241.6 ps (TNS -264.5 ns), with 186 of the 300 worst endpoints at ``r_operand``. The loop read -110.9 ps against -176.7 ps on ``9bc14de`` and -265.9 ps on ``ad6773e``: both ends now share the tree down to ``clock_loop_root``, and 41.8 ps come back as reconvergence credit against 18.6 and 19.5 ps.

The global-route stage (``make global-route``) with 15% reserved on M4 to M7 left 616, 103 and 10 of overflow after 5, 10 and 15 congestion iterations, all of the last beside the high line macro and the egress regfiles. Its iterations then slowed to over 17 minutes each, and it was stopped in the 17th after 36 minutes. With 10% reserved (``5fdff7b``) it left 154 and 10 after 5 and 10 iterations and none after 12, in a route of 22.8 minutes. Slew repair with the routed wires then took 15.8 minutes (877 buffers, 378 nets), and setup repair (20 passes on the worst endpoint) 2.7 minutes, from -192.1 to -157.7 ps. The incremental route after the repairs kept the overflow at zero, and the whole stage took 47 minutes:

.. code-block:: text

   Total          9646317       3679024           38.14%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:22:47
   Took 945 seconds: repair_design -verbose
   Route: total overflow 0
   Figures: setup_wns_slow_ps -157.7
   Figures: setup_tns_slow_ps -140214

``make mode-report REPORT_STAGE=5_1_grt`` on its database reads the figures below. The worst endpoints are the enables of ten gate copies of the DBID queue's entries (``u_response_queue.u_dbid.entries``, 5 to 10 flops a copy, near x 76, y 135 to 143 um), at -157.7 ps from ``evict_slot[4]``, then ``r_operand`` at -134.9 ps. The loop reads -66.6 ps. The database is ``build/flow/results/asap7/atomic_engine/base/5_1_grt.odb`` of the branch's build folder, and its congestion map, drawn by ``flow/global_route.tcl``, is ``congestion_fixed_rtl.png`` beside this record.

.. code-block:: text

   Figures: setup_wns_slow_ps -157.7
   Figures: setup_tns_slow_ps -140377
   Figures: hold_wns_slow_ps 7.7
   Figures: hold_wns_fast_ps -3.7
   Figures: hold_tns_fast_ps -8.1
   Figures: gate_ENA_slew_slow_ps 312.6 u_execution_pipeline.u_line_buffer.g_store[18].g_half[1].u_gate.u_icg_part1/ENA 0_of_1708_over_320
   Figures: scan_in_hold_fast_ps 55.1 test_scan_in[11]
   Figures: block_gate_enable_setup_slow_ps 42.4
   Figures: x_line_to_wl_data_setup_slow_ps -66.6

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ad6773e`` on the placement of ``9bc14de`` (RTL of ``4ab3068``)
     - this run (``fc57342`` and the changes above)
   * - cells after synthesis / after the tree
     - 144,759 / 176,309
     - 148,458 / 180,814
   * - utilization after placement / after the tree
     - 49.7% / 54.8%
     - 50.5% / 55.7%
   * - setup WNS / TNS at SS after placement (ideal clocks)
     - -106.3 ps / -18.9 ns
     - -224.3 ps / -205.3 ns
   * - setup WNS / TNS at SS after the tree
     - -101.8 ps / -43.5 ns
     - -250.8 ps / -353.0 ns
   * - hold WNS at SS / FF after the tree
     - +19.7 / +2.8 ps
     - +32.3 / -5.2 ps (TNS -8.8 ps)
   * - x_line to wl_data after the tree / at the probe
     - -65.0 / -265.9 ps
     - -69.6 / -110.9 ps
   * - reconvergence credit on the loop at the probe
     - 19.5 ps
     - 41.8 ps
   * - block gate enable setup after the tree
     - +86.2 ps (``9bc14de``)
     - +13.8 ps
   * - probe overflow (5 iterations)
     - 5,287 (M4 2,238, M6 2,031, M2 950)
     - 452 (M4 186, M6 184, M2 77), M4 to M7 at 15%
   * - probe setup WNS / TNS at SS, no repair
     - -265.9 ps / -151.7 ns
     - -241.6 ps / -264.5 ns
   * - probe hold WNS at SS / FF, no repair
     - +8.8 / -14.6 ps
     - +6.7 / -7.4 ps
   * - global-route stage overflow
     - did not finish (89 minutes, stopped)
     - 0 (M4 to M7 at 10%, 12 iterations)
   * - setup WNS / TNS at SS after the global-route stage
     - -
     - -157.7 ps / -140.4 ns
   * - hold WNS at SS / FF after the global-route stage
     - -
     - +7.7 / -3.7 ps (TNS -8.1 ps)
   * - x_line to wl_data after the global-route stage
     - -
     - -66.6 ps
   * - cells / utilization after the global-route stage
     - -
     - 181,694 / 55.9%
   * - stage run times (synthesis, placement, tree, probe, global route)
     - 7.5, 21, 32, 8 min, -
     - 10, 25, 39, 8, 47 min

Not run or not checked
----------------------

- Setup at global route (-157.7 ps) misses the aim of about -50 ps. The flow's bounded repairs cannot close it: the DBID queue's gate enables from ``evict_slot`` and the operand pool's read into ``r_operand`` miss by about 200 ps already after the tree, and the pool's read by 224 ps at placement. They need a change of the RTL or of the pool's place in the floorplan.
- The lift of ``clock_loop_root`` left the loop's flops at 573 ps, 60 ps after the median it aims at, which costs the paths that start at them. Its estimate of each level's gain is the arrival difference between the tree buffers and leaves out the longer wire from the higher buffer, but that was not measured.
- The block gate's enable slack fell from +86.2 to +13.8 ps after the tree (+42.4 ps at global route), not traced.
- Hold at FF is left at -3.7 ps (TNS -8.1 ps) after global route, since hold is repaired only after the tree.
- The track reserve of 10% on M4 to M7 has not been tried in detailed routing, which was not started.
- ``make ci`` was not run on this branch. The place stage's digest (``flow/stage_digest.py place``) equals that of the main checkout's build on ``b57ad33`` apart from the checkout's path, so the placement stage is unchanged, and ``make check-placed check-floorplan`` passed every item (39) on this run's global placement, with the starting utilization at 48.7%.
