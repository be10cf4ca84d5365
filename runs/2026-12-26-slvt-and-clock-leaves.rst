The new grid in the flow, SLVT in the repairs and the clock leaves
=================================================================

This session ran the flow from the floorplan for the first time since the power grid of ``c6cc4b3`` (2 um M8 and M9 straps every 6 um), the slew repair after the tree (``3d63a0c``) and the reset pins' input delays (``8f87318``). Its global route read timing that was worse than before, so the route was not started on it. The causes were read, three changes went into the flow, and the flow ran again from synthesis.

Global route with the new grid
------------------------------

``make global-route`` on ``7984968`` (synthesis unchanged, 101 minutes from floorplan to global route at 8 threads, 56 of them in the tree stage) ended with no overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - global route of ``d4147f3`` (previous sessions)
     - global route of ``7984968``
   * - setup WNS at SS
     - -35.0 ps
     - -65.2 ps
   * - setup TNS at SS
     - -4.1 ns
     - -7.9 ns
   * - hold WNS at FF
     - -39.2 ps
     - -47.0 ps
   * - cells
     - 128,819
     - 128,967

The worst path runs from ``x_line[1]`` to ``wl_data[454]``. Its data take 859 ps, but its launch clock arrives at 747.8 ps and its capture clock at 597.8 ps, and the common part of the tree gives back only 32.9 ps of the derated difference:

.. code-block:: text

   747.8  747.8   clock network delay (propagated)
   ...
   1748.4   data arrival time
   597.8 1708.8   clock network delay (propagated)
    32.9 1706.7   clock reconvergence pessimism
   -65.2   slack (VIOLATED)

The repair after the tree had started from -198.4 ps at the enable of the R-stage clock gate and stopped at -79.7 ps after its 20 passes and 1,481 swaps to LVT; most cells of the worst paths were LVT already, and each pass took about 12 s. Global route repaired from -88.0 to -65.2 ps with 1,161 more swaps. With the route losing about 60 ps against global route on ``d4147f3``, this database would have reached detailed route well short of timing.

Changes
-------

``6a72bac`` lets the repairs swap cells to SLVT (``ASAP7_USE_VT = RVT LVT SLVT``), while synthesis still maps without it: its netlist is byte-identical to that of ``d4147f3``, so the gate-level checks of that netlist stand. It also gives every setup repair before routing a 20 ps margin (``SETUP_SLACK_MARGIN``).

``bec6c8b`` moves each leaf buffer of the clock tree to the middle of its registers before the repairs. The clock slew at the typical corner, 107.6 ps on ``read_check[49]`` of the line buffer on the second detailed-route iteration of ``d4147f3`` (29 clock pins over 60 ps in ``signoff run --only clocks`` on that database, 3.8 hours at two jobs, most of it in the timing audits), comes from the tree builder's leaf placement: the leaf ``clkbuf_3_7__f__101779_`` stood at (210.9, 96.7) um and its ten ``read_check`` flops at x 258 to 285 um, y 125 to 153 um, 108 um from the middle of them, so its net ran about 150 um on M6 and M7. On that flow's tree 90 clock nets had a sink over 40 um from its driver. In a trial on its tree database, 27 leaves moved, the slow-corner slew of ``read_check[49]/CLK`` fell from 201 to 33 ps with placement parasitics, and the clock pins over 60 ps at the slow corner fell from 156 to 124.

The new grid
------------

The global-route database of ``7984968`` was taken through fill and GDS in a folder of its own (no signal wires) and judged by ``signoff run --only drc,ir``. No judged rule fails in the 113 of 561 windows that the deck ran on, so the 2 um straps and their vias pass in those windows (the check's only failure is the pending row that no longer has a miss under it). The drop could not be computed on it: the sign-off's extraction found no routed net. The drop was measured later on the first detailed-route iteration of ``bec6c8b`` (below).

Other runs
----------

- Synthesis with ABC's area script gave 119,230 cells and 23,084 um2, and with the delay script but without its buffering and sizing steps 100,522 cells and 22,023 um2, against 108,632 cells and 22,616 um2 with the flow's script. Neither takes the final count under the ceiling of 100,000, so the flow's script stays.
- A separate testbench task took up the four mutant survivors of the full run. The receiver's REQ holding term is now caught (``48a00b1``, after the interface specification's sentence on RX_STOP was made exact in ``82885d9``). The RSP term, the egress read enable, the BIST fail status and the free-slot flag are not reachable from the ports; a monitor bound to the macro models fails signoff's ``bench/inside`` rule as a hierarchical reference does. In the sustained run both egress regfiles take no write, since every CompData takes the direct path, so ``scripts/check_sram_enables.py`` does not exercise egress reads.
- CI passed on a clean clone of ``6a72bac`` in 1,283 s with an empty ``HOME``, beside the flow and two sign-off runs.

