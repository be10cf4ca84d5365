Detailed route of the frozen RTL with the M2 and M3 reserve
===========================================================

The database was the global route of the previous session's trial (flow of ``ae11518``: the frozen RTL ``cd2247f``, macros on the M4 tracks, half the M2 and 40% of the M3 tracks held back): setup -51.3 ps (TNS -13.5 ns) at the slow corner, hold -25.7 ps (TNS -0.85 ns) at the fast corner, 124,936 cells, no overflow. ``do-5_2_route`` ran at 12 threads in a scratch folder on an otherwise idle machine (15 cores, 47 GB, with a 24 GB swap file added).

The router's log and database were lost when the machine was replaced at the end of the session; the figures below were copied from the log while the run went on.

First iteration
---------------

Pin access took about 14 minutes. The first iteration took 1 hour 29 minutes, peaked at 47.8 GB and ended with 52,888 violations, against 61,938 with the platform's reserve alone (previous record, 8 threads beside other runs). Wire length was 1.36 m.

.. list-table::
   :header-rows: 1

   * - Layer
     - largest kinds
   * - M2
     - end-of-line keep-out 11,424; recheck 8,773; short 1,940; end of line 1,841; spacing 830
   * - M3
     - recheck 5,493; spacing 2,674
   * - M6
     - short 1,684
   * - M7
     - short 783
   * - V6
     - cut spacing table 1,024

The reserve took 15% off the violations. About 24,000 of them are still on M2, where the cells' pins are reached, and 8,200 on M3.

Second iteration
----------------

At 30% of the second iteration, 41 minutes in, 39,351 violations were left. The router held 48.6 GB and 7 GB of swap. The run was stopped by hand to restart it with a database written after each iteration, which the route had lacked, so that a route cut off at the end of a session can go on in the next: ``flow/pre_detail_route.tcl`` turns on the router's snapshot after each iteration, and ``make route-resume`` (``flow/resume_route.tcl``) starts a route again from the newest one. The restarted run was at half of its first iteration after 21.5 minutes (40 GB) when the machine was replaced; no snapshot from it survived.

What followed
-------------

- Detailed route and the ECO now run at a fixed 12 threads (``ROUTE_CORES``), and the ECO's setup repair takes the worst endpoint in each of at most 10 passes without the last-gasp phase.
- Detailed placement now leaves one free site on each side of every cell (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``), for the M2 access of neighbouring cells' pins, which held the largest share of the violations. Its effect on detailed route is measured in the next record.
