First synthesis and placement
=============================

This run took the complete RTL through synthesis, floorplan and placement for the first time (``make place`` from 19:10 to 19:48 on 2026-12-23, 8 threads). Its RTL equals commit ``f364a91``, except that the change to ``rtl/apb_registers.sv`` in that commit may not have been in the working tree when synthesis read it. The change adds a few gates to the APB slave and moves no figure below.

Synthesis
---------

Yosys gave 121,411 cells with 23,094 um2 of Liberty area, macros included, and about 26,000 flip-flops, of which 98.7% are behind clock gates (152 gates from the RTL and 347 inserted by synthesis). The estimate was about 50,000 cells. Quick per-unit syntheses of the same RTL gave:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - operation_queue
     - 24,576
   * - pending_line_table
     - 19,003
   * - execution_pipeline with line_buffer
     - 23,600 to 28,500
   * - issue_scheduler
     - 6,705
   * - data_array_port
     - 5,109
   * - response_queue
     - 4,991
   * - chi_receiver
     - 4,164
   * - snoop_sequencer
     - 3,332
   * - request_ingress
     - 2,560
   * - chi_transmitter
     - 1,468

The pending-line count was left at the planned 32. Moving it to 24 saves about 2,400 cells, far less than the excess, which comes from flip-flop queues and wide selects in the operation queue and the table.

Floorplan and placement
-----------------------

The die is 325.08 x 162.54 um, sized for 48% starting utilization from the synthesized area (48.7% reported). ``scripts/check_floorplan.py`` passed every item: utilization, the empty north-east keep-out, pin sides, macro orientation and facing, 16 ``clk`` chains of 1,616 or 1,617 flops and one ``pclk`` chain of 80, and routing layers. ``flow/check_placed.tcl`` found every macro placed inside the core and both supply nets connected.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
   * - global placement
     - -657.9
     - -4,743
   * - detailed placement
     - -668.9
     - -4,887

The worst path after detailed placement, from the flow's report ``3_5_place_dp_timing.rpt``:

.. code-block:: text

   Startpoint: u_pending_line_table.p3_match[22]$_DFFE_PP_
   Endpoint: u_operation_queue.stream[17][12]$_DFFE_PP_
   u_operation_queue.stream[17][12]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1013.10 1681.96 -668.86 (VIOLATED)

Slack is at the slow corner with the 5% derates, 10% on the macros, 35 ps of setup uncertainty and the scan flops in. Other failing paths seen in the flow's reports of this and the previous run start at the operation queue's slot free list (about 1.7 ns), run from the pending-line table's match stage to its head link (about 30 logic levels), and from the check-bit store through the syndrome to the ECC counters. These need pipelining in the RTL. The target for this stage was -56 ps, so it is missed.

Not run: clock tree, routing, hold repair, IR and power.
