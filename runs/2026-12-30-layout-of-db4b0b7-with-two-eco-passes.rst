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

Not checked yet
---------------

The final stage and sign-off had not ended when this record was written, so no GDS or sign-off figure of this layout exists yet. The layout and sign-off figures of the README remain those of ``089274f``.
