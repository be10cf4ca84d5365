Fill capture, port order and slot return
========================================

This record follows the bench of the integration commit ``97f67aa`` (``signoff run signoff/atomic_engine.toml --only lock,design,bench``). It gives the causes found with private probes, the three RTL changes made for the first-response bound, a race that one of the trials exposed and its fix, and why the full-load window is still short of 0.95. Bench figures come from the sign-off command on the commit named. Figures marked "private" come from a Verilator build of the same bench and RTL with monitor modules bound into the table, the scheduler, the queues and the data-array port, which were not committed.

Fill capture
------------

The data array's read data is captured in one register and written to its slot from there. ``da_rdata_ready`` was registered from the captured state alone, so the register took one line every two cycles. A private count over ``+test=random`` (seed 1) found 1,639 cycles in which the data array offered a line while the captured one was being written, and the offer was refused only for that reason. The register now also takes a line in a cycle in which the captured one is sure to be written: no eviction is decided for that cycle (``evict_next`` of the pipeline) and no first operation can wait for the port (``269d753``). A new assertion in ``data_array_port`` checks that no line is taken over one that has not been written. It fires in ``+test=snoop`` with the condition forced true.

Back-to-back fills then held a spread operation in the issue register at the port, and the first operation of a newly ready line waited behind it. A trace of ``+test=ordering`` (cycles 13773 to 13788) shows three fills in a row while the issue register waited and line 36cdc86dbdb became ready, and its response came 11 cycles after its data. The issue read now also goes ahead of a fill and of snoop data when a line was ready for its first operation in the cycle before (``830d538``), so the fill's turn is still known a cycle ahead. The first-operation condition of ``da_rdata_ready`` takes the held issue register rather than the one last loaded (``cc36986``).

Slot return and the early store answer
--------------------------------------

The response queue records, when an AtomicStore's DBIDResp leaves as CompDBIDResp, a bit by operation slot, and drops the store's Comp at its result. The slot was given back at the pick. A new request could take it, and its DBIDResp clear the bit, while the store still waited at I. The private build of ``cc36986`` without the fix below failed ``+test=random`` seeds 6, 7 and 8 in this way:

.. code-block:: text

   DBIDPUSH 25187 txn9d src22 slot17 early0 late1 store1
   RSP 25189 op5 tgt22 txn9d
   POP 25211 slot17 late_comp0
   RES 25213 txn9d src22 slot17 store1 early0 answered0 comp1
   BENCH FAIL cycle 25215: RSP out opcode 4 for node 22 TxnID 9d matches no open request

The slot is now given back as the operation leaves I (``c70470f``), and the same build runs seeds 1 to 8 without error. The race came with ``c263326``, which added the bit. No committed run met it before.

Full-load window
----------------

The window is unchanged at 0.878 requests taken and 0.792 operations completed a cycle (seed 1) and 0.972 and 0.831 (seed 2). A private count over the seed-1 window (cycles 253 to 613) gives the limits:

.. code-block:: text

   RSP      281 DBIDResp, 47 Comp, 0 CompDBIDResp, 31 idle of 359 cycles
   P3       278 moved, 40 on a full DBID queue, 41 on the descriptor write ring
   issue    280 picked, 30 without result room, 26 waiting for the next line,
            14 on the second bank read of a 32-byte AtomicCompare, 8 with the walker empty
   RAM      122 table writes, 147 walker reads

RSP alone rules the rate out. Taking 0.95 a cycle needs 342 DBIDResps in the window, and the AtomicStore run inside it adds a Comp for each store whose DBIDResp left before the line was checked, 47 here, so 389 flits for 359 cycles. Every store of that run is late, because a line is checked only by its first operation, which waits for its own operand. The descriptor RAM then needs a write and a read for each operation of a third line whose requests arrive while the streaming line and the next line still run, which is the case in most runs of the window.

