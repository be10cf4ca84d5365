Loop lift and global route of 4ddf93c
=====================================

``make place``, ``make place-endpoints``, ``make cts`` and ``make global-route`` ran on the RTL of ``4ddf93c`` (all seven timing changes, ``955166a`` included) in ``build/`` at 8 threads, with the lift of the loop buffer changed in ``dec9657``. The global route was started with the tree stage marked as done (``make -o .../cts.done global-route``), because the checkout's RTL had moved on to the mends of the design bugs by then.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold WNS at SS / FF
     - Cells
   * - placement (ideal clocks)
     - -50.2 ps / -2.76 ns, 297 endpoints (``u_operation_queue.second_free``)
     - -
     - 146,793 after synthesis
   * - tree and its repairs
     - -158.0 ps / -45.0 ns (the DBID queue's entry gates, ``_238515_/ENA``)
     - +35.7 ps / -5.6 ps
     - 180,778
   * - global route and its repairs
     - -42.1 ps / -2.26 ns
     - +18.8 ps / -11.5 ps (TNS -102.9 ps)
     - 181,882 (33,244 um2)

The pool offer of ``955166a`` took the worst placement path from -143.1 ps (``d3a74e5``) to -50.2 ps. Global route ended with no overflow in 1,265 s, the slew repair with routed wires took 850 s and the setup repair 110 s. Usage was 56.5% on M2, 49.3% on M4 and 39.4% on M6.

Loop lift
---------

On ``8e208e0`` the lift stopped one level short of the median, because the step from one tree level to the next is 100 ps or more near the root, and left the x_line and wl flops 200 ps late. ``flow/balance_clock.tcl`` now takes the first level that reaches the median or passes it, and then delays the loop buffer back by whole buffers:

.. code-block:: text

   Clock: loop flops at 646 ps against a median of 511 ps before the lift, clock_loop_root lifted 3 levels to clknet_2_1_0_clk_core, one past the median (flops at 545 ps), 0 buffers ahead of it, flops now at 545 ps
   Clock: flops at 500 / 503 / 516 / 545 / 565 ps (1st, 5th, 50th, 95th, 99th percentile) after delaying 23 units in round 2, 776 buffers in all

The estimate said the third level passes the median, but the wire from the higher buffer kept the flops 34 ps after it, so no buffer was added. The 99th percentile of all flops fell from 714 ps (``8e208e0``) to 565 ps, and hold at SS went from -135.2 ps to +18.8 ps.

Worst paths
-----------

After the tree, the worst setup endpoints were the enables of clock gates that the late P3 decision reaches (propagated clocks, placement parasitics, ``report_checks -group_path_count 5000``):

.. list-table::
   :header-rows: 1

   * - Gate enables of
     - Worst slack
   * - the DBID queue's entries (``u_response_queue.u_dbid``)
     - -189.4 ps
   * - the table's ``enq_line_slot``
     - -144.4 ps
   * - the table's ``entry_count`` and ``entry_tail``
     - -142.6 ps
   * - the table's ``head_desc``
     - -111.8 ps
   * - the ingress queue's ``decoded_entry`` and ``decoded_head``
     - -110.0 ps
   * - the table's ``p3_line``
     - -104.7 ps

At global route the DBID queue's gates were still worst (-42.1 ps at ``_238516_/ENA``), then ``store_pending_data[23]`` (-41.7 ps) and the table's entry gates (-38.8 ps). ``5ea4bb6`` writes the DBID queue's free tail slot in every cycle, so that those gates are enabled from the pointers alone, with all twelve bench runs the same cycle for cycle. The table's and the ingress queue's gates are left as they are: the table is being changed for the stream buffer's next line.

Not done
--------

No detailed route was started on this database, since the layout of record is the one of the mended RTL. Hold at FF (-11.5 ps) is left to the hold repair after detailed route.
