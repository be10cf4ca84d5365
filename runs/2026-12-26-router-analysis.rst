Detailed-route markers, memory and the single-step router
=========================================================

The first detailed-route iteration of ``bec6c8b`` took 60 minutes at 12 threads, held 46.3 GB at its peak and left 53,035 violations in ``drt_iter0.odb``. This record reads that snapshot and the route log. No full detailed route was run. The router's checker ran on the snapshot in 40 um boxes, and the single-step router ran on a 40 x 36 um clip of the design, all at 4 threads.

Markers of the first iteration
------------------------------

``scripts/route_markers.tcl`` runs the router's own checker (``drt::check_drc``) box by box on a routed database and writes every marker with its nets and the cell pins of those nets within 0.1 um. ``scripts/route_marker_groups.py`` groups the table. On the snapshot it took 26.6 minutes and 11.5 GB, and found 39,716 markers in 31,225 places. A place is one rule, layer and net pair at one spot, since the checker reports an end-of-line keep-out three times (the area and its two edges). The router's own count of 53,035 also holds 17,469 recheck markers, which are the router's notes of regions to check again, not rule breaks.

.. list-table:: Largest groups (places)
   :header-rows: 1

   * - Rule
     - Layer
     - Places
     - At a cell pin
     - With a clock net
   * - end-of-line keep-out
     - M2
     - 5,915
     - 95%
     - 2%
   * - short
     - M6
     - 2,758
     - 8%
     - 82%
   * - short
     - M2
     - 2,613
     - 82%
     - 16%
   * - metal spacing
     - M3
     - 2,071
     - 42%
     - 6%
   * - end-of-line keep-out
     - M3
     - 1,845
     - 46%
     - 10%
   * - end-of-line spacing
     - M2
     - 1,807
     - 95%
     - 1%
   * - end-of-line keep-out
     - M4
     - 1,442
     - 20%
     - 27%
   * - short
     - M4
     - 1,335
     - 13%
     - 37%
   * - end-of-line keep-out
     - M5
     - 938
     - 11%
     - 59%
   * - cut spacing table
     - V6
     - 864
     - 4%
     - 72%

Of the die's 153 squares of 20 um, 128 hold marker places, with a median of 237, so a repair iteration after the first can skip few regions. No marker on M1, V1 or M2 has a supply net among its sources. Supply nets appear on M3 to M7 only, mostly at the M3 and M4 landing pads of the rail-to-M5 via stacks and at the M6 and M7 straps.

The M2 end-of-line group
------------------------

Nearly all of the M2 end-of-line places sit between two pins of one cell, and 4,190 of the 5,915 have a gap of exactly 0.026 um:

.. list-table:: Pin pairs of one cell at an M2 end-of-line keep-out place
   :header-rows: 1

   * - Cell
     - Pins
     - Places
   * - ``OA211x2_ASAP7_75t_R``
     - B and C
     - 541
   * - ``OA22x2_ASAP7_75t_R``
     - A1 and A2
     - 488
   * - ``AO21x1_ASAP7_75t_R``
     - A2 and B
     - 464
   * - ``OA211x2_ASAP7_75t_R``
     - A1 and B
     - 265
   * - ``SDFHx1_ASAP7_75t_R``
     - D and SI
     - 260 (and 342 M2 shorts)
   * - ``OA22x2_ASAP7_75t_R``
     - A2 and B2
     - 178

These pins are M1 bars 0.054 um apart, one site. The M2 landing of ``VIA12`` is 0.028 um wide, so two access vias on one M2 track leave 0.026 um between the line ends, against the 0.031 um that the M2 end-to-end rule needs. Pin C of ``OA211x2`` reaches only the M2 tracks 0.117 and 0.153 um above its row edge, pin B also 0.189 um, so a clean pair exists, and the first iteration did not take it. The first iteration prices a marker at nothing (its marker cost is 0), so these are the router's cheapest access choices, not a floorplan or padding effect, which is why the one-site padding did not change them. Whether later iterations remove them was not measured on the whole die. In the clip below, one repair step took the whole clip from 5,387 violations, 771 of them M2 end-of-line keep-out markers, to 239.

Clock nets on M5 to M7 and the north-east region
------------------------------------------------

Clock nets are among the sources of most upper-layer places, 76% of the M6 places and 80% of the M7 places outside the north-east region, 90% and 94% inside it. The global route keeps clock nets on M4 to M7 (``flow/pre_global_route.tcl``), where M6 and M7 also carry the power straps, and 681 M6 and 293 M7 shorts are between a clock net and a supply strap.

The densest markers are east of the high line macro. The region from (255, 98) to (322.4, 145) um, 6.1% of the die, holds 5,266 places (16.9%). It holds the line buffer's store registers:

