Tree and global route of the merged RTL
=======================================

``make place``, ``make cts`` and ``make global-route`` ran on ``8e208e0`` (the RTL with the first four timing changes and the refill hold) with the flow of the branch that first routed the fixed RTL without overflow (record "Global route of the fixed RTL"), merged at ``acddba8`` with its 15% track reserve and at ``73d4304`` with 10%, in ``build/`` at 8 threads beside other runs. The placement is the one of record "RTL timing at placement after the freeze".

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Setup WNS / TNS at SS
     - Hold WNS at SS / FF
     - Cells
   * - placement
     - 04:31
     - -248.4 ps / -18.0 ns (ideal clocks)
     - -
     - 147,472 after synthesis
   * - tree and its repairs
     - 05:29
     - -355.3 ps / -104.3 ns after the setup repair (``_239867_/ENA``)
     - -135.0 ps at SS after the hold repair (``wl_bad[7]/SI``)
     - 180,217
   * - global route and its repairs
     - 06:33
     - -288.2 ps / -318.7 ns
     - -135.2 ps / -119.9 ps
     - 181,277

Global route itself ended with no overflow after 1,343 s, with M2 at 55.3%, M4 at 47.5% and M6 at 40.1% of their tracks, so the 10% reserve also holds on this RTL. The slew repair with the routed wires then took about 50 minutes beside a CI run.

The tree did not come out as on ``fc57342``. The lift of the loop buffer stopped after one level, so the x_line and wl flops stayed about 200 ps after the median:

.. code-block:: text

   Clock: loop flops at 745 ps against a median of 511 ps before the lift, clock_loop_root lifted 1 levels to net49010, flops now at 716 ps
   Clock: flops at 500 / 503 / 514 / 530 / 714 ps (1st, 5th, 50th, 95th, 99th percentile) after delaying 23 units in round 2, 801 buffers in all

On ``fc57342`` the same step lifted three levels, to 573 ps. A late capture clock on the loop flops makes every path into them a hold path, and the hold repair ran 27 minutes and left ``wl_bad[7]/SI``, a scan input of a loop flop, at -135.0 ps. The scan repair itself behaved as before: every gate's SE (138.5 ps at worst) and ENA (252.9 ps) within the 320 ps limit, and every scan input at least 107.2 ps of hold at SS and 40.3 ps at FF, with 61 delay cells.

The worst setup paths after global route end at the enables of clock gates with early clocks. ``_239867_`` and ``_240280_`` gate 39 flops each of ``u_request_ingress.decoded_entry`` and ``_239656_`` 50 flops of ``u_operation_queue.stream``, and the path starts at ``u_execution_pipeline.evict_slot`` and passes 30 cells to the enable, through the table's P3 decision into the shift of the ingress queue and the stream buffer's write. On ``fc57342`` the worst enables were those of the DBID queue's entries, from the same start. These enables need the late P3 decision taken off them in the RTL, as was done for the R gate.

Not checked: no mode report of the tree or global-route database was made, and the changes after ``8e208e0`` (``1206384``, ``ff7f4f0``, ``955166a``) were not taken through the tree. The database is kept in ``build/`` for the next session.
