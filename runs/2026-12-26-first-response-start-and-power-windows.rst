First-response start and power windows
======================================

This record covers three corrections to how the testbench measures the engine and a new way for the power-ratio check to take its activity. The RTL is that of ``3374973`` throughout, and no RTL file was changed. Bench figures come from ``signoff run signoff/atomic_engine.toml --only lock,design,bench`` at ``a1403a9``, against the same command at ``3374973``.

First-response start
--------------------

The interface specification starts the first-response interval at the last snoop response, or later at the cycle in which the data array offers the line's data or the mesh stop offers the first operand. The later start applies only where the engine's own request left in time, and the DBIDResp is in time when it leaves no later after the REQ flit and its hand-off than it does from an idle engine. The bench had instead extended the DBIDResp deadline by every cycle in which the oldest waiting request was held in P3 for a reason that the specification allows (its line at the queue limit, no free table entry, a full read queue, too few slots). Those holds are the engine's own, so they no longer move the deadline. Only cycles in which RSP had no credit do, and a line whose DBIDResp waited for an RSP credit is not judged, since the bound holds only while an outbound credit is held.

An idle engine sends the DBIDResp 8 cycles after the REQ flit, or 5 cycles after a hand-off that comes at least 3 cycles later. The bench takes the later of the two, and every run prints the earliest DBIDResp against it, which is 0 cycles in all twelve runs, so the reference is never later than the engine. A first operation of another line now takes two cycles off only if that line was complete no later than the line that is measured. A write-back counts as older than a data-array read only if its line could have retired before the read's line was allocated, which the line's last operand bounds from below.

A flit that waited for a DAT-in credit starts later by every cycle in which the engine held no credit back. Before, only the cycles in which older flits were sent counted, so cycles with the link down or the mesh stop idle by its own choice fell on the engine.

Every run now sorts its misses by cause: over the bound counted from the last input alone, or else after a late DBIDResp, a late data-array read or a DAT-in credit that the engine held back. A miss after a late DBIDResp starts at the cycle in which the DBIDResp was due, and so takes in the whole operand delay, including operands that the bench withholds on purpose. For information, each run also prints its largest value with a start in which a late DBIDResp moves the operand's offer back by its lateness alone: 24 cycles in ``+test=workload`` against the judged 195, 106 against 203 in ``+test=ordering`` and 27 against 1,016 in ``+test=credits``. ``+misses_shown=N`` prints the first N misses of a run.

Response of an early AtomicStore
--------------------------------

The specification counts the response that completes each operation, which for an early AtomicStore is its CompDBIDResp. The bench counted only Comp and CompData in its measured groups, so each early store left a gap. The AtomicStore run group of ``+test=workload`` reads 103 cycles per 100 operations instead of 130, on both seeds.

Results
-------

Misses of the 10-cycle first-response bound, with the largest value of each run:

.. list-table::
   :header-rows: 1

   * - Run
     - Misses before
     - Largest before
     - Misses after
     - Largest after
     - From the last input, late DBIDResp, late read, credit wait
   * - ``workload``
     - 18
     - 52
     - 67
     - 195
     - 11, 56, 0, 0
   * - ``bist``
     - 4
     - 13
     - 4
     - 14
     - 4, 0, 0, 0
   * - ``reset_core``
     - 13
     - 19
     - 21
     - 24
     - 11, 10, 0, 0
   * - ``reset_apb``
     - 3
     - 19
     - 6
     - 22
     - 2, 4, 0, 0
   * - ``reset_both``
     - 17
     - 16
     - 26
     - 21
     - 17, 9, 0, 0
   * - ``snoop``
     - 201
     - 35
     - 212
     - 43
     - 193, 9, 10, 0
   * - ``ordering``
     - 80
     - 21
     - 91
     - 203
     - 80, 9, 2, 0
   * - ``credits``
     - 16
     - 1016
     - 28
     - 1016
     - 10, 17, 0, 1
   * - ``random``
     - 492
     - 50
     - 391
     - 58
     - 333, 27, 31, 0

``idle``, ``quarter`` and ``ecc`` pass before and after (largest 9 cycles). ``+test=workload`` prints ``FIGURE spread_cycles_per_100_ops 149``, ``FIGURE run_cycles_per_100_ops 103`` (130 before) and ``FIGURE snoop_to_response_cycles 185`` (52 before, 31 raw in both). It also misses its full-load window (0.728 requests taken and 0.639 completed a cycle against 0.95, with the queue growing from 75 to 107) and the steadiness of its interleaved window.

The misses are the engine's, by these causes as far as traces of the RTL show them:

