Sign-off of the first detailed-route iteration
==============================================

Detailed route of ``d4147f3`` (previous record) wrote ``drt_iter0.odb`` after its first iteration, with every net routed and 51,214 router violations left. The route was stopped 20% into its second iteration to free the machine's memory, and the snapshot was taken through fill, the final report and GDS in a folder of its own, without the ECO:

::

  cp results/.../drt_iter0.odb DIRTY/results/.../5_2_route.odb
  make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=DIRTY NUM_CORES=4 \
      do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

This took 14 minutes. The sign-off command then ran in three groups on that results folder (``-D results=...``), side by side:

::

  signoff run signoff/atomic_engine.toml --only timing,power,ir,routing,antenna,placement,macros,grid
  signoff run signoff/atomic_engine.toml --only drc,lvs
  signoff run signoff/atomic_engine.toml --only logic,gatesim

This is not the full run that ``runs/signoff.csv`` is recorded from, and the lock, bench, coverage, mutant and goal checks were left to CI's run on the same commit. In the first group, ``routing``, ``antenna``, ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` had not reported after an hour (two timing audits at one thread each, with the extracted parasitics), and the session landed without them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - rtl, equiv, structure, crossings, size, gatesim (24 of 24)
     - pass on the final netlist
   * - placement, macros, grid, parasitics, corners, power
     - pass
   * - slack
     - setup -96.1 ps at SS in ``func`` (395 endpoints, TNS -10.3 ns); hold -44.9 ps at FF (22 endpoints); ``shift`` setup -641.7 ps at SS (2,234 endpoints)
   * - electrical
     - slew over its limit on 697 pins at SS, capacitance on 4 pins
   * - ir
     - 3.07% on VDD, 5.52% on VSS, against 2.4%
   * - lvs
     - 2,009 shorts, VDD to VSS among them
   * - drc
     - 978 markers in 12 rules that stock blocks do not break, on 113 of 561 windows; 96,589 more in 17 rules that stock blocks break too

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - ``func`` SS
     - -96.1 ps, ``x_line[395]`` to ``wl_data[378]``
     - -12.4 ps, ``test_scan_in[8]`` to the SI of ``operation_count[27]``
   * - ``func`` TT
     - met
     - -32.2 ps, the same path
   * - ``func`` FF
     - met (630 ps)
     - -44.9 ps, the same path
   * - ``shift`` SS
     - -641.7 ps, ``rst_n`` to ``checked_flag[3]`` (D)
     - -12.4 ps, the same scan input path
   * - ``shift`` TT
     - -104.5 ps, ``rst_n`` to ``write_pointer[5]`` of the retired-slot list (D)
     - -32.2 ps
   * - ``shift`` FF
     - met (152 ps)
     - -44.9 ps

Causes
------

- Setup in ``func`` runs through the working line's merge, as at global route (-35.0 ps there). Extraction of a route with 51,214 violations adds detours, and the ECO, which would repair setup and hold on the routed database, did not run.
- In ``shift`` the reset synchronizers are bypassed, so ``rst_n`` reaches the synchronous resets of 2,234 registers through its own buffer tree (about 1 ns). The SDC bounds ``rst_n`` at one core period in both modes, so those D pins must meet 1,111 ps in shift too, although their capture in shift is that of the scan input. The fix belongs in the constraints or the reset tree and was not made.
- The worst hold path starts at a scan input port, whose input delay leaves no room against the flop's hold at the fast corner.
- The slew misses are the SE pins of split clock gates, all on ``test_scan_en``, which the flow leaves free and the tree does not buffer for slew (0.96 ns against 0.32).
- The IR drop peaks at the regfiles on the core's bottom edge (low egress regfile on VDD, low ingress regfile on VSS), 38.6 mV at most. The macros' power is what Liberty states, so the figure is an estimate.
- The LVS shorts and the DRC markers are the router's unrepaired violations. Most of the judged DRC markers lie around (260 to 300, 114 to 132) um.
