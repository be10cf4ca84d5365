Slot and line state bits behind group gates
===========================================

The power split of the first route iteration (record "Quarter-load power of the first route iteration by clock-tree level") found 2,973 state flops of the slots and lines clocked by the block gate alone, so that they took about 3.0 mW of clock-pin power at every load. Synthesis had left them ungated because a synchronous reset took priority over their load enable, because a load of a constant (an allocation that clears a count) became a synchronous reset, or because their enable covered a single slot. Commits ``0aa665c``, ``0df2e15`` and ``20dfff7`` write each of them by groups. A group of 16 slots, or the snoop state of one table entry, loads under one enable that is asserted when one of its slots is written, and a slot outside the write keeps its value through its next state. A group with a reset also opens on a flop that delays the core reset by one cycle, as the outbound port registers do, so the core reset stays off the gate enables.

The groups cover ``checked_flag`` and ``bad_flags`` of the line buffer, ``slot_free``, ``present``, ``bank_of``, the pairs' ``pair_reserved``, ``pair_valid`` and ``pair_tagged`` and the records' ``record_reserved`` and ``record_tagged`` of the operation queue, ``owed``, ``halves`` and ``round_done`` of the table, and ``slot_busy``, ``read_pending`` and ``wanted_halves`` of the data-array port. The pair and record enables take P3's offer rather than its move, so the late stall stays off them. The table's ``queue_count`` was gated in ``0aa665c`` and taken back in ``0df2e15``. Its enables wait for the issue decision and the P3 stall, and they were the worst gate enables of that synthesis (240.2 ps).

Synthesis
---------

``make synthesis`` ran on 4ab3068 and on 20dfff7, each in a clean copy of its commit. ``scripts/check_clock_gating.py`` read both netlists, and a one-off trace with the clock-tree walk of ``scripts/power_by_register.py`` counted the flops behind each level of gate. The gate enable slacks come from a one-off OpenSTA run on each netlist (slow corner, RVT and LVT Liberty, the project's SDC, ideal clocks and wires).

.. code-block:: text

   4ab3068  RESULT clock_gate_share PASS 99.2% of 46802 flops behind clock gates (limit at least 90%)
   20dfff7  RESULT clock_gate_share PASS 99.2% of 46804 flops behind clock gates (limit at least 90%)

.. list-table::
   :header-rows: 1

   * - Synthesized netlist
     - 4ab3068
     - 20dfff7
   * - Cells
     - 144,759
     - 144,672
   * - Cell area (um2)
     - 30,298.0
     - 30,323.2
   * - Flops on a clock port (check above)
     - 374
     - 374
   * - Flops behind the block gate alone
     - 3,264
     - 1,081
   * - Gates inserted by synthesis
     - 574
     - 671
   * - Worst gate enable slack, ideal clocks (ps)
     - 235.6 (``head_desc``)
     - 267.1 (``head_desc``)
   * - Worst enable slack of the new groups (ps)
     - none
     - 318.9 (``slot_free``)

The ``slot_free`` enables are the slowest of the new groups because they follow the two free-slot encoders. The worst enables of both netlists belong to ``head_desc``, whose logic did not change, and the difference between them comes from ABC's mapping. The 1,081 flops left behind the block gate alone are mainly ``queue_count`` (144), ``store_pending_data`` (64), ``head_bank`` (48) and single-bit vectors of the table, the scheduler and the sequencer with 24 flops each.

Bench
-----

``signoff run signoff/atomic_engine.toml --only lock,design,bench`` gave the same result on each commit as on 4ab3068 (design 14 of 14, bench 7 of 16 items). The log of each of the twelve runs is the same line for line, apart from the simulator's speed. ``signoff run --only gatesim -D results=FOLDER`` on the synthesized netlist of 20dfff7 failed the same nine runs with the same messages as the RTL, from three random starts and from all ones, and passed the other three (ecc, idle, quarter). Its part on the final netlist could not run, since no layout exists. To see that the bench notices a missing write, one event term was removed in turn from six of the new enables in a scratch copy. All six were caught, by an assertion of the operation queue, by wrong data or responses, or by a drain that never ended.

Power
-----

``scripts/check_power_ratios.py`` ran on both synthesized netlists without parasitics. The full-load run fails its throughput budgets on this RTL, so a one-off wrapper kept its activity instead of stopping.

.. code-block:: text

   4ab3068  RESULT power_ratio_quarter FAIL 57.5% of full load (5.958 of 10.366 mW standard cells, TT, nominal RC, no parasitics), limit 40%
   20dfff7  RESULT power_ratio_quarter FAIL 57.9% of full load (6.057 of 10.463 mW standard cells, TT, nominal RC, no parasitics), limit 40%

The synthesized netlist has no clock tree, so the block gate drives its flops and macros directly with a very slow edge, and their clock pins take little power. This netlist cannot show the change. ``scripts/power_by_register.py`` gives 0.098 mW for the clock pins behind the block gate alone on 4ab3068, against 3.0 mW on the routed netlist. The macros' power rose from 2.689 to 3.138 mW at full load for the same reason, since their clock edge became faster.

The gate-level runs of ``scripts/power_by_register.py`` give the share of cycles in which each new gate is open. Weighted by its flops, a group is open in 5.5% of the cycles of the full-load run and 5.3% of the quarter-load run. Applied to the routed figures of the power split record, the 66.9% of the state flops that moved behind groups save about 1.9 mW of clock pins at both loads, and up to 2.1 mW more if the buffers of the block gate's tree that drive them shrink with them. The quarter-load ratio of the routed netlist would then be about 67% with the pins alone and about 65% with the buffers, against 69.6%. This is an extrapolation from the synthesized netlist, not a measurement.

Not checked
-----------

- No placement, clock tree or route was run on the new RTL. The enables were timed with ideal clocks only. A gate copy clocked ahead of its flops loses that time from its enable.
- The coverage and mutant checks of the sign-off command stopped on 20dfff7, because the workload run fails with no mutant on. Its log is the same as on 4ab3068, where they were not run.
- The bound of 40% is still not met. The block gate's tree above the gates, the trunk and the full-load rate remain, as the power split record describes.
