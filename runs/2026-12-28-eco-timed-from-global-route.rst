ECO timed from the global route, with threshold swaps kept in their wires
=========================================================================

The ECO that keeps the wires of untouched nets routed clean but read -43.3 ps of setup, against +11.6 ps by the repair's own timing. Two likely causes were read in its log and script. The repair timed every net that it changed with wire-load models (``EST-0027``), since the session held only the extraction of the detailed route and no estimate that the resizer could update. And every cell that the setup repair only swapped to a faster threshold voltage (114 cells, on the paths that it repaired) counted as changed, so the nets of those paths lost their detailed wires and were routed again. The three threshold voltages' cells of the kit have the same size and pins (their LEF differs only in the threshold layer of the obstruction), so a swapped cell can keep its wires.

What changed
------------

``flow/eco.tcl`` now starts the incremental global route and estimates every net from it before it reads the extraction for each corner, so that the extraction times the untouched nets and the nets that the repair changes are timed from their incremental global route. A cell whose master changed only in its threshold voltage, with the same place and nets, is locked in place like an untouched cell and keeps its wires. The script writes the figures of the database before and after the repair (``5_2_eco_start`` and ``5_2_eco_repaired``).

Run
---

``make eco`` on the detailed route of ``089274f`` ran through for the first time, in 37 minutes with 12 threads: extraction 5 minutes, repair 7 minutes, one route round of 18 min 23 s (29.7 GB peak) with no ``DRT-1231``. The log reads:

::

    [WARNING EST-0027] no estimated parasitics.     (no longer printed)
    [INFO RSZ-0038] Inserted 360 buffers in 273 nets.
    [INFO RSZ-0051] Resized 60 instances: 0 up, 0 up match, 0 down, 60 VT
    [INFO RSZ-0032] Inserted 29 hold buffers.
    ECO: 929 instances new or changed, 60 swapped in threshold voltage only
    ECO: 835 nets to route again
    [INFO DRT-0199]   Number of violations = 0.     (sixth iteration)

.. list-table:: Figures by the flow's extraction (ps)
   :header-rows: 1

   * - Database
     - Setup WNS, SS
     - Setup TNS, SS
     - Hold WNS, SS
     - Hold WNS, FF
   * - Detailed route of ``089274f``
     - -4.8
     - -5
     - -2.4
     - -4.5
   * - ECO with every net routed again (sign-off)
     - -33.3
     - -215
     - met
     - met
   * - ECO keeping untouched wires, wire-load repair
     - -43.3
     - -349
     - 13.0
     - 3.8
   * - This ECO, after its repair (estimate)
     - 11.6
     - 0
     - 12.7
     - 8.1
   * - This ECO, routed and extracted
     - 11.6
     - 0
     - 11.7
     - 3.2

The worst setup endpoint after the route is the clock-gate enable ``_223029_/ENA`` (+11.6 ps), then ``wl_data[345]`` (+16.5 ps); the ``r_operand`` paths are no longer among the worst five. The repair's estimate and the routed figure agree to 0.1 ps on setup. Both changes went into one run, so their shares of the gain were not measured apart.

Sign-off
--------

``make final`` took the ECO's database to GDS in 12 minutes. ``signoff run --only layout``, ``--only decks`` and ``--only timing`` then ran side by side on the final database, each with its own output folder:

::

    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  macros       15 of 15 items passed
    PASS  routing      6 of 6 items passed
    OPEN  power        0 of 1 items passed
    OPEN  ir           0 of 1 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  exceptions   3 of 3 items passed, 10994 s
    PASS  constrained  19 of 19 items passed, 10995 s
    PASS  clocks       16 of 16 items passed, 10996 s
    PASS  sdc          23 of 23 items passed, 10997 s
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 4 pins over; worst u_operation_queue.pair_low[56][67]$_DFFE_PP_/SI 0.3234 ns (at most 0.32)
    FAIL  slack        42 of 43 items passed
            fail pending/*: nothing fails under the pending row atomic_engine:slack: remove the row

Every slack item passes: setup +11.6 ps at SS in ``func`` (``_223029_/ENA``), and hold +2.9 ps at SS and +3.2 ps at FF in both modes. The slack row of ``signoff/pending`` is removed. The four slew misses are scan inputs over the 320 ps limit by 0.8 to 3.4 ps, which the flow's extraction read as met, so ``1574e53`` repairs slew and capacitance 10% inside their limits in the next ECO. Power and IR cannot run while ``+test=workload`` fails.

Not checked here
----------------

Antenna is not applicable. The clocks, sdc, constrained and exceptions checks ran on the slow corner's audit of each mode, about 70 minutes each, and the timing group took 3 hours in all. The views, ``make signoff``, gate simulation and the project's own checks did not run on this database.