Global route with the changes
-----------------------------

``make global-route`` on ``bec6c8b`` reran synthesis (identical netlist), the floorplan, placement, the tree and global route, and ended with no overflow (congestion map in ``congestion_slvt_leaves.png`` beside this record, with the same hot bands as before).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``7984968``
     - ``bec6c8b``
   * - setup WNS / TNS at SS after the tree
     - -79.8 ps / -26.5 ns
     - -58.0 ps / -6.0 ns
   * - hold WNS at SS / FF after the tree
     - -12.2 / -48.0 ps
     - -48.8 / -61.0 ps
   * - setup WNS / TNS at SS at global route
     - -65.2 ps / -7.9 ns
     - -33.5 ps / -1.3 ns
   * - hold WNS at SS / FF at global route
     - -11.2 / -47.0 ps
     - -65.6 / -62.8 ps (TNS -0.78 ns at FF)
   * - cells
     - 128,967
     - 127,578
   * - SLVT cells
     - 0
     - 4,822 of 127,588 (3.8%), counted on the global-route database

The tree stage moved 19 leaves. Its setup repair started from -109.1 ps (the block gate's enable) against -198.4 ps, since the placement repair could already swap to SLVT. Global route's repair swapped 1,497 cells. The worst setup path now runs from ``u_pending_line_table.valid[3]`` to ``u_operation_queue.choice_slot[4]``, again with the launch clock late (799.7 ps) and the capture clock early (657.8 ps). Skew between branches of the tree is now what limits setup.

The worst hold misses are the scan inputs into the first flop of their chains (``test_scan_in[8]`` to ``operation_count[27]``, -65.6 ps at SS). The input delay counts from the mean clock arrival (669.8 ps), and that flop's clock arrives at 842.5 ps; the tree stage's single hold pass gave the endpoint one delay cell (113.1 ps) and moved on. The ECO's hold repair brought the same kind of miss from -51.0 to +1.3 ps on ``d4147f3``.

Detailed route (``make route``, 12 threads, jemalloc) ran its first iteration on this database in 60 minutes on an otherwise quiet machine, with a peak of 46.3 GB, and left 53,035 violations, against 51,214 on ``d4147f3``. The mix is the same: M2 end-of-line keep-out 11,289, M2 recheck 8,876, M3 recheck 5,491, M3 spacing 2,781, M2 shorts 2,064. The route was stopped at the start of its second iteration, which could not have ended before the session's end, and the first-iteration snapshot was taken to GDS without the ECO for the drop and the clock slew below.

On that GDS, ``signoff run --only power,ir,clocks`` was started. Its timing run at the typical corner (``timing/func/TT/sta.tsv``, read before the check's audits ended, so not the check's own verdict) puts 11 of 27,573 clock pins over 60 ps, against 29 on the second iteration of ``d4147f3``. The ``read_check`` flops are no longer among them. The worst are ``r_slot[1]`` and ``r_slot[2]`` of the pipeline (94.8 and 94.5 ps), the low egress regfile's ``bist_check`` (93.7 ps) and its macro read clock (69.0 ps, hung 68.1 um from its leaf by the tree stage), and the rest lie between 60 and 66 ps.

The drop on the same database passes: 1.69% on VDD (11.8 mV) and 2.26% on VSS (15.8 mV) against 2.4%, fed at the 330 VDD and 300 VSS points of ``power.sources``, the same figures as the grid rebuilt in place on ``d4147f3``. The ``ir`` check's only failure was the pending row, which is removed.

Not run or not checked
----------------------

- No detailed route ran to its end. The clock slew figures above come from a first iteration with 53,035 violations, and the ``clocks`` check itself was stopped before its audits ended.
- The drc run on the new grid covered 113 of the die's 561 windows.
- The median clock arrival at the flops before balancing rose from 763 to 816 ps between the two tree stages. Whether the leaf moves or the placement with SLVT account for it has not been read.
