Layout of db4b0b7
=================

The RTL of ``db4b0b7`` (the stream rule of issue 35) was laid out from synthesis with the flow of ``1574e53`` (the ECO timed from the global route, with slew repaired 10% inside its limit), in a worktree of its own so that the final database of ``089274f`` stayed in place for its sign-off. ``make final`` ran every stage in one chain with the pinned thread counts.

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
     - 10 min
     - -
     - -
     - -
     - 138,681 cells (139,240 for ``089274f``)
   * - Clock tree
     - 24 min
     - -118.1
     - -15,003
     - -51.2 and -52.3
     - clock-gate enables (``_221831_/ENA``, from the DAT intake's ``capture_flit``); ``089274f`` read -53.8
   * - Global route
     - 36 min
     - -35.8
     - -1,992
     - -38.8 and -43.1
     - no overflow; the worst endpoints are clock-gate enables; ``089274f`` read -11.7
   * - Detailed route
     - 53 min
     - -69.5
     - -669
     - -31.8 and -38.1
     - 0 violations; ``opbuf_read_index`` to ``r_operand[129]``
   * - ECO repair (estimate)
     - 8 min
     - -4.2
     - -5
     - 10.0 and 8.2
     - 307 slew buffers, 197 threshold swaps, 52 hold buffers; 1,996 nets to route again

The worst path after the detailed route runs from ``opbuf_read_index[7]`` through a NAND2x2 at 234.7 ps of slew and three AND gates of the operand select into ``r_operand[129]``. After the clock tree the worst clock gate takes its clock 202 ps ahead of the flop that launches its enable (326.5 against 528.5 ps of latency), which makes most of that miss.

ECO route
---------

The first route round of the changed nets stopped on ``DRT-1231`` at ``u_operation_queue.pair_high[35][58]/D``, and the second, with that net freed, on ``u_operation_queue.pair_high[65][60]/SE``. ``make eco`` started a third round with both nets freed.

The third round routed clean. The ECO's database then reads, by the flow's extraction:

::

    Figures: stage 5_2_eco
    Figures: setup_wns_slow_ps -22.5
    Figures: setup_tns_slow_ps -29
    Figures: hold_wns_slow_ps 8.0
    Figures: hold_wns_fast_ps 7.3

    u_execution_pipeline.r_operand[156]$_DFF_P_/D    -22.51 (VIOLATED)
    _221374_/ENA (ICGx1_ASAP7_75t_R)                  -4.54 (VIOLATED)
    _221332_/ENA (ICGx1_ASAP7_75t_R)                  -1.43 (VIOLATED)
    _221365_/ENA (ICGx1_ASAP7_75t_R)                  -0.22 (VIOLATED)

The repair had estimated -4.2 ps from the incremental global route, so the new wires of the 1,996 changed nets came out about 18 ps slower than their estimate on the worst path. The ECO on ``089274f`` changed fewer nets (835) and its estimate held to 0.1 ps.

Not checked here
----------------

``make final`` took the ECO's database to GDS, and ``signoff run --only lvs`` passes on it (7 of 7 items). ``signoff run --only slack`` was started but had not ended when the session stopped. The other sign-off checks, the views, gate simulation and the project's own checks did not run on this layout in the session, so no sign-off figure of it exists. Two causes are left for the next run: the clock gates that take their clock about 200 ps ahead of the flops that launch their enables, and the ``opbuf_read_index`` to ``r_operand`` select, which the detailed route made 34 ps slower than the global route's estimate.
