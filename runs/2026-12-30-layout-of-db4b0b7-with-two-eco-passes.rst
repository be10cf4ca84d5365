Layout of db4b0b7 with two ECO passes
=====================================

The RTL of ``db4b0b7`` was laid out again from synthesis, since its first layout (``runs/2026-12-28-layout-of-db4b0b7.rst``) ended its ECO at -22.5 ps, where the repair had estimated -4.2 ps. The flow is that of ``1574e53`` with one change (``6273a6a``): when an ECO pass leaves setup or hold missed at either corner, a second pass repairs again on the extraction of the first pass's route, so that only its own new wires are estimated from their global route. ``make route`` and then ``make final`` ran in a worktree of this commit, with the pinned thread counts, beside RTL simulations of four threads.

Stages
------

.. list-table:: Flow figures (ps, slow corner unless named)
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS
     - Setup TNS
     - Hold WNS, slow and fast
     - Note
   * - Synthesis
     - 11 min
     - -
     - -
     - -
     - 138,681 cells, as in the first layout
   * - Placement
     - 26 min
     - -
     - -
     - -
     -
   * - Clock tree
     - 36 min
     - -119.7
     - -15,731
     - -58.6 and -54.4
     - clock-gate enables (``_221831__part5/ENA``); the first layout read -118.1
   * - Global route
     - 57 min
     - -39.4
     - -2,124
     - -46.5 and -44.2
     - no overflow; the worst endpoints are clock-gate enables; the first layout read -35.8
   * - Detailed route
     - 74 min
     - -72.7
     - -1,103
     - -34.7 and -34.4
     - 0 violations; ``r_operand[156]``, as in the first layout (-69.5)
   * - ECO pass 1, repair estimate
     - 12 min
     - -6.5
     - -19
     - 9.4 and 8.3
     - 1,211 cells new or changed, 636 swapped in threshold voltage only, 1,847 nets to route again
   * - ECO pass 1, routed
     - 41 min
     - -5.5
     - -11
     - 9.4 and 6.3
     - two route rounds (the first stopped on ``DRT-1231`` at ``pair_high[41][12]``); four clock-gate enables missed by 0.4 to 3.4 ps

The stage times are longer than those of the first layout because the RTL simulations shared the machine. The first pass's route came out within 1 ps of its estimate this time (-5.5 against -6.5), where the first layout lost 18 ps, and ``r_operand`` is no longer among the worst endpoints after it. The worst four are the clock-gate enables ``_221333_``, ``_221358_``, ``_221348_`` and ``_221374_`` (ICGx1), whose clocks arrive about 200 ps ahead of the flops that launch their enables, as in the first layout.

The second pass
---------------

The second pass started from the routed database of the first (``5_2_eco_routed.odb``). Its extraction read the same figures as the first pass's route, and its repair then stopped in ``repair_design``:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew42414/Y' and net 'net42413' at grid (303525, 47025): found route to 49 pins, expected 50

``load_slew42414`` is a slew buffer that the first pass inserted, so the incremental global route that the second pass starts from does not hold a whole route for every net that the first pass changed. ``ECO_PASSES`` is set back to 1 until the second pass builds its global routes afresh for those nets. The final stage was then run by hand on the first pass's routed database (``do-5_3_fillcell`` to ``do-gds`` of the flow, with ``5_2_eco_routed.odb`` copied to ``5_2_route.odb``), which is the database that ``make final`` with one pass gives.

Sign-off
--------

The final stage took the first pass's database to GDS in 18 minutes (``6_final``: setup -5.5 ps, TNS -12 ps, hold 9.4 and 6.3 ps by the flow's extraction, 181,659 cells, 33,250 um2 of cell area). ``signoff run --only layout``, ``--only decks`` and ``--only slack,corners,parasitics,electrical`` then ran side by side on it, each with its own output folder:

::

    PASS  placement    4 of 4 items passed, 90 s
    PASS  grid         7 of 7 items passed, 596 s
    OPEN  power        0 of 1 items passed, 846 s
    OPEN  ir           0 of 1 items passed, 846 s
    PASS  macros       15 of 15 items passed, 1197 s
    PASS  routing      6 of 6 items passed, 1611 s
    N/A   antenna      the kit has no antenna rules
    PASS  lvs          7 of 7 items passed, 342 s
    PASS  drc          3 of 3 items passed, 1223 s
    PASS  parasitics   3 of 3 items passed, 2288 s
    PASS  corners      11 of 11 items passed, 2294 s
    FAIL  electrical   13 of 14 items passed, 2273 s
            fail pending/*: nothing fails under the pending row atomic_engine:electrical: remove the row
    FAIL  slack        41 of 42 items passed, 2294 s
            fail setup/func/SS: -0.005543 ns (at least 0), u_pending_line_table.first_ready[15]$_SDFF_PP0_/QN to _221332_/ENA; 5 of 98257 endpoints miss, by 0.01147 ns in all

Slew now stays inside its limit at every corner (worst 302.1 ps against 320 at SS), since the ECO repairs slew 10% inside it, so the electrical row of ``signoff/pending`` is removed. Setup misses by 5.5 ps at SS in ``func`` on five clock-gate enables, as the flow read, and a slack row takes its place. Hold is met by 0.6 ps at SS and 6.3 ps at FF. Power and IR cannot run while ``+test=workload`` fails. The routed layout is ``runs/layout_routed_db4b0b7_second.png``.

Not checked here
----------------

The clocks, sdc, constrained and exceptions checks, which took about three hours on the layout of ``089274f``, did not run on this layout, nor did the logic group, gate simulation, the views or the project's own checks. The clock-gate enables that miss need their clock later or their enable earlier; a second ECO pass that builds the global routes of the first pass's nets afresh, or a larger setup margin for the first pass, was not tried.