.. list-table:: North-east region against the die
   :header-rows: 1

   * - 
     - North-east region
     - Die
   * - flops per um2
     - 0.95
     - 0.53
   * - clock gates
     - 128
     - 644
   * - clock nets at flop clock pins
     - 570
     - 3,647
   * - marker places per 1,000 um2
     - 1,663
     - 601

Clock nets of the store's gated clocks (``clknet_*_g_store[*].g_half[*].store_clk``) are among the sources of 2,576 of the region's places, and the region holds 21 to 40% of the die's places in each of the larger M4 to M7 groups. The ports beside it play no part. No APB net on the east edge (pins at y 123 to 140 um) appears in a marker of the region, the ``pclk`` nets in 24, and the last data-array pin on the north edge is at x = 283.5 um, 16 um above the region. ``flow/pins.tcl`` was therefore left as it is. Global route already saw the region full (capacity 17, usage 18 at (265.6, 112.3) um in its tenth congestion iteration). Relief has to come from the store's placement density or from its clock tree, both outside the routing settings. A partial placement blockage over the region and fewer, larger store clock gates are the candidates. Neither was tried.

What holds 46 GB
----------------

The router cuts the die into regions of 7 by 7 gcells (about 4 x 4 um, 3,300 regions) and works through them in four checkerboard groups of about 830. Every region of a group stays in memory, with its design-rule checker, until the whole group has been written back. The route log shows the four groups as four climbs:

::

  Completing 20% ... memory = 29413.94 (MB).
  Completing 30% ... memory = 11862.96 (MB).
  Completing 50% ... memory = 39621.41 (MB).
  Completing 60% ... memory = 20062.41 (MB).
  Completing 70% ... memory = 36086.94 (MB).
  Completing 80% ... memory = 14518.72 (MB).
  Completing 90% ... memory = 31381.82 (MB).
  Completing 100% ... memory = 6153.81 (MB).

The peak therefore follows the size of a group, not the thread count, and fewer threads make the iteration longer without making it smaller.

The checker's share was measured with ``drt::check_drc`` on the snapshot over the logic region from (110, 62) to (150, 98) um, about 110 regions, which it also holds all at once. Shapes were taken out of copies of the snapshot:

.. list-table:: Checker on 110 regions of the snapshot, 4 threads
   :header-rows: 1

   * - Database
     - Peak memory
     - Time
     - Markers
   * - snapshot
     - 8.05 GB
     - 34.9 s
     - 1,459
   * - without the M1 to M2 rail vias
     - 5.82 GB
     - 26.3 s
     - 1,459
   * - without the V7, M8, V8 and M9 grid
     - 7.53 GB
     - 34.3 s
     - 1,459

The session itself holds 1.9 GB, so the checker needs about 55 MB a region, and 830 regions of that are the 46 GB of the log. The rail vias are 36% of it and the top grid 9%, and neither changes a marker. The router's region query lists 4.8 million V1 shapes against 3.1 million on M1 and 227,000 on M2. The V4 to V6 arrays of the grid hold 128,000 cuts together and were not measured. Pin access took 7 s of the hour (55 s of processor time), so the access points are no part of the cost. pdngen had filled the whole overlap of each M1 and M2 rail with cuts at 0.036 um (4,391,960 cuts). The top grid of ``c6cc4b3`` quadrupled the V8 cuts (200,704 to 843,336) and doubled V7, and the peak rose from 42.8 GB on ``d4147f3`` to 46.3 GB, in line with its share.

Flow change: sparse rail vias
-----------------------------

``flow/pdn.tcl`` now joins the M1 and M2 rails with ``-cut_pitch {0.54 0.036}``, one cut every 0.54 um. pdngen on the tapcell database of ``bec6c8b`` then writes 293,267 V1 cuts in place of 4,391,960, and ``check_power_grid`` reports the same 300 unconnected instances on both grids, so the sparse cuts leave nothing unconnected that the dense ones joined. The cells take their supply from the M1 rail, so the current of a cell runs at most 0.27 um along M1 to a cut. With 81.6 mW at 0.7 V spread over about 297 rails of each supply, that is about 0.7 uA a cut, tens of microvolts at most against the 17 mV limit. This is an estimate, as sign-off's ``ir``, ``grid`` and ``drc`` checks have not run on the new grid. The router's own use was measured on the clip of the global-route database used below, with the grid built again by ``flow/pdn.tcl`` both ways and cut back to the clip's band:

