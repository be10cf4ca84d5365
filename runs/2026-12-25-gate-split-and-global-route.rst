Clock gates split before the placement repair, and global route of 4215de7
==========================================================================

``4215de7`` splits the clock gates to at most 64 loads in the placement repair hook (``flow/split_gates.tcl``), before the repair, instead of before the tree, and bounds hold repair after the tree at 2,500 steps. The RTL is that of ``da0446b``. The run started from the global placement of a clean CI run of ``da0446b`` (``3_3_place_gp.odb``, 8 threads), whose inputs this change leaves alone, and ran the resizer, the repair, detailed placement, the tree and global route at 8 threads (``make global-route``).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold WNS slow / fast (ps)
     - Cells
   * - placement (``3_place.odb``, placement parasitics, fresh session)
     - -63.6
     - -0.34
     - -6.6 / -9.5
     - 110,860
   * - clock tree, after repair of the worst endpoint and hold repair
     - -164.3
     - -92.3
     - -70.7 / -145.5
     - 125,510
   * - global route (the stage's own figures; a fresh session read the same -416.8 ps)
     - -416.8
     - -740.3
     - -264.5 / -258.6
     - 125,514

Placement
---------

The split added 125 copies to 494 gates, and a second ``repair_design`` after it found nothing to buffer. The placement repair ended at -63.4 ps as before the change, at ``u_operation_queue.choice_slot[1]``. After legalization the worst endpoints were the data-array port's ``slot_pick`` bits (-63.6 ps, from the table's ``enq_wide`` through its decode and an AND-OR chain of ten gates), ``tag_ready`` (-22.9 ps), ``slot_available`` (-22.5 ps), the line buffer's ``store_pending_data`` (-18.6 ps) and the R-stage operand (-11.2 ps). ``s6-timing`` (merged as ``b296240``) reworks the first three.

After the tree
--------------

Before repair the tree missed setup at 2,618 endpoints (-284.9 ps, TNS -148.1 ns), against 1,519 on ``90d602e``, the worst at the enables of the working-line and X-stage gate copies of the execution pipeline. Those enables are ``reset || x_valid`` and the like, and their worst paths start at the core reset synchronizer, whose net drives thousands of synchronous resets through 300 to 600 ps of placement buffers; at placement the NAND that joins the reset to the stage valid drove the 12 gate copies with a slew of 676 ps. Repair of the worst endpoint left -155.0 ps at 2,035 endpoints.

Hold repair started from 5,700 endpoints (-216 ps, TNS -151.5 ns) and took one pass over all of them in 41 minutes (2,822 buffers). It did not stop at 2,500 steps but at the end of that pass, so the step bound is checked only between passes in this version (read from the log). From step 4,000 on it added about 1,500 buffers for 0.4 ns of TNS. Its worst endpoint, the write data of the low egress regfile (-145.5 ps at the fast corner), did not move: that macro's write clock hung on a register leaf 158 um away and arrived 150 ps late with a slew of 340 ps, while its write data also missed setup by 173 ps. ``e513c0c`` weighs distance at 1 ps a micron when it picks the leaf.

The flops' clock arrivals at the slow corner lay at 792, 829, 890 and 951 ps (5th, 50th, 95th and 99th percentile). Setup misses by register group after hold repair: ``wl_data`` 282, ``x_line`` 270, ``intake_block`` 256, ``dat_held_flit`` 214, ``wanted_halves`` 128, ``owed`` 119, ``r_operand`` 80, 2,352 in all. The worst path into ``x_line`` starts at the high-half line macro, clocked at 899 ps from a register leaf, and ends at a flop below an X-stage gate copy clocked at 633 ps.

Global route
------------

Global route ended with no overflow in 533 s, after 29 minutes in all with pin access and the worst-endpoint repair. Congestion reached 80 to 100% over most of the placed area, with the east third of the die and parts of the south-west left almost empty:

.. image:: congestion_global_route.png
   :width: 800
 With global-route parasitics the design missed setup at 6,119 endpoints (-416.8 ps) and hold by 258.6 ps at the fast corner. A fresh session on ``5_1_grt.odb`` read the same -416.8 ps, so the difference between the stage's session and a fresh one that the run of ``690d7a2`` recorded is not seen here.

The worst path (``u_chi_receiver.u_dat.g_side.side_select[0]`` to ``u_operation_queue.stream_head[29]``) shows the two causes:

- Clock skew of 196 ps. The launching flop hangs on the ungated clock, which reaches its registers through a chain of 25 delay buffers that the tree builder added at the root (962 ps), while the capturing flop sits below a clock gate at 766 ps. Of the flops, 1,073 arrive after 920 ps, 429 of them in the receiver's DAT flit buffer, and 649 before 760 ps, 363 of them in the execution pipeline.
- Long wires. Two nets of this path, at 37.8 and 46 fF, add 174 and 177 ps of wire delay, where placement had estimated far less.

