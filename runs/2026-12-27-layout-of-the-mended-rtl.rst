Layout of the mended RTL to global route
========================================

``make place``, ``make check-placed``, ``make place-endpoints``, ``make cts`` and ``make global-route`` ran on ``10f1088`` (the mends of the design bugs, the shift constraints of ``a12e59b`` and the DBID queue change of ``5ea4bb6``) with the flow of ``dec9657``, at 8 threads in a worktree of its own, from 18:29 to 19:54 beside a CI trial. Its database is the one in ``build/`` now (the stamps were moved to the path-free digests of ``8aae4ab``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold WNS at SS / FF
     - Cells
   * - synthesis
     - -
     - -
     - 149,372 (30,900 um2 before scan)
   * - placement (ideal clocks)
     - -112.2 ps / -43.9 ns, 984 endpoints
     - -
     - starting utilization 48.9%
   * - tree and its repairs
     - -121.7 ps / -37.4 ns
     - +17.7 ps / -21.6 ps (TNS -531.8 ps)
     - 183,158
   * - global route and its repairs
     - -69.3 ps / -13.2 ns
     - -2.5 ps / -1.7 ps
     - 183,764 (33,300 um2)

Global route ended with no overflow in 872 s (M2 56.5%, M4 48.0%, M6 38.7% of their tracks), the slew repair with routed wires took 348 s and the setup repair 125 s. The loop flops came to 576 ps against a median of 516 ps (695 ps before the lift). Every gate's SE (132.0 ps) and ENA (254.6 ps) slew is within the 320 ps limit, and every scan input keeps at least 113.9 ps of hold at SS and 41.4 ps at FF, with 67 delay cells. The shift check of ``flow/check_placed.tcl`` read 831 of 831 clock-gate SE pins, 47,678 of 47,678 scan SI pins and 47,595 of 47,595 ``clk`` scan SE pins timed.

Worst paths
-----------

At placement the mends cost about 70 ps against the placement of ``2865852`` (-38.1 ps with 276 endpoints, the same flow without the stream and first-operation mends; its tree read -116.6 ps and +19.1 / -18.8 ps of hold before the run moved on to the mended RTL). The worst groups were ``r_operand`` (-112.2 ps, from ``opbuf_read_index`` through a buffered net of 20 loads), ``wl_data`` (-91.5 ps), the line buffer's ``read_check`` (-84.2 ps), ``link_run`` (-77.6 ps) and the BIST's ``fail`` (-67.5 ps, from the hand-off queue's write pointer through IDLE into the start).

After the tree the worst endpoints were the enables of the table's ``alloc_location`` and ``alloc_sharers`` gates (-121.7 ps), which the late P3 decision reaches as it did the DBID queue's before ``5ea4bb6``.

At global route the worst path runs from the DAT-in buffer's ``read_select`` into ``u_operation_queue.intake_second`` (-69.3 ps), and most of it is the clock: the launch flop's late arrival is 533 ps and the capture flop's early arrival 424 ps, with no reconvergence credit, so the two branches share nothing below the clock pin. Timed with placement parasitics after the route, the intake flops' clock arrives at 523 to 527 ps, near the median of 516 ps, so the 109 ps come from the 5% derates on two long, separate branches and the routed clock wires, not from a unit left early by the balance. That was read and not yet acted on. Hold misses are all under 3 ps (``capture_flit`` of DAT in, ``wl_check``).

.. code-block:: text

   u_operation_queue.intake_second[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1463.65 1532.93  -69.28 (VIOLATED)
   u_chi_receiver.u_dat.capture_flit[258]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  531.49  528.96   -2.53 (VIOLATED)

Not done
--------

No detailed route was started: a route has taken 60 to 106 minutes an iteration and must end within a session, so it starts at the beginning of the next one from this database. Sign-off of the layout (routing, DRC, LVS, slack with extracted parasitics, IR with the current landings, power, scan shift and BIST on the final netlist) has not run on it.
