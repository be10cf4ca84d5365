First clean detailed route, the ECO and sign-off of the layout of 10f1088
========================================================================

``make route``, ``make eco`` and ``make final`` ran on the global-route database of ``10f1088`` that the previous record left in ``build/``, with the flow of ``065e76c`` and then ``e5dd088`` for the ECO. The same detailed route was also taken to GDS without the ECO in a folder of its own (``do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds`` with ``WORK_HOME`` set), and ``signoff run --only layout,decks,timing`` ran on both GDS files at three jobs. A 32 GB swap file was added for the session, and the swap was used only during the ECO's route.

Detailed route
--------------

The route ended with no violation in 48.5 minutes at 12 threads on jemalloc, with a peak of 26.8 GB. The earlier routes of this engine (``d4147f3``, ``bec6c8b``) took 60 to 106 minutes and 43 to 48 GB an iteration and were stopped with thousands of violations. This route is the first with the rail vias thinned to one cut every 0.54 um (``82b7a4f``) and with 10% of the M4 to M7 tracks reserved (``5fdff7b``), on a larger netlist, so the share of each change was not measured.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time
   * - 0
     - 95,792 (eolKeepOut on M2 16,011, recheck on M2 16,115, shorts on M6 5,146)
     - 14.9 minutes
   * - 1
     - 19,636
     - 13.9 minutes
   * - 2
     - 16,512
     - 10.9 minutes
   * - 3
     - 767
     - 4.2 minutes
   * - 4 to 7
     - 125, 6, 2, 0
     - 1.5 minutes

Wire length is 2.18 m with 2.75 million vias.

.. image:: layout_routed_10f1088.png

ECO
---

The ECO (``flow/eco.tcl``) first destroyed and routed again only the 5,494 nets of its 2,207 new or changed cells. The router then reported connectivity breaks on 11,764 nets (``checkConnectivity break``, ``pin not visited``), most of them nets that the ECO had not touched, and crashed with signal 11 after 25 minutes. ``e5dd088`` routes every signal net again from the guides of the incremental global route instead. That route ended with no violation in 53 minutes (eight iterations, peak 33.2 GB on the C library's allocator), and the whole stage took 68 minutes.

.. list-table:: Figures of the flow's own extraction
   :header-rows: 1

   * - Database
     - Setup at SS
     - Hold at SS / FF
     - Cells
   * - detailed route
     - -113.7 ps, TNS -9.1 ns
     - +6.2 / -7.7 ps
     - 183,764
   * - ECO, after its repair and before its route
     - -38.9 ps (97 endpoints, 1,479 cells swapped to a faster Vt)
     - +8.1 ps at FF (42 hold buffers)
     - 184,041
   * - ECO, routed again
     - -95.3 ps, TNS -4.1 ns
     - +11.3 / +3.9 ps
     - 184,041

The setup repair works on the worst endpoint alone for ten passes. The new route of every net moved the wires of the paths that it had repaired, and took back 56 of the 75 ps that it had gained.

The GDS of the ECO's database carries 56 warnings from KLayout's DEF reader ("Joining path ... because of short-edged begin or end segments", on M2), where the new route ended a wire in a jog of 3 nm. The GDS of the first route has none.

Sign-off of both databases
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Detailed route without the ECO
     - After the ECO
   * - placement, grid, corners, parasitics
     - pass
     - pass
   * - lvs
     - pass (the pending row of the earlier routes' shorts no longer applies)
     - the first ECO failed only ``gds/wires``: 50 wires, vias or pins of the database missing from the GDS, on M2 near the south edge (118.554, 4.275 um and others), at the joined paths above; the ECO of ``fc6ad80`` passes
   * - drc
     - pass on 145 of the die's 722 windows (217,822 markers in 17 rules that stock blocks break too are not judged)
     - the first ECO (``e5dd088``) failed V1.M2.EN.2 on 44,101 vias, M3.S.6 on 3,672 corners, M2.S.6 on 502, V1.S.3 on 40, M4.S.2 on 8, M5.S.2 on 4 and M2.S.2 on 2; the ECO of ``fc6ad80`` passes on the same 145 windows
   * - slack
     - setup -113.7 ps at SS in ``func`` (559 of 98,166 endpoints, TNS -9.1 ns, ``opbuf_read_index[7]`` to ``r_operand[188]``); setup in ``shift`` met; hold -0.6 ps at TT and -7.7 ps at FF (16 endpoints, ``wl_data[510]`` into the high line macro), the same in both modes
     - setup -95.3 ps at SS in ``func`` (206 endpoints, TNS -4.1 ns, ``opbuf_read_index[0]`` to ``r_operand[163]``), the ECO's own figure; setup in ``shift`` and hold everywhere met
   * - electrical
     - slew over the limit on 679 pins at SS, 66 at TT and 82 at FF in both modes (worst the SI pin of ``pair_low[44][89]``, 0.417 ns against 0.32); capacitance and fanout pass
     - slew over the limit on 250 pins at SS, 33 at TT and 32 at FF (worst ``_186249_/A1``, 0.562 ns); capacitance over on 2 to 3 pins (``wire62315/Y``, 25.0 fF against 23.04)
   * - routing, macros, clocks, sdc, constrained, exceptions
     - pass (the full run took 198 minutes at three jobs, most of it in the two timing audits)
     - not run on the ECO's database in this session (clocks, sdc, constrained and exceptions were still running)
   * - power, ir
     - cannot run: the workload (``+test=workload``) fails its full-load window and first-response bound on the final netlist as on the RTL
     - the same

Own checks
----------

``scripts/run_own_checks.sh`` ran on the results of the route without the ECO, from the checkout of ``10f1088``:

.. code-block:: text

   RESULT scan_shift PASS 17 of 17 chains shift without loss, 47678 flops, clk chains 2974 to 2975 long, pclk chain 83
   RESULT reset_unknowns PASS 0 of 15 control outputs unknown after reset on the RTL; 0 of 15 control outputs unknown after reset on the netlist 6_final.v
   RESULT power_ratio FAIL cannot run: run +test=workload failed: BENCH FAIL cycle 11292: 3 budgets missed
   RESULT clock_gate_share PASS 99.2% of 47696 flops behind clock gates (limit at least 90%)
   RESULT slvt_share PASS 3.9% of 183764 cells SLVT (limit at most 28%)
   RESULT starting_utilization PASS 48.9% (cells 28151 + macros 6389 of 70627 um2), target 48 +- 1%
   RESULT sram_enables FAIL cannot run: run +test=workload failed: BENCH FAIL cycle 11832: 3 budgets missed
   RESULT bist_netlist FAIL cannot run: .../signoff/noeco has no gatesim run of +test=bist on the final netlist

Open
----

- Setup in ``func`` and the slew misses. The worst paths are the operand select (``opbuf_read_index`` to ``r_operand``) and the split clock gates' enables that the late P3 decision reaches. The ECO's ten single-endpoint passes cannot close 100 ps.
- The ECO ran again with the database written before its extraction (``fc6ad80``, 64 minutes, the same figures). Its DEF keeps 464,867 patches, KLayout joined no path, and sign-off's lvs and drc pass on it (``signoff run --only decks,timing``, 1,082 s and 1,702 s, DRC on the same 145 windows).
- IR drop with the current die's landings and the power ratios on the routed netlist wait for the workload to pass.