.. list-table:: First iteration on the clip, 4 threads
   :header-rows: 1

   * - Rail vias
     - V1 cuts in the band
     - Time
     - Peak memory
     - Violations
   * - every 0.036 um
     - 1,145,647
     - 191 s
     - 3.27 GB
     - 1,369
   * - every 0.54 um
     - 76,381
     - 190 s
     - 2.52 GB
     - 1,369

The sparse cuts took 28% off what the iteration adds to its 0.6 GB set-up and changed no violation. Applied to the 42 GB that the full first iteration added to its 4.6 GB set-up, that gives a peak of about 35 GB. The time of an iteration did not change, and a full iteration with the new grid has not run.

The single-step router on a snapshot
------------------------------------

``detailed_route -single_step_dr`` runs pin access, track assignment and the router's set-up, and returns. Each ``drt::step_dr`` then runs one iteration with the nine values of a row of the router's schedule: region size in gcells, offset, maze iterations, DRC cost, marker cost, fixed-shape cost, marker decay, rip-up mode (0 repair near markers, 1 all, 2 near markers with their neighbours, 3 only unrouted nets) and whether to follow the guides. ``drt::step_end`` writes the result back to the database. The stock costs are 8 for a shape and 32 for a marker, so the first repair row of the schedule is ``drt::step_dr 7 0 8 8 32 16 0.95 0 false``.

A snapshot carries no markers, and a repair step with no markers returns at once. The first step on a snapshot must therefore be a sweep in mode 3, which visits every region of the die once, routes what is unrouted and records the markers. Only then do repair steps work, and they skip regions without markers. The recipe on the snapshot:

::

  read_db drt_iter0.odb
  set_thread_count 12
  detailed_route -single_step_dr -output_drc 5_route_drc.rpt -verbose 1
  drt::step_dr 7 0 3 8 0 8 0.95 3 true
  drt::step_dr 7 0 8 8 32 16 0.95 0 false
  drt::step_dr 7 -1 8 8 32 16 0.95 0 false
  drt::step_end
  write_db 5_2_route.odb

Measured on a clip of the snapshot (the 5,098 cells inside (110, 62) to (150, 98) um, the nets among them, the full-length rails of that band), at 4 threads:

.. list-table:: Single-step router on the clip, 4 threads
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
     - Violations after it
   * - set-up (pin access, track assignment)
     - 15 s
     - 0.6 GB
     - 
   * - sweep in mode 3
     - 293 s
     - 5.5 GB
     - 5,387
   * - first repair step (mode 0)
     - 614 s
     - 9.6 GB
     - 239
   * - first iteration from the global route (mode 1), same clip
     - 210 s
     - 3.2 GB
     - 1,369

On this clip a repair step on the snapshot is not cheaper than a first iteration. It took three times as long and three times the memory of the first iteration from the global route. Every region of the clip holds markers after the sweep, so every region is routed again, with up to eight maze passes where the first iteration runs three. The sweep alone cost more than that first iteration too. Resuming from the first-iteration snapshot therefore saves nothing at this marker density, as the resume of ``d4147f3`` had suggested (5 minutes for its first tenth at 12 threads). A snapshot pays off only later in a route, once most regions are free of markers and repair steps skip them.

The first sweep stopped with ``DRT-1231``, no access point for the D pin of the scan flop ``u_operation_queue.slot_free[43]``. The fault is raised when its group of regions ends, so a resume loses up to a quarter of an iteration before it shows. Reusing the snapshot's access points (``-no_pin_access``) did not avoid it. Removing the wire of that pin's net before the set-up did, and the sweep then ran to the end. ``flow/resume_route.tcl`` removes no wires, so it would stop in the same way at the end of its first group. The resume of ``d4147f3`` had printed the same error for three other D pins when it was stopped by hand.

The clip leaves nets that crossed its edge with wires into empty space. The repair step's connectivity check stopped on one of them (``DRT-0206`` on ``net28625``, a scan-enable net), after it had reported its result, so the second repair step did not run. The clip also shows 3,671 M1 minimum-area markers after the sweep, where the checker finds one minimum-area marker on the whole snapshot, so its figures are of the router's work on a region, not a forecast of the whole die.

What is still unknown
---------------------

- How many iterations the route needs after the first, and which groups survive them. The second iteration of ``d4147f3`` left 8,513 violations, without a breakdown.
- The peak and time of a full iteration with the sparse rail vias, and sign-off's ``ir``, ``grid`` and ``drc`` on that grid.
- Why the M2 access choices of the first iteration ignore the end-of-line rule although a clean choice exists for each pair.
- The pins that stop a resume with ``DRT-1231`` are found only by running it. No check was written that lists them beforehand.
- Relief of the north-east store region, which needs a placement or clock-tree change and was not tried.
