Quarter-load power of the first route iteration by clock-tree level
===================================================================

On the first detailed-route iteration of ``bec6c8b``, taken to GDS, quarter-load power is 69.6% of full load against the bound of 40%. This record splits the standard-cell power of that netlist at full and quarter load by clock-tree level and by register group, finds the part that does not fall with the load, and estimates what each fix would bring. No RTL or flow setting was changed.

Measurement
-----------

``scripts/check_power_ratios.py`` ran on the netlist of that database (``6_final.v``) with the sign-off command's typical-corner extraction of the same database (``--spef``), at two threads:

.. code-block:: text

   workload cells 29.414 mW, macros 35.626 mW, 99.5% of pins annotated
   quarter  cells 20.466 mW, macros 35.781 mW, 99.5% of pins annotated
   idle     cells 3.872 mW, macros 6.471 mW, 99.5% of pins annotated
   RESULT power_ratio_idle PASS 13.2% of full load (3.872 of 29.414 mW standard cells, TT, nominal RC with SPEF), limit 15%
   RESULT power_ratio_quarter FAIL 69.6% of full load (20.466 of 29.414 mW standard cells, TT, nominal RC with SPEF), limit 40%

The same check had read 69.5% and 12.6% on the first route iteration of ``d4147f3``. ``scripts/power_by_register.py``, extended for this record, then reported the power of every instance in the three runs. It traces the clock trees from ``clk`` and ``pclk`` through buffers and clock gates. A gate under the block gate is a unit gate when it is a ``clock_gate`` instance or a split copy of one, and an enable gate when synthesis made it from a register's load enable. The gates hanging on the ungated trunk are the port gates. Each clock buffer and gate counts at its level together with the net that it drives. The clock-pin power of each flop comes from a second power pass in which its data pins keep their time high but have no toggles, and the rest of the flop, leakage included, counts as data.

The sign-off command's own power of this database, with its own activity from the sustained run, comes to 29.5 mW of standard cells when its instance table is summed by the same levels, and the clock buffers and gates of every level agree with the table below within 0.04 mW.

Clock tree
----------

The block gate sits three buffers below ``clk``. All but two of the gates under it hang 15 to 19 buffers deep, and the trunk to the ungated flops is up to 30 buffers long (read with a one-off trace of the same netlist).

.. list-table::
   :header-rows: 1

   * - Level
     - Gates
     - Buffers (dummy loads among them)
     - Flops clocked from it
   * - ``clk`` trunk, ungated
     - block gate and 55 port gates
     - 216 (36)
     - 275
   * - Port gate trees
     - 55
     - 745 (308)
     - 3,005
   * - Block gate tree
     - 1
     - 1,177 (309)
     - 2,973, and 15 macro clock pins
   * - Unit gate trees
     - 162
     - 1,430 (507)
     - 6,065
   * - Enable gate trees
     - 426
     - 3,535 (1,153)
     - 15,154
   * - ``pclk`` tree
     - none
     - 16 (7)
     - 91

Power by level
--------------

The first three columns are the whole runs that the check uses. The last three are windows of the same runs, described under the full-load rate below.

.. list-table::
   :header-rows: 1

   * - Level (mW)
     - Full
     - Quarter
     - Ratio
     - Full, mix window
     - Quarter, steady window
     - Ratio
   * - ``clk`` trunk
     - 1.438
     - 1.438
     - 100%
     - 1.438
     - 1.438
     - 100%
   * - Block gate and its tree
     - 6.917
     - 6.949
     - 100%
     - 7.323
     - 7.323
     - 100%
   * - Clock pins of ungated flops
     - 0.296
     - 0.297
     - 100%
     - 0.297
     - 0.298
     - 100%
   * - Clock pins behind the block gate alone
     - 2.995
     - 3.067
     - 102%
     - 3.194
     - 3.234
     - 101%
   * - Port gates and their trees
     - 1.079
     - 0.448
     - 42%
     - 1.307
     - 0.492
     - 38%
   * - Unit gates and their trees
     - 1.302
     - 0.539
     - 41%
     - 1.561
     - 0.601
     - 38%
   * - Enable gates and their trees
     - 1.308
     - 0.689
     - 53%
     - 1.613
     - 0.758
     - 47%
   * - Clock pins behind port, unit and enable gates
     - 2.444
     - 1.000
     - 41%
     - 3.004
     - 1.120
     - 37%
   * - ``pclk`` tree and its clock pins
     - 0.022
     - 0.022
     - 100%
     - 0.022
     - 0.022
     - 100%
   * - Data (logic, flop data, all flop leakage)
     - 11.614
     - 6.018
     - 52%
     - 14.283
     - 6.785
     - 48%
   * - Standard cells
     - 29.416
     - 20.467
     - 69.6%
     - 34.043
     - 22.070
     - 64.8%

