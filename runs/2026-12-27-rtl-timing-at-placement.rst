RTL timing at placement after the freeze
========================================

The placement of the frozen RTL lost 110 ps of setup against ``4ab3068`` (record "Placement of the frozen RTL"). Seven RTL changes after the freeze take the worst register groups of the legal placement off their long paths. Each leaves the bench unchanged cycle for cycle: ``signoff run --only lock,design,bench`` gives the same twelve logs as before the change, apart from Verilator's CPU time.

Each placement below is ``make place`` at 8 threads, and its endpoints were read with ideal clocks and placement parasitics at SS, by the commands of ``flow/report_place_endpoints.tcl`` (``make place-endpoints``) and grouped by register with ``scripts/endpoint_groups.py``.

Changes
-------

``fc57342``
   The issue read goes ahead of fills and snoop data on ``iss_held`` and the registered ready bit, not on ``read_valid``. Before, ``read_valid`` reached the fill and snoop-data grants, the line-buffer address and the check store (design review row 52).

``6151a1c``
   The pair operand is split and placed at R with the bank operand. On the placement of ``fc57342`` the worst path ran from ``opbuf_read_index`` through the pair decode and the AND-OR over 49 pairs, and then through the compare split and the swap by size and offset, whose four cells took 183 ps, into ``r_operand``. One of the two placement networks is gone, which also saves about 700 cells (147,160 after synthesis against 147,857 for the frozen RTL).

``f1be792``
   The clock gate of R opens while I holds an operation (``iss_held``), not on ``issue_accept``. R moves on in every cycle, and its fields are read only with ``r_valid`` or into X, whose gate opens on ``r_valid``.

``4666047``
   The answer bit of an operation slot is written a cycle after its DBIDResp leaves, and a read of that slot in that cycle takes the registered answer. Before, the late DBIDResp pop and the line-check decision of the queue head reached all 256 bits.

``1206384``
   The DBIDResp queue keeps its head in a register of its own (a ``HEAD_REGISTER`` parameter of ``register_queue``), loaded from the next entry or the pushed one. On the placement of ``8e208e0`` the worst path ran from the queue's read pointer through the head select over eight entries, the table-entry and slot selects of the late CompDBIDResp decision and the opcode into ``rsp_held_flit``.

``ff7f4f0``
   A 32-byte compare is decoded as each descriptor loads into the issue register, so ``issue_wide``, which decides the second cycle of such a compare and so ``iss_valid`` and the pair release, is one multiplexer after the register. The paths from ``iss_stream`` to ``pair_ok``, ``pair_index``, ``wbr_blocked`` and ``r_desc`` passed the descriptor select and the kind and size compares.

``955166a``
   The pool's priority encoder runs on the reserved and taken bits alone, and the pair that the issue stage releases in the cycle, known early from the registered read index, replaces the encoder's pick when it is released and lower. On the placement of ``d3a74e5`` the paths to ``pair_ok`` and ``pair_index`` ran from the issue slot's hazard compares through ``iss_ready`` and ``opbuf_release`` into the encoder.

Results
-------

.. list-table::
   :header-rows: 1

   * - Legal placement, ideal clocks, SS
     - ``fc57342``
     - ``6151a1c``
     - ``8e208e0``
     - ``d3a74e5``
   * - Setup WNS / TNS
     - -224.3 ps / -205.3 ns
     - -182.4 ps / -38.7 ns
     - -248.4 ps / -18.0 ns
     - -143.1 ps / -2.0 ns
   * - Violating endpoints
     - 3,053
     - 523
     - 859
     - 103
   * - ``r_operand``
     - -224.3 ps (256)
     - -44.4 ps (56)
     - -66.3 ps (127)
     - -22.5 ps (5)
   * - ``u_r_gate`` enables
     - -84.8 ps
     - -182.4 ps
     - met (+371.8 ps)
     - met
   * - ``answered``
     - -218.4 ps (256)
     - -169.5 ps (256)
     - -7.4 ps
     - met
   * - ``rsp_held_flit``, ``answer_comp``
     - met
     - -56.3 ps, met
     - -248.4 ps, -105.0 ps
     - met
   * - ``read_check``
     - -215.3 ps (64)
     - met
     - -72.1 ps (64)
     - -31.6 ps (24)
   * - Line-buffer macro ``ce_in``
     - -219.0 ps
     - met
     - met
     - met
   * - ``pair_ok``, ``pair_index``, ``second_free``
     - -192.3, -211.5, -200.7 ps
     - -30.3, -17.8 ps, met
     - -137.5, -121.9, -90.2 ps
     - -143.1, -139.9 ps, met
   * - Block gate enable ``block_enable``
     - met
     - -48.2 ps
     - -87.5 ps
     - -10.7 ps

``d3a74e5`` is ``8e208e0`` with ``1206384`` and ``ff7f4f0``. Its synthesis gave 146,576 cells, and the placement stage's own last repair line reads -64.4 ps against the margin of 20 ps that the repair keeps. Its worst groups after the pool were ``spread_ready`` of the table (-41.6 ps), the REQ and RSP receivers' ``outstanding`` counts (-37.5 ps) and ``read_check``. The change ``955166a`` came from it and has not been placed.

``8e208e0`` is ``4666047`` merged with the refill hold and the assertion flags of the late-DBIDResp work (record "Late DBIDResps, RSP and the line-buffer port"), which changed the table and the operation queue. Its synthesis gave 147,472 cells and a starting utilization of 48.6%. The changes ``1206384`` and ``ff7f4f0`` came from its placement.

The same path can move by 100 ps or more between placements of nearly the same netlist, as the R gate's enables (-84.8 ps, then -182.4 ps before their own change) and ``rsp_held_flit`` (-56.3 ps, then -248.4 ps, both through the same head select) show, since the placer's buffering of long wires differs. The worst groups are therefore fixed at their logic depth rather than judged by one run. The block gate's enable starts at ``mesh_dat_in_flitv``, whose input delay takes 500 ps of the 1,111 ps period, and passes the OR of the input valids and the wake terms in six cells. It is the known risk that the requirements name, and it is not changed here, since a registered wake would open the block gate a cycle later.

The placement of ``fc57342`` is the one of the flow branch's first run (``make place`` at 8 threads, that branch's flow had not changed placement). The groups of ``6151a1c`` after its two largest were ``first_ready`` of the table (-60.4 ps), ``rsp_held_flit`` (-56.3 ps), the block gate's enable (-48.2 ps) and ``spread_ready`` (-48.2 ps).
