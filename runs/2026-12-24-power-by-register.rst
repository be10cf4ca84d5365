Power of each register group at full, quarter and idle load
===========================================================

This breakdown explains why quarter-load power is about 60% of full load against the bound of 40%. It was made on the netlist that synthesis gave for the RTL of commit ``d8e68f6`` with logic mapped to RVT and LVT (branch of the flow settings, commit ``fde3214``), from the activity of the sustained, quarter-load and idle bench runs, at the typical corner without parasitics and without a clock tree. ``scripts/check_power_ratios.py`` on that netlist gave:

.. code-block:: text

   workload cells 11.448 mW, macros 2.910 mW, 100.0% of pins annotated
   quarter  cells 6.938 mW, macros 2.908 mW, 100.0% of pins annotated
   idle     cells 0.696 mW, macros 2.877 mW, 100.0% of pins annotated
   RESULT power_ratio_idle PASS 6.1% of full load (0.696 of 11.448 mW standard cells, TT, nominal RC, no parasitics), limit 15%
   RESULT power_ratio_quarter FAIL 60.6% of full load (6.938 of 11.448 mW standard cells, TT, nominal RC, no parasitics), limit 40%

The RVT-only netlist had given 5.8% and 59.7%, so LVT logic changes the ratios little. ``scripts/power_by_register.py`` then reported each instance's power in the three runs and counted every logic cell with the first register, clock gate or macro that it feeds. The groups with the most quarter-load power:

.. code-block:: text

   group                                                       full mW  quarter  share    idle
   u_issue_scheduler.issue_raw[]                                 0.320    0.664   207%   0.015
   u_execution_pipeline.r_operand[]                              0.749    0.613    82%   0.008
   u_execution_pipeline.u_line_buffer.g_store[]                  0.839    0.558    67%   0.069
   u_data_array_port.da_wdata[]                                  0.777    0.447    58%   0.007
   u_execution_pipeline.wl_data[]                                0.818    0.378    46%   0.011
   u_operation_queue.opbuf_data[][]                              0.383    0.309    81%   0.004
   u_execution_pipeline.u_line_buffer.store_pending_data[]       0.396    0.229    58%   0.006
   u_response_queue.dat_out_flit[]                               0.360    0.215    60%   0.002
   u_chi_receiver.u_dat.u_fifo                                   0.396    0.202    51%   0.028
   u_execution_pipeline.u_line_buffer.read_check[]               0.088    0.108   123%   0.003
   u_issue_scheduler.iss_desc[]                                  0.092    0.101   110%   0.004
   u_pending_line_table.head_slot[]                              0.082    0.088   108%   0.001

Two causes stand out. First, most groups sit at 45 to 60% of their full-load power, close to the ratio of the work done: the quarter run offers 0.25 requests a cycle, while the sustained run reaches only about 0.56 a cycle over its length, against the one a cycle that the 40% bound assumes (the specification's power budget derives it). Second, a few groups burn as much or more at quarter load as at full load: the issue register ``issue_raw`` (256 bits, clocked every cycle, with its wide select in front), the R-stage operand, the check bits read from the store, the issue descriptor and the table's head slots. Their inputs change while nothing is issued, and the registers take them every cycle.

What would meet the bound: a sustained rate near one operation a cycle (the run and allocation stalls of the sustained run), and registers that load, and selects whose inputs change, only when an operation is issued. Neither is done yet; quarter-load power stays open in ``signoff/pending``.
