Design bug mends after the layout
=================================

Four design bugs, one eased check and the IR sources were found on the laid-out engine. Each bug got a case in the testbench first, written from the interface specification by another author than the mends, and run on the RTL of ``4ddf93c``. The twelve runs stay the twelve of ``design.json``, since sign-off's design check takes at most twelve, so each case runs at the end of an existing run (``+test=bist_traffic``, ``+test=stream`` and ``+test=first_response`` run one alone). Bench figures below are from ``signoff run signoff/atomic_engine.toml --only lock,design,bench`` on ``10f1088`` unless a line says otherwise.

Requests during a BIST
----------------------

The receiver acknowledged ``mesh_rx_linkactivereq`` and granted credits while the BIST drove the ingress regfiles, so REQ flits taken during the BIST were lost and the pairs read back were test patterns. On ``4ddf93c`` the new case in ``+test=bist`` printed:

.. code-block:: text

   STATUS reads 00000118 during the BIST ... PAIR_ERROR after 6 REQ flits taken in it
   request 0, AtomicLoad ... got no DBIDResp 3036 cycles after the BIST ended

``af63cf0`` holds the receive link in ACTIVATE from the taken start until the BIST ends, so no flit or credit passes, and the interface specification (Memory BIST, Link activation) says so. Hand-offs go into flops, not macros, and are kept; data-array reads are never outstanding during a BIST, and APB reaches only flops. The case now completes every request with no PAIR_ERROR and BIST_FAIL 0. Still unguarded: ``da_rdata_ready`` is high during a BIST, so read data that the data array sends without a request would be taken.

NODE_ID and CORE_BASE across an APB reset
-----------------------------------------

An APB reset cleared the identifiers that the core used directly. With 0x2A and 0x40 programmed, ``+test=reset_apb`` on ``4ddf93c`` printed ``DAT out ... SrcID 00 and HomeNID 00, but NODE_ID is programmed to 2a`` and ``SnpUnique ... TgtID 26, but ... CORE_BASE to 40``. ``5439dd5`` gives the core its own copy in ``clk``, loaded only while the receive link is in STOP and the transmit link is in STOP or the engine is idle, and never while a CTRL write or an APB reset is under way (``ids_moving``, synchronized). The crossing is now ``qualified``. The reset runs program non-zero identifiers and every outbound flit is checked against them; no identifier error remains. Two corners are listed: with CTRL.LINK_UP left at 0 while the mesh stop raises the receive link, both links can later be in STOP with responses owed, and a copy taken then would reach them; a CTRL write made after a core reset while a hand-off waits is taken only at the next STOP.

The stream buffer and a line that cannot issue
----------------------------------------------

The stream buffer stayed with the streaming line and the next line by arrival until their entries had issued. On ``4ddf93c`` the new cases in ``+test=ordering`` printed R's last 13 responses about 800 cycles late behind a slow core's SnpResp (case A), and runs of 100 operations beside o1 and o2 taking 211, 196 and 198 cycles (case B). ``16c048d`` lets the walker follow the streaming line's joins in the descriptor RAM, drops the stream from a line with nothing in the buffer that cannot issue, sends a waiting line's joins to the RAM, and makes the walker yield to a write ring full for ten cycles.

.. list-table::
   :header-rows: 1

   * - Case
     - ``4ddf93c``
     - ``10f1088``
   * - A, slow core or slow fill
     - R stops with its operands in
     - passes
   * - B, runs of 56 on R (bound 70 cycles)
     - not run at 56 (211, 196, 198 per 100 in the first version of the case)
     - 77 (AtomicLoad), 72 (AtomicSwap), 75 (AtomicCompare)

Case B still fails: a long walk of R's queue shares the single-port descriptor RAM with the joins of o1 and o2, and R's second operation waits for a refill. The drop after 7 cycles and the yield after 10 were chosen by trial; a yield after 8 or 13 cycles gave a full-load window of 0.814 on seed 1.

First responses of lines held together
--------------------------------------

``564de48`` issues first operations oldest first by the cycle in which their lines became ready, from one order bit for each pair of table entries, in place of the batches. ``55320ce`` makes lines that turn ready behind a fill or snoop data that has waited two cycles at the line-buffer port let it go first, and holds spread issues while a fill waits.

.. list-table::
   :header-rows: 1

   * - First responses later than 10 cycles
     - ``4ddf93c``
     - ``10f1088``
   * - case of 39 lines held together (``+test=snoop``)
     - 6 (largest 24)
     - 5 (largest 19)
   * - random case at 0.85 a cycle (``+test=snoop``)
     - 163 of 572 (largest 47)
     - 147 of 565 (largest 58)
   * - the nine failing runs without the new cases
     - 420
     - 371 on ``55320ce`` alone, before the stream mend (not measured on ``10f1088``)

On ``10f1088`` the runs give bist 2, credits 23, ordering 36, random 137, reset_apb 4, reset_both 5, reset_core 18, snoop 252 and workload 23, with the new cases included. The bound is still missed. In the case of 39 lines, 58 of 63 late lines (helper's scratch runs, seeds 1 to 6) were dirty and waited behind older lines' first operations and evictions and behind other lines' snoop data, which the bound allows nothing for; the port is offered about two cycles of work a cycle in such bursts, so no order alone meets 10 cycles. At N = 40 more lines were late (7.1% to 11.8%) with a shorter longest wait (60 to 46 cycles).

Shift mode and IR sources
-------------------------

``a12e59b`` leaves ``test_scan_en`` free in shift and times it against ``clk`` with the shift budget, so that every clock gate passes its clock: shift timed 3,077 of 98,081 setup endpoints before and 146,438 of 146,446 after, on the placement of ``4ddf93c`` with ideal clocks. The 82 SE pins of the ``pclk`` chain are held at 1, since their paths from the ``clk`` budget would be crossings. ``flow/check_placed.tcl`` now fails when a clock-gate SE, scan SI or ``clk`` scan SE pin is untimed in shift, and failed on the constraints of ``4ddf93c``; on the placement of ``2865852`` it read 829 of 829, 47,358 of 47,358 and 47,275 of 47,275. ``3dbbf1d`` takes the IR sources from the 16 VDD and 16 VSS landings of the current die, and ``scripts/check_floorplan.py`` compares them with the floorplan's ``power_sources.toml``; it failed on the sources of ``4ddf93c`` (330 against 480 and 300 against 480 points).

Not run
-------

Coverage and mutants still cannot run while bench runs fail. N = 40 was run only in scratch copies. The layout of the mended RTL is recorded separately.