- Late DBIDResp. P3 stalls on requests ahead of a new line, chiefly for a head refill (``refill_valid``) and for the conditions of a join (``stall_hit``), hold the new line's request 1 to 3 cycles past the idle latency, because requests leave the ingress queue in order. A trace of ``+test=reset_apb`` shows such stalls every few cycles between cycles 270 and 310, while a request arrives every cycle.
- Late data-array read. The read is issued at allocation, so the same P3 stalls delay it.
- Credit wait. In ``+test=credits`` the engine held back DAT-in credits for two cycles while the operand of line 1aa49517990 was due, and the response came 11 cycles after the cycle in which the operand would have been offered.
- Over the bound from the last input. The single line-buffer port serves evictions first, and a fill waits behind them, so the data array's next line waits with ``da_rdata_ready`` low. In ``+test=bist`` the data of line 2602f5ba6cd, offered at cycle 177, was taken about two cycles later, because the fill ahead of it waited in the fill register behind two evictions. Its response came 11 cycles after the offer. Rows of first operations and dirty snoop data in ``+test=snoop`` wait for the port in the same way.

The full-load window misses its rate in P3 as well. A trace of the RTL over that window (282 to 681 ns of ``+test=workload``), sorted by the stall terms of ``pending_line_table``, gives:

.. list-table::
   :header-rows: 1

   * - Window
     - Cycles
     - P3 moves on
     - Join waits for the descriptor write ring
     - Join waits at the queue limit
     - DBID queue full
   * - ``full_load``
     - 360
     - 239
     - 119
     - 0
     - 2
   * - ``interleaved``
     - 240
     - 150
     - 7
     - 84
     - 0

Each hot line of the full-load mix takes 40 requests, and most of them join before the line streams, which starts only with its first operation. Those joins write the descriptor RAM through the two-entry ring, which drains only in cycles in which neither the walker nor a head refill reads the RAM, so the ring is full in a third of the window's cycles.

Power windows
-------------

``scripts/check_power_ratios.py`` now takes the activity of the windows that the runs print: ``full_load`` of ``+test=workload``, ``quarter`` of ``+test=quarter``, and a new ``idle`` window over the 8,000 drained cycles of ``+test=idle``. Verilator's SAIF writer ignores ``$dumpoff`` and counts the time before a late ``$dumpvars`` as low, so one trace cannot give a window. The script therefore runs each bench run once without a trace to read its window, then twice more on the netlist with a trace from time 0 that stops at each end of the window (``+saif_stop_ns``, in ``tests/power_trace.sv``). The window's activity of each net is the difference of the two traces, and it must be non-negative and cover the window exactly. OpenSTA's ``read_saif`` and ``read_vcd`` take no time range.

On the synthesized netlist of this RTL (``make synthesis``, without wires or clock tree), with ``--failing-runs`` because ``+test=workload`` fails its budgets and the netlist run of ``+test=idle`` misses one first response:

.. code-block:: text

   window full_load from 282 to 681 ns (BENCH FAIL cycle 9411: 7 budgets missed)
   window quarter from 282 to 2320 ns (BENCH PASS)
   window idle from 1706 to 10593 ns (BENCH FAIL cycle 9684: 1 first responses later than 10 cycles)
   workload cells 13.069 mW, macros 2.680 mW, 100.0% of pins annotated
   quarter  cells 6.675 mW, macros 2.698 mW, 100.0% of pins annotated
   idle     cells 0.376 mW, macros 1.289 mW, 100.0% of pins annotated
   RESULT power_ratio_idle PASS 2.9% of full load
   RESULT power_ratio_quarter FAIL 51.1% of full load

The full-load window runs at 0.639 completed operations a cycle, not at the 0.95 that the plan asks of it, so the quarter-load share is measured against a lower full load than intended. ``tests/cases/power_window_mismatch`` holds an end trace from another run, and the check fails on it as it must (``make own-checks-cases``, 11 of 11 caught).

Not run
-------

Coverage and mutants could not run. ``signoff run ... --only lock,design,bench,coverage,mutants`` stops both on the first failing run: "run test=workload of atomic_engine_tb does not pass" for coverage, and "with no mutant on, run test=workload ... does not pass on the RTL as Yosys reads it" for mutants. No survivor test was added. As a stand-in, and not the check's own measure, Verilator's line coverage (``--coverage-line``) of the twelve runs at ``87fa378``, merged with ``verilator_coverage``, reaches 98.4% of the RTL's lines (2,289 of 2,327) and 97.6% of its branches (2,026 of 2,075), the SEC-DED encoder and decoder lowest. The power windows were not measured on a routed netlist with parasitics. The netlist run of ``+test=idle`` misses a first response that the RTL run meets (line 19c8c49625c, DBIDResp one cycle late at cycle 1356), which was not traced further.