The script's table for the whole runs gives the internal, switching and leakage parts of each level. Switching power is the wire and pin load of each driver, 11.2 mW of the 29.4 mW at full load:

.. code-block:: text

   level                                           full mW  quarter  share    idle       full int/sw/leak    quarter int/sw/leak
   clk trunk, ungated                                1.438    1.438   100%   1.438      0.951/0.486/0.001      0.951/0.486/0.001
   port gates and their trees                        1.079    0.448    42%   0.034      0.653/0.423/0.004      0.274/0.169/0.004
   block gate and its tree                           6.917    6.949   100%   1.050      4.037/2.876/0.003      4.056/2.890/0.003
   unit gates and their trees                        1.302    0.539    41%   0.034      0.776/0.518/0.007      0.332/0.199/0.008
   enable gates and their trees                      1.308    0.689    53%   0.080      0.792/0.496/0.021      0.442/0.226/0.021
   pclk tree                                         0.011    0.011   100%   0.011      0.006/0.005/0.000      0.006/0.005/0.000
   clock pins of ungated flops                       0.296    0.297   101%   0.301      0.296/0.000/0.000      0.297/0.000/0.000
   clock pins behind port gates                      0.724    0.288    40%   0.009      0.724/0.000/0.000      0.288/0.000/0.000
   clock pins behind the block gate alone            2.995    3.067   102%   0.466      2.995/0.000/0.000      3.067/0.000/0.000
   clock pins behind unit gates                      0.878    0.338    39%   0.013      0.878/0.000/0.000      0.338/0.000/0.000
   clock pins behind enable gates                    0.842    0.374    44%   0.027      0.842/0.000/0.000      0.374/0.000/0.000
   clock pins on pclk                                0.011    0.011   102%   0.011      0.011/0.000/0.000      0.011/0.000/0.000
   data: logic, flop data and all flop leakage      11.614    6.018    52%   0.398      5.105/6.420/0.089      2.566/3.359/0.093

The buffers of the trees that run in every cycle split as follows (whole runs):

.. code-block:: text

   tree, buffers driving                                       count  full mW  quarter  share
   clk trunk, gates                                              107    0.811    0.811   100%
   clk trunk, flops                                               73    0.572    0.572   100%
   block gate tree, flops                                        453    3.346    3.362   100%
   block gate tree, gates                                        415    3.034    3.048   100%
   block gate tree, nothing (dummy loads)                        309    0.535    0.537   100%

What does not fall with the load
--------------------------------

About 12.3 mW (11.7 mW over the whole runs) runs in every cycle at both loads: the trunk, the block gate's tree and the clock pins of the flops behind the block gate alone. That is 36% of full-load power in the mix window, and by itself it holds quarter load above 40% whatever the rest does. It has four causes.

The block gate is open in 94% of cycles at full load and 95% at quarter load over the whole runs, and in every cycle of both windows. Its wake is any unit with work (the specification, section Clock gating). At one request every four cycles each line spends tens of cycles in its snoop round and queue, so some unit always has work, and the block gate closes only when the engine drains. It saves power at idle (open in 14% of the idle run) but never at partial load.