Three trials were measured and dropped. The walker giving the port to a full write ring whenever it was two words ahead of issue changed nothing in the window, since the walker is one word ahead at a run's rate, and it unsettled the spread window. Giving it to a full ring in every cycle cut late DBIDResps in most runs, but the full-load window then completed 0.631 a cycle. Giving it only while a request for a new line stood behind the stalled join changed no count beyond the spread between seeds. Reaching 0.95 needs fewer Comps in a store run, for example a check of a newly held line by a read of its own before the first operand arrives, and fewer descriptor-RAM operations for a third line. Neither was attempted in this round.

Results
-------

First responses later than 10 cycles, by run:

.. list-table::
   :header-rows: 1

   * - Run
     - ``97f67aa``
     - ``269d753``
     - ``830d538``
     - ``c70470f``
     - ``cc36986``
   * - ``bist``
     - 9
     - 3
     - 4
     - 4
     - 4
   * - ``reset_core``
     - 11
     - 13
     - 11
     - 11
     - 15
   * - ``reset_apb``
     - 10
     - 7
     - 8
     - 8
     - 8
   * - ``reset_both``
     - 19
     - 12
     - 12
     - 12
     - 12
   * - ``snoop``
     - 102
     - 94
     - 79
     - 79
     - 84
   * - ``ordering``
     - 35
     - 33
     - 38
     - 38
     - 30
   * - ``credits``
     - 36
     - 18
     - 22
     - 24
     - 38
   * - ``random`` (seed 1)
     - 279
     - 244
     - 258
     - 258
     - 214
   * - ``workload``
     - 59
     - 33
     - 22
     - 22
     - 22
   * - All nine
     - 560
     - 457
     - 454
     - 456
     - 427
   * - ``random`` seeds 1 to 8 (private)
     - 1,866
     - 1,983
     - 1,867
     - 1,867
     - 1,751
   * - ``FIGURE snoop_to_response_cycles``
     - 213
     - 55
     - 55
     - 55
     - 55

On ``cc36986`` the nine runs sort their misses as 283 from the last input, 90 after a late DBIDResp, 43 after a late read and 11 after a credit wait, against 349, 140, 67 and 4 on ``97f67aa``. A single seed of ``+test=random`` moves by about 40 misses between commits without a change in cause, so the sum over eight seeds is given as well. ``ecc``, ``idle`` and ``quarter`` pass on every commit, and no run shows a scoreboard or assertion error. ``+test=workload`` misses the same five budgets on ``cc36986`` as on ``97f67aa``: both full-load windows (rate and steadiness) and the steadiness of the interleaved window. On ``269d753`` it also missed the steadiness of the spread window, which took 0.500 and completed 0.531 a cycle while its backlog fell from 96 to 79. The window requires the same queue at both ends, so an engine that drains a backlog faster than the window's start assumes fails it. ``830d538`` restores it (0.500 and 0.500, 96 at both ends).

Synthesis (``make synth-report``, ideal wires):

.. list-table::
   :header-rows: 1

   * - Commit
     - Cells
     - Worst setup slack
   * - ``269d753``
     - 147,892
     - met (WNS 0)
   * - ``830d538``
     - 148,267
     - met (WNS 0)
   * - ``cc36986``
     - 148,042 (47,236 flops of type DFFHQNx1, 30,772 um2 with macros)
     - 105.0 ps, from ``clear_slot`` of the line buffer to ``head_desc`` of the table

Not checked
-----------

Coverage and mutants were not run, since the bench still fails. The models of the specification's verification section were not changed for the new port order. The new paths into ``da_rdata_ready`` (``evict_next`` from the pick, the first-ready flops) and into the line-buffer port select were checked only by the synthesis timing report with ideal wires, not after placement.

The ``snoop`` run still has 16 misses after a late read on ``cc36986``. Private counts on ``97f67aa`` put most of its P3 stalls on a full table (1,291 cycles) and a full read queue (419 cycles) while the data array holds write-backs back, which the bench counts as the engine's own hold.