Detailed routing was not started.

Clock balance on the same placement
-----------------------------------

``flow/balance_clock.tcl`` (``8376f1c``) shortens the tree builder's delay chains whose flops arrive after the median and delays the clock pins of the gates whose flops arrive before it, by whole buffers, in the hook after the tree. On a copy of the repaired tree above it took the flops' arrivals from 792 to 951 ps to 812 to 886 ps (5th to 99th percentile), the setup TNS from -97.5 to -55.6 ns and the WNS from -172.7 to -212.0 ps. The flow of ``8376f1c`` was then run from the placed database of ``4215de7`` (8 threads), with the macro clocks hung at 1 ps a micron (``e513c0c``):

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - tree
     - flops at 744 / 781 / 861 / 912 ps (5th, 50th, 95th, 99th percentile); macro clock pins 5 to 77 um from their leaves
   * - balance
     - 14 delay buffers removed and 118 added before gates; flops at 765 / 781 / 806 / 834 ps
   * - before setup repair
     - 2,261 endpoints, -205.6 ps, TNS -92.8 ns (2,618, -284.9 ps and -148.1 ns without the balance)
   * - after the worst-endpoint repair
     - 1,577 endpoints, -158.6 ps, TNS -53.7 ns
   * - after hold repair (5,120 buffers, one pass over 5,573 endpoints)
     - setup -159.1 ps, TNS -58.7 ns; hold -48.4 / -47.3 ps (slow / fast), hold TNS -2.4 ns at the fast corner; 124,979 cells

The worst hold endpoint is now a scan input of the receiver's DAT flit buffer, and the low egress regfile's write data no longer appears among the worst. Global route then ended with no overflow and read -399.4 ps (TNS -672.9 ns) and hold -238.0 / -229.3 ps (slow / fast), against -416.8 ps, -740.3 ns and -264.5 / -258.6 ps without the balance and the macro clock change. Global route thus loses about 240 ps of setup and 180 ps of hold against the tree's placement estimate; that hold also falls at the fast corner suggests that the clock nets' routed delays differ from the estimate that the tree was built and balanced with, which was not yet measured.

RTL of b296240
--------------

``b296240`` adds the data-array port, ingress, table and line-buffer timing changes and the scheduler's first-operation batches. Synthesis gave 107,328 cells. The placement repair ended at -21.2 ps (TNS -0.05 ns) before legalization, and the placed database read -20.0 ps (TNS -0.04 ns, five failing endpoints, 112,695 cells) in a fresh session. The worst endpoints are the table's ``hit`` (-20.0 ps), ``store_pending_data`` (-8.3 ps) and ``first_ready[26]`` (-5.1 ps).

After the tree and the balance (17 delay buffers removed, 136 added; flops at 806 / 822 / 849 / 881 ps) the design missed setup at 1,596 endpoints before repair and at 720 after repair of the worst endpoint (-122.4 ps, TNS -17.5 ns). Hold repair then slowed from about 100 steps a minute to 8 to 10 after step 1,400, against about 140 on the RTL of ``da0446b``, and was stopped by hand at step 1,870 after 40 minutes (TNS -7.6 ns at the fast corner, worst -58.3 ps at a scan input of the APB registers). The cause of the slow steps was not found. A run of the same RTL with the placement density at 0.52 instead of 0.62 (synthesis and floorplan of ``b296240``) slowed the same way in hold repair and was stopped too; after its worst-endpoint setup repair it read -91.0 ps, TNS -34.1 ns at 1,154 endpoints.

Global route of b296240 without hold repair
-------------------------------------------

To read the setup of ``b296240`` at global route in this session, its placed database went through the tree stage with a copy of ``flow/post_cts.tcl`` that leaves out hold repair (not committed), and then through global route. A second run placed the same synthesis and floorplan with the placement density at 0.52 instead of 0.62 (``PLACE_DENSITY`` on the command line), and took the same steps. Hold is unrepaired in both, so their hold figures say nothing, and hold buffers would cost some setup.

.. list-table::
   :header-rows: 1

   * - Density
     - Tree: setup WNS (ps) / TNS (ns)
     - Global route: setup WNS (ps) / TNS (ns)
     - Overflow
     - Cells
   * - 0.62
     - -124.6 / -17.5
     - -339.4 / -149.7
     - 0
     - 119,489
   * - 0.52
     - -92.3 / -34.1
     - -258.3 / -227.2
     - 0
     - 119,830

At 0.62 the router ran its congestion iterations twice, in the first route and after the repair, and took about 75 minutes; at 0.52 it finished its first route in 8.9 minutes. Global route read 166 ps below the tree at 0.52 and 215 ps below it at 0.62. The lower density gives the better worst slack (-258.3 against -339.4 ps) but the worse total (-227.2 against -149.7 ns), so neither density is chosen from these runs.