The block gate's tree is 1,177 buffers and takes 6.9 mW, 24% of full-load power. Of these buffers, 415 (3.0 mW) drive only gates. The flow splits each gate into copies of at most 64 loads and places each copy among its flops (``flow/split_gates.tcl``), so the tree above the gates must reach every corner of the die. The tree builder also balances the gates against the flops that ``clk_core`` drives directly, which puts the gates 15 to 19 buffers deep. Another 453 buffers (3.3 mW) drive those directly clocked flops, and 309 dummy loads add 0.5 mW.

The 2,973 flops behind the block gate alone are the state bits of the slots and lines. Their clock pins take 3.0 mW at both loads, although each bit changes only when its slot or line is written. Synthesis left them ungated for two reasons. 2,321 have a synchronous reset, which the specification keeps off the unit gates (section Resets). The other 652 have an enable per bit or per slot, too narrow for a gate, or none (``bank_of``, 256 flops without reset, one enable each):

.. code-block:: text

   group                                                       full mW  quarter  share    idle pins full  quarter
   u_execution_pipeline.u_line_buffer.bad_flags[]                0.561    0.547    97%   0.083     0.533    0.535
   u_operation_queue.bank_of[]                                   0.354    0.328    93%   0.042     0.254    0.267
   u_operation_queue.slot_free[]                                 0.300    0.291    97%   0.042     0.256    0.267
   u_operation_queue.present[]                                   0.294    0.284    97%   0.041     0.260    0.267
   u_pending_line_table.owed[]                                   0.262    0.261   100%   0.040     0.260    0.260
   u_data_array_port.wanted_halves[]                             0.147    0.140    95%   0.022     0.132    0.133

The ungated trunk takes 1.4 mW. Of its 180 buffers that drive a load, 101 drive exactly one (the same one-off trace), which is delay added to match the latency of the gated branches.

Below the gates, power falls with the work. The gated trees and their flops' clock pins fall to 37 to 47% in the windows, against a request ratio of 35%. The pipeline's unit gates are open in 69% of cycles in the mix window and 25% at quarter load, which is the request rate in each. Data falls to 48%. Its part that stays at quarter load comes from registers whose input logic moves while they are not loaded (the DAT flit register, the operand buffer, ``bank_kept``, ``r_operand``, ``read_check``), and from a few enables that are open more often at quarter load than at full load because they follow a free stage or a candidate on offer rather than the work:

.. code-block:: text

   gate                                                       copies  on full  quarter     idle  tree mW  quarter  pins mW  quarter  share
   _182441_ u_issue_scheduler.iss_cand_desc[]                      1      56%      75%       0%    0.033    0.044    0.022    0.030   133%
   _182442_ u_issue_scheduler.iss_slot[]                           1      62%      77%       1%    0.019    0.023    0.008    0.011   125%
   _182456_ u_operation_queue.walk_end[]                           1      66%      93%      14%    0.014    0.020    0.006    0.008   141%
   _182515_ u_pending_line_table.p3_target[]                       1      15%      22%       1%    0.008    0.012    0.006    0.009   152%

These enables cost 0.2 mW together and do not decide the ratio.

Full-load rate
--------------

The check takes each run whole, with the engine's start, the drains, the two measured groups and the credit returns. The sustained run takes 5,806 requests in 10,170 cycles (0.571 a cycle) and the quarter run 730 in 3,249 (0.225), so the quarter run does 39% of the work of the full run rather than 25%. To see the engine at steady load, two windows were measured with a copy of the testbench that stops a run at a given time and counts the REQ flits taken. The activity of a window is the difference of the activity files of two runs stopped at its ends. The mix window of the first seed (cycles 400 to 1,700) took 921 requests (0.708 a cycle), which is the rate that the stalls of the pending-line table's last stage allow (record "Request rate of the sustained run"). The steady window of the quarter run (cycles 400 to 2,800) took 600 (0.250). These windows give 64.8% (22.070 of 34.043 mW). The full-load window that the architecture plan defines (runs on one hot line, taking and completing at least 0.95 operations a cycle) does not exist in the testbench. Its run group takes its 64 requests before it executes them.

