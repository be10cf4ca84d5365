Setup repair at placement
=========================

The placed design of ``0b6c797`` (RTL of the tip of ``main`` after the fourth session) missed setup by 298 ps at the slow corner with placement parasitics (TNS -197 ns, 3,335 endpoints). The flow ran no setup repair before the clock tree, so these figures were those of the synthesized netlist with the wires of placement. The worst paths carried 250 to 530 ps of placement buffers, and many started at an SDFHx1 with a clock-to-output delay near 190 ps into 18 fF. They shared a few sources:

.. list-table::
   :header-rows: 1

   * - Source register
     - Worst endpoints
     - Worst slack (ps)
   * - ``u_operation_queue.stream_write``
     - the block clock's wake (``da_rdata_ready``, ``tag_ready``, ``block_enable``), ``first_ready`` and ``spread_ready`` in the table, the stream buffer's gates, ``pool_count``, the DBID queue pointer
     - -298
   * - ``u_execution_pipeline.x_segment_read``
     - ``wl_data`` (512 endpoints)
     - -173
   * - ``u_data_array_port.u_retired.read_pointer``
     - ``da_wr_addr``, ``writeback_line_q``, ``wbr_blocked``, ``free_pick``
     - -154
   * - ``u_issue_scheduler.iss_valid``
     - ``read_check``, ``head_valid``, ``forward``, ``target_empty``, the descriptor macro's enable
     - -153
   * - ``u_chi_receiver.u_dat.g_side.side_select``
     - ``wanted_halves``, ``fill_done_mask``, ``store_pending_data``, the high-half line macro's address
     - -133

Repair trials
-------------

Each trial loaded ``3_place.odb`` of that run, estimated placement parasitics and ran ``repair_timing -setup -skip_last_gasp`` with the settings below (8 threads):

.. list-table::
   :header-rows: 1

   * - Settings
     - Time (s)
     - WNS (ps)
     - TNS (ns)
     - Cells changed
   * - worst endpoint, 50 passes, RVT and LVT
     - 54
     - -72
     - -22.9
     - 3,476 to LVT
   * - the same with the SLVT library loaded
     - 49
     - -74
     - -13.2
     - 3,307 to SLVT
   * - 10% of the endpoints, 50 passes
     - 240
     - -69
     - -1.1
     - 1,064 to LVT, 59 upsized, 70 buffers
   * - every endpoint, 10 passes
     - 237
     - -45
     - -0.1
     - 741 to LVT, 55 upsized, 43 buffers

The last settings went into ``flow/place_repair.tcl`` (hook after the placement resizer, before legalization), and SLVT stays out of the flow. After the block clock's wake was moved onto flops of its own (``c693f74``), the hook also clocks the unit gates 100 ps early and keeps 30 ps of margin, as below.

Run of ``690d7a2``
------------------

``make global-route`` on ``690d7a2`` (8 threads; synthesis unchanged from ``0b6c797``) gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold WNS slow / fast (ps)
     - Cells
   * - placement (``3_place.odb``, placement parasitics)
     - -61.7
     - -0.14
     - -1.8 / -6.8
     - 123,813
   * - clock tree, after repair of the worst endpoint and hold repair to 3% of the cells
     - -172.3
     - -153.3
     - -152.5 / -118.4
     - 134,800
   * - global route (``5_1_grt.odb`` read again, global-route parasitics)
     - -268.3
     - -309.3
     - -208.7 / -151.5
     - 134,805

Global route ended with no overflow (30.1% usage, 9 extra iterations, 7 minutes, plus 11 minutes of pin access). The figures that the global-route stage printed in its own session were worse (setup -687.9 ps, TNS -2,072 ns, 133,036 cells); the same database read again in a fresh session gave the figures in the table, with the same settings. The cause of the difference was not found.

After the tree
--------------

Before its repair the tree's database missed setup at 4,704 endpoints (-449 ps), most of the worst at the enables of the unit clock gates. The gates' clock pins had a median arrival of 662 ps (5th percentile 615 ps) against a median of 762 ps at the registers (725 to 837 ps from the 5th to the 95th percentile). The repair of every endpoint on this database moved about ten endpoints a minute on gate enables. It was equally slow with the port budgets moved from reference pins to virtual clocks (a trial that was not kept), so reference pins are not the cause.

Hold repair stopped at its bound of 3% (4,104 buffers). At the fast corner 2,763 endpoints still missed: 1,542 D pins, 528 scan inputs, 690 macro inputs (write data, addresses and enables, up to -119 ps) and 3 gate enables. At the slow corner 1,322 missed, all of them among those. The worst, -197 ps at the slow corner, is the path from ``test_scan_in[8]`` to the first flop of its chain, whose clock arrives 216 ps after the reference pin of the port budgets. The flow now frees the kit's HB delay cells for hold repair and allows 8% of the cells.

Run of ``90d602e``
------------------

``90d602e`` adds the block clock's wake on flops (``c693f74``) and the flow changes above: the placement repair clocks the unit gates 100 ps early and keeps 30 ps of margin, hold repair after the tree may use the HB delay cells and 8% of the cells, and clock nets are routed on M4 to M7. Synthesis gave 120,397 cells. The placement repair took 610 s and ended at -12.6 ps (TNS -0.58 ns) with the gates' early clock and the margin taken off again. After detailed placement, read again in a fresh session:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold WNS slow / fast (ps)
     - Cells
   * - placement (``3_place.odb``, placement parasitics)
     - -8.0
     - -0.29
     - -2.1 / -7.0
     - 124,164

Before its repair the tree's database of this run missed setup at 1,519 endpoints (-521 ps, TNS -91.7 ns), against 4,704 on ``690d7a2``. The worst was the enable of a DAT-in flit buffer entry's gate in the receiver. Repair of the worst endpoint left -186.8 ps at 1,028 endpoints (TNS -47.0 ns). Hold repair with the delay cells started from 5,582 endpoints (-221 ps, TNS -126.6 ns) and brought the TNS to -7.1 ns with 3,903 buffers in its first 2,590 steps. From step 600 on its worst endpoint, the write data of the low egress regfile (-67 ps), did not move. From step 3,320 (4,671 buffers) to step 3,610 (4,969 buffers) the TNS stayed at -4.54 ns, so the last few hundred steps added buffers without progress; the stage was still in hold repair when this record was written.
