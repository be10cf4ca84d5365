Integrated RTL to global route
==============================

This run took commit ``6f5d658`` through synthesis, floorplan, placement, clock tree and global route (``make synth-report``, then ``make global-route``, 07:30 to 08:54 on 2026-12-24, 8 threads). Against the run of ``2026-12-24-lvt-clock-tree.rst`` it adds the day's RTL work (the DAT-in snoop-data register and the response queue's direct result path, the pipelined operation queue and pending-line table, the issue scheduler's registered candidate) and one flow change: adders are mapped by ABC instead of the kit's FAx1 and HAxp5 cells. The issue scheduler's last commit (``25eaab3``) and the testbench additions came to ``main`` after this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL of ``d8e68f6`` (flow of ``73d60ab``)
     - This run
   * - ideal-wire setup WNS after synthesis
     - -74 ps
     - 0 ps (-134 ps with the kit's adder cells, same RTL)
   * - cells after synthesis
     - 115,269
     - 119,536
   * - setup WNS / TNS after detailed placement
     - -361 ps / -660 ns
     - -199 ps / -175 ns
   * - setup WNS / TNS after the tree and repair, slow corner
     - -487 ps / -1,133 ns
     - -304 ps / -510 ns
   * - hold WNS after the tree, slow / fast corner
     - -135 ps / -96 ps
     - -151 ps / -143 ps
   * - setup WNS / TNS at global route, slow corner
     - -529 ps / -1,441 ns
     - -429 ps / -699 ns
   * - hold WNS at global route, slow / fast corner
     - -127 ps / -111 ps
     - -140 ps / -124 ps
   * - global-route overflow, usage
     - 0, 30.9%
     - 0, 31.3% (M2 44.0%, M3 45.1%)
   * - cells after the tree
     - 132,123
     - 132,334
   * - clock-tree stage
     - 48 min
     - 15 min

After placement the worst paths end in the line buffer's ``store_pending_data`` (-199 ps). After the tree, ``make endpoint-report`` (placement parasitics) counts 5,594 failing setup endpoints, 296 of them enables of clock gates that synthesis inserted. The worst of those serve the pending-line table's head descriptors, one gate for each line's 51 bits (``_204995_/ENA`` -348 ps), whose load enables come late from the issue and refill logic. The worst register and macro groups:

.. code-block:: text

   -285.2      6 u_pending_line_table.p3_slot
   -281.0      8 u_operation_queue.u_bank0.u_macro/addr_in
   -273.1      6 u_execution_pipeline.u_line_buffer.u_high_half.u_macro/addr_in
   -257.6      1 u_operation_queue.u_bank0.u_macro/we_in
   -247.3     64 u_execution_pipeline.u_line_buffer.read_check
   -227.3      8 u_operation_queue.u_descriptors.u_macro/addr_in
   -226.7    274 u_operation_queue.intake_beat
   -224.0   1216 u_pending_line_table.head_desc

Hold misses (6,494 endpoints at the fast corner, worst -163 ps) are in the APB registers, the BIST paths of the egress regfiles and the response queue's pointers, on branches the tree clocked later than their neighbours; hold repair again stopped at its bound of 1% of the cells. Global-route parasitics put setup 125 ps below the placement estimate.

The synthesized netlist of this commit fails the sustained run in gate simulation (``signoff run --only gatesim``, synthesized part: spread 184 and run 244 cycles per 100 operations, no data error), while the RTL gives 100 and 100. The other eleven runs pass on the netlist. Netlists of the single branches place the difference in the DAT-in and response-queue changes (their netlist alone gives spread 147 and snoop-to-response 27 against 100 and 39 on the RTL). It was traced afterwards to an RTL fault that the bench's seed 1 does not reach on RTL: the DAT-in receive channel lost a credit whenever its two outputs took a flit in one cycle (design review row 22, fixed in ``28c633f``). Detailed routing was not started, since setup misses by hundreds of ps.