Fixes and their expected effect
-------------------------------

Take the standard-cell power as P = F + E r, with r the requests taken per cycle. The two windows give F = 15.5 mW and E = 26.1 mW per request a cycle. Full load at r = 1 and quarter load at r = 0.25 then meet the bound when F + 0.25 E is at most 0.4 (F + E), that is when F is at most 0.25 E, or 6.5 mW. Of today's F, 12.3 mW is the trunk, the block gate's tree and the flops behind it alone, 2.7 mW is data and 0.5 mW is the gated trees.

The estimates below move a part of F into E and assume that the part is clocked in a share of cycles equal to the request rate, as the pipeline's unit gates are. They assume that power scales linearly with the rate, and they do not model the lower energy of an operation in a run, where the working line is forwarded.

.. list-table::
   :header-rows: 1

   * - Change
     - F (mW)
     - E (mW)
     - Ratio at r = 0.708
     - Ratio at r = 1
     - Rate for 40%
   * - None
     - 15.5
     - 26.1
     - 64.8% (measured)
     - 53.0%
     - above 1
   * - State bits behind gates (6.7 mW of clock pins and their 453 buffers)
     - 8.8
     - 32.9
     - 53.1%
     - 40.9%
     - 1.03
   * - Gates placed high (3.8 mW of buffers and dummy loads above them)
     - 11.8
     - 29.9
     - 58.4%
     - 46.2%
     - 1.22
   * - Both
     - 5.0
     - 36.6
     - 45.8%
     - 34.1%
     - 0.83

The fixes, in order of effect:

1. Put the slot and line state bits behind unit gates whose enables follow their writes. Group the bits by slot range (for example 16 slots a gate) and enable each group when one of its slots is written or the core reset is asserted. The reset reaches the gates through its deep buffer tree, so each enable must come from a flop next to its gate, computed one cycle early as for the block gate. The bits without a reset (``bank_of``, ``wanted_halves``, ``head_bank``) need only the write.
2. Place the gates high in the tree. The gate copies of one register group are placed together near the root of their flops, and the tree builder builds the tree below each gate, so that the tree above the gates is short and the distribution runs only while a gate is open. The split to 64 loads among the flops was made because a gate over hundreds of flops is clocked hundreds of picoseconds before them and its enable loses that time. The early enable from a flop next to each gate keeps that timing when the gate sits high.
3. Raise the full-load rate and measure it in the window that the architecture plan defines. The mix runs at 0.708 a cycle because the table's last stage stalls. With both changes above, the bound holds from about 0.83 requests a cycle, and at 0.708 it reads about 46%. Without them, even one request a cycle gives 53%.
4. Load the registers named above only when they take work, and drive the enables of ``iss_cand_desc``, ``iss_slot``, ``walk_end`` and ``p3_target`` from the work rather than a free stage. This is worth about 1 mW of the data part of F.
5. Shorter trees above the gates also shorten the trunk, whose delay chains balance the latency of the gated branches (about 0.6 mW in single-load buffers).

The block gate itself cannot help partial load, since some unit has work in every cycle at one request every four cycles. It stays for idle power.

Not checked
-----------

- The windows come from a testbench copy and an activity difference made for this record, which are not in the repository. The check itself still takes the whole runs.
- All figures are at the typical corner with extracted parasitics of a route that still has 53,035 router violations. The macros' power is what their Liberty states. That Liberty charges every clock edge whether or not the macro is enabled, so macro power follows the block gate (35.6 mW at full and 35.8 mW at quarter load) and is outside the standard-cell ratio.
- The clock-pin share of a flop comes from a power pass without data toggles, and its Liberty power depends on the pin states, which keep their share of time as in the run. The clock pin of each gate is counted at the gate's own level. The net from the ``clk`` port to the first trunk buffer has no driving cell and is not counted, here or in the check.
- The fix estimates are extrapolations of two measured points. None of the fixes was built.
