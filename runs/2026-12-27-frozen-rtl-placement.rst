Placement of the frozen RTL
===========================

``make cts`` was started on ``cb2b6c9`` (the RTL of the second freeze, ``35fb86f``, with the merged flow) in ``build/`` at 8 threads, beside a CI run, and ``make mode-report REPORT_STAGE=3_place REPORT_THREADS=2`` read the legal placement. The merged flow's own run had used the RTL of ``4ab3068`` (record "The merged flow to global route on the operand path v2").

.. code-block:: text

   Figures: cells 157809
   Figures: utilization_pct 50.4
   Figures: setup_wns_slow_ps -216.5
   Figures: setup_tns_slow_ps -259958
   Figures: hold_wns_fast_ps -10.4
   Figures: x_line_to_wl_data_setup_slow_ps -40.0
   Figures: block_gate_enable_setup_slow_ps 764.9

.. list-table::
   :header-rows: 1

   * - After placement, ideal clocks, SS
     - RTL of ``4ab3068``
     - RTL of ``35fb86f``
   * - Cells
     - 154,334
     - 157,809
   * - Setup WNS / TNS
     - -106.3 ps / -18.9 ns
     - -216.5 ps / -260.0 ns
   * - Hold WNS at FF
     - -10.8 ps
     - -10.4 ps

The five worst endpoints are bits of the line buffer's ``read_check``, from ``u_issue_scheduler.iss_stream`` through 29 cells and 1,256 ps of arrival. The path reaches the port arbitration through ``read_valid``. Since ``830d538`` the issue read also goes ahead of a fill and of snoop data while a line waited in the cycle before, so ``read_valid`` now gates ``fill_ready`` and ``sdat_ready``, and through them the slot write and its check bits. The synthesis report of ``cc36986`` with ideal wires read +105.0 ps on another path, so the loss comes from the placed wires and buffers of this new term (one buffer alone adds 109.5 ps).

The RTL needs a change for this before the next closure run: take the fill's turn from a registered condition, as the write-back read already is, so that ``read_valid`` leaves the fill and snoop-data path. That change must keep the first-response figures of ``830d538``. The tree stage then ran to its hold repair and was stopped there at the end of the session, so its database was not written and no global route was run. Its log gives these lines:

.. code-block:: text

   Clock: flops at 499 / 502 / 514 / 526 / 542 ps (1st, 5th, 50th, 95th, 99th percentile) after delaying 16 units in round 2, 733 buffers in all
   Scan: after the repair, clock gate SE slew at the slow corner 148.0 ps at worst (u_execution_pipeline.u_wl_gate.u_icg_split8_part1/SE), 0 of 1594 over 320 ps
   Scan: after the repair, clock gate ENA slew at the slow corner 253.1 ps at worst (_241095__split4/ENA), 0 of 1594 over 320 ps
   Scan: 65 delay cells on the scan inputs
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -304.224 |  -234734.5 |  -512147.8 |   5288 | _240860__part3/ENA
    final |       0 |    2555 |        6 |      0 |     0 |    +0.0% | -166.627 |  -106677.0 |  -196568.6 |   3962 | u_operation_queue.second_free\[3\]$_DFF_P_/D
   [INFO RSZ-0046] Found 6367 endpoints with hold violations.

The tree and the scan repair behave as on ``4ab3068`` (flops within 43 ps of each other, every gate's SE and ENA within the 320 ps limit, every scan input with at least 40 ps of hold at both corners), and setup after the tree's repair is -166.6 ps against -120.1 ps there.
