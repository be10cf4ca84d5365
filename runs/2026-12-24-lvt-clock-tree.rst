LVT logic, LVT clock tree and split clock gates
===============================================

This run took the RTL of commit ``d8e68f6`` through synthesis, floorplan, placement, clock tree and global route with the flow settings of commit ``73d60ab`` (``make global-route``, 05:13 to 07:05 on 2026-12-24, 8 threads): logic mapped to RVT and LVT with RVT flops, an LVT clock tree, and every clock gate below the block gate split to at most 64 loads before the tree (125 copies added to 493 gates). The clock-tree trials that chose these settings are in ``2026-12-24-clock-tree-trials.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier run (RVT logic, ``6bef886``)
     - This run
   * - ideal-wire setup WNS after synthesis
     - -243 ps (RTL of ``d8e68f6``)
     - -74 ps (41 endpoints)
   * - setup WNS / TNS after detailed placement
     - -442 ps / -843 ns
     - -361 ps / -660 ns
   * - setup WNS / TNS after the tree and repair, slow corner
     - -633 ps / -1,828 ns
     - -487 ps / -1,133 ns
   * - hold WNS after the tree, slow / fast corner
     - -217 ps / -151 ps
     - -135 ps / -96 ps
   * - setup WNS / TNS at global route, slow corner
     - -688 ps / -2,072 ns
     - -529 ps / -1,441 ns
   * - hold WNS at global route, slow / fast corner
     - -212 ps / -139 ps
     - -127 ps / -111 ps
   * - global-route overflow, usage
     - 0, 30.1%
     - 0, 30.9% (M2 44.9%, M3 47.1%)
   * - cells after the tree
     - 133,036
     - 132,123
   * - clock-tree stage
     - 53 min
     - 48 min (repair hook 13 min)

Registers are now clocked about 675 ps after the ``clk`` pin (990 ps before) and the clock gates about 480 ps, so a gate's enable check loses about 190 ps plus the gate's 80 ps setup time. The block gate itself is clocked at 103 ps. Hold repair still reached its bound of 1% of the cells (1,369 buffers). After the tree, ``make endpoint-report`` counted 8,066 failing setup endpoints and 7,551 hold endpoints at the fast corner. The worst setup groups:

.. code-block:: text

   -497.1      1 _195877_/ENA                 (clock gate that synthesis inserted; enable from the issue scheduler's stream state)
   -474.7      8 u_operation_queue.u_bank1.u_macro/addr_in
   -443.8      1 u_operation_queue.u_bank1.u_macro/we_in
   -410.6      8 u_operation_queue.u_descriptors.u_macro/addr_in
   -390.0      6 u_execution_pipeline.u_line_buffer.u_high_half.u_macro/addr_in
   -380.7     38 u_issue_scheduler.iss_desc
   -378.2    256 u_pending_line_table.head_slot
   -377.9    256 u_operation_queue.walk_onehot
   -370.6    256 u_issue_scheduler.issue_raw
   -367.1     64 u_execution_pipeline.u_line_buffer.store_pending_data
   -362.6      6 u_data_array_port.slot_pick
   -339.5    512 u_execution_pipeline.u_line_buffer.slot_bad

The worst hold endpoints (-136 to -100 ps) are flops on the ungated ``clk`` branch: the FIFO pointers and credit flops of the CHI receiver and transmitter, the APB registers' scan inputs and the BIST controller. The leaf buffers of that branch drive clusters spread over the die (``clkbuf_leaf_35_clk_regs`` alone takes 144 ps at the fast corner), so these flops are clocked up to 160 ps after their neighbours on the gated branches.

Next: the RTL paths above (the macro address, enable and write-enable inputs of the operation queue and line buffer, the scheduler's pick and select, the enables of the inserted gates), and smaller leaf clusters on the ungated branch. Detailed routing was not started, since setup misses by hundreds of ps.
