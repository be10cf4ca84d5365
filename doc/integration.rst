Far atomic engine integration
=============================

The far atomic engine is one flat block, ``atomic_engine``, that you place once in every home-node slice of the last-level cache. It faces the data array on its north edge, the mesh stop on its south edge, the tag pipeline on its west edge and APB and test on its east edge. It is built in ASAP7 for a 900 MHz core clock, holds ten SRAM macros and takes its supply from the slice's bumps on M9.

The block is not signed off. The views that exist were built from the first detailed-route iteration of ``bec6c8b``, taken to GDS without the ECO, which still holds 53,035 router violations (record "The new grid in the flow, SLVT in the repairs and the clock leaves"). Every routed figure below comes from that database or from those of ``d4147f3``. The RTL has grown since with the second version of the operand path and a pending-line count of 24. It synthesizes to 144,796 cells against 108,632 for ``d4147f3`` (specification, section Size, at ``4d1d89c``), and the specification expects the core to grow from 320 x 159 um to about 371 x 186 um. The outline, pin positions, bump landings, timing, power and IR figures of this guide will therefore all change with the next routed database, and you should take them as the shape of the hand-off rather than its final values.

Views
-----

``make views`` writes the views into ``build/views`` from the flow's final database (``6_final.odb`` with its SPEF and GDS). ``make views VIEWS_RESULTS=FOLDER`` takes another results folder as it stands. Each timing session loads one corner only, because a model written with several corners loaded takes the slow clock-to-output times. The sessions can run side by side under ``make -j`` at about 3 GB each.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``atomic_engine.gds``
     - The final GDS with fill, as sign-off reads it. Top cell ``atomic_engine``.
   * - ``atomic_engine.lef``
     - Abstract. Every layer that the block uses is an obstruction over the whole die, except that the keep-out is open on M1 to M7 and the via layers up to V7. M8 and M9 stay blocked over the keep-out, because the block's grid passes over it. ``VDD`` and ``VSS`` are pins on M9 only, made of the pieces of each rail's M9 straps that lie across its bump landings. Signal pins sit on the die edge, on M5 north and south and on M4 east and west.
   * - ``atomic_engine_func_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing models of ``func`` at SS, TT and FF. They are written with propagated clocks, without source latency and without port loads, so the block's insertion delay is inside every arc and your own latency and loads apply. There is no model of ``shift``, which is handed off as its constraints alone.
   * - ``atomic_engine.v``
     - Netlist for timing, without physical-only cells.
   * - ``atomic_engine_power.v``
     - Netlist for LVS, with every cell and its ``VDD`` and ``VSS`` connections. The macros' Liberty has no supply pins, so a tool that links against Liberty leaves the macro supply pins open, although the text connects them.
   * - ``atomic_engine.spef``
     - Parasitics of the final database. ASAP7 has one set of extraction rules, so one SPEF serves every corner.
   * - ``atomic_engine_func.sdc``, ``atomic_engine_shift.sdc``
     - The block's constraints of each mode as the slow session read them, with the budgets resolved against this layout's registers.
   * - ``atomic_engine_pins.csv``
     - The pin order of this database, in the format of ``doc/pin_order.csv`` (see Pins).
   * - ``atomic_engine_scan_chains.csv``
     - Every scan flop by chain, clock and position.
   * - ``reports/atomic_engine_MODE_CORNER.txt``
     - The mean clock arrival of ``clk`` and ``pclk`` and the worst setup and hold path at each interface's inputs and outputs.

Before it ends, ``make views`` reads every view back. The netlist with its SDC and SPEF must give the worst port slacks of the model session to within 1 ps. The abstract is read into an empty database with the technology LEF, its supply pins must be on M9 only, and nothing may reach into the keep-out below M8. The three models, wrapped in a top of their own, must give setup slack at the outputs that rises from SS to TT to FF, and the slow model must give the flat clock-to-output time of the worst output of each interface to within 2 ps. The netlist with supply pins must link with the database's cell and port counts, and the shift SDC must read. A KLayout script checks that the GDS draws nothing on M1 to M7 or V1 to V7 inside the keep-out and has M8 and M9 over it. On the first detailed-route iteration of ``bec6c8b`` every one of these checks passed (``e2d28da``), and the slow model gave the flat clock-to-output times to 0.1 ps, for example 1,110.8 ps to ``da_wdata[138]`` without derate or load.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Drives
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - the core, every macro, scan chains 0 to 15
   * - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns
     - APB, scan chain 16

The two clocks are asynchronous. Every crossing between them goes through the block's own synchronizers and is bounded to one core period, so the slice may drive them from unrelated sources. The block is timed with 35 ps of setup and 8 ps of hold uncertainty on both clocks, 5% OCV on cells and nets, and 10% on the macros, which have only a typical timing view.

The clock tree of ``clk`` is inside the block. Its insertion delay is the mean clock arrival at the block's registers, which was 669.8 ps at SS at global route of ``bec6c8b`` and 723 ps on the first detailed-route iteration of ``d4147f3`` (records "The new grid in the flow, SLVT in the repairs and the clock leaves" and "Second detailed route and the first full sign-off run"). The views write the arrival for each clock and corner into their reports, but the figures of the ``bec6c8b`` views run were not recorded, and the ``pclk`` insertion delay has not been recorded for any database. The models carry the insertion delay in their arcs (798 ps from ``clk`` to ``mesh_rsp_out_flit[0]`` in the slow model and 458 ps in the fast one on the first detailed-route iteration of ``d4147f3``, views stage of ``a911f1e``, with the 5 fF port load that the models no longer count). Balance your tree so that the block's registers are clocked with your own, which means that ``clk`` must reach the block's pin earlier than your registers by the insertion delay.

Port timing
-----------

Every port is registered inside the block, and no path runs from an input to an output within a cycle. Each budget is the time that the slice may spend outside the block. For an input it runs from the clock edge at the block's registers to the data at the pin, and for an output from the pin to your capturing register, its setup included. Both count from the mean clock arrival at the block's registers, not from the ``clk`` pin. The minimum delays are 0, so an input must not change before the clock edge at the block's registers, and an output can change from that edge on. The block was timed with a ``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - ``func`` budget, in and out
     - ``shift`` budget
     - Left inside the block in ``func``
   * - Data array
     - ``da_*``
     - ``clk``
     - 390 ps
     - 5 ns
     - 686 ps
   * - Tag pipeline
     - ``tag_*``
     - ``clk``
     - 445 ps
     - 5 ns
     - 631 ps
   * - Mesh stop
     - ``mesh_*``
     - ``clk``
     - 500 ps
     - 5 ns
     - 576 ps
   * - Scan chains 0 to 15
     - ``test_scan_in[15:0]``, ``test_scan_out[15:0]``
     - ``clk``
     - 390 ps
     - 5 ns
     - 686 ps
   * - APB and scan chain 16
     - ``apb_*``, ``test_scan_in[16]``, ``test_scan_out[16]``
     - ``pclk``
     - 5 ns
     - 5 ns
     - 4.965 ns
   * - Scan enable
     - ``test_scan_en``
     - ``clk``
     - held at 0
     - 5 ns
     - not applicable
   * - Resets
     - ``rst_n``, ``presetn``
     - none
     - at most 1.111 ns from the pin, no hold check
     - the same
     - not applicable

The last column is the period less the budget and the setup uncertainty (specification, section Clocks and modes). ``test_mode`` is held by case analysis in each mode and has no budget, and ``test_scan_en`` is held at 0 in ``func``, so you hold both at 0 in function. In ``shift``, ``test_scan_en`` is timed against ``clk``, which clocks every clock gate and chains 0 to 15. The SE pins of chain 16 are held at 1 in ``shift`` instead, so the enable is not timed at that chain's flops.

One hold miss concerns you directly. The first flop of scan chain 8 is clocked later than the mean arrival that its input's budget counts from (173 ps later at global route of ``bec6c8b``), so the path from ``test_scan_in[8]`` missed hold by 65.6 ps at SS there, and by 48.2 ps at FF on the second detailed-route iteration of ``d4147f3``. The ECO's hold repair took that kind of miss to +1.3 ps in its trial on ``d4147f3``, but has not run on a finished route.

Resets
------

Both resets are active low, asserted asynchronously and released through a two-stage synchronizer in their own clock domain. In ``test_mode`` the synchronizers are bypassed, so the pins drive the resets directly.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Reset
     - Minimum low
     - What it does alone
   * - ``rst_n``
     - 40 ns (36 ``clk`` and 4 ``pclk`` cycles)
     - Clears every ``clk`` register that has a reset. While it is low and for two ``clk`` cycles after its release, both CHI links are in STOP, no credit or flit is sent, and every ``ready`` and ``valid`` output of the data-array and tag ports is low. Every pending line, queued operation, credit and unsent response is forgotten, and a running BIST stops with BIST_DONE low. STATUS.CORE_RESET reads 1, and an APB access to a core register answers at once with ``apb_pslverr``. The ``pclk`` registers keep their values, STATUS.PAIR_ERROR included. The transmit link requests activation at the third rising edge of ``clk`` after ``rst_n`` rises if CTRL.LINK_UP is 1, and credits are granted afresh. It is the slice reset, so your mesh stop link layer, tag pipeline and data array must be reset with it, and the data array must drop the reads that it owes.
   * - ``presetn``
     - 40 ns (4 ``pclk`` cycles)
     - Returns the APB registers to their reset values and abandons a core register access in flight. ``apb_pready`` is low while it is asserted. The core carries on with its traffic, counters and any running BIST. CTRL reads LINK_UP 1 and NODE_ID and CORE_BASE 0, but the core keeps its own copy of the identifiers, so traffic carries on with the programmed ones. Write them again before the links next stop, since the core takes CTRL's values whenever the receive link is in STOP and either the transmit link is in STOP or the engine is idle (interface specification, APB).

The minimum length lets a reset pass the synchronizer on each side of every crossing and one more ``pclk`` cycle of handshake (specification, section Resets). The block resets correctly with either reset alone, with both together and with overlapping resets. The testbench runs ``reset_core``, ``reset_apb`` and ``reset_both`` check this and passed on the frozen RTL (``33dde72``), and on the RTL of ``4ab3068`` they stop only on the first-response bound (see What is open).

Pins
----

``doc/pin_order.csv`` is generated by ``scripts/pin_order.py`` from the final database (``6_final.def``, or another DEF given with ``--def``) and must not be edited. The script checks every pin against the placement that ``flow/pins.tcl`` recorded and fails on any difference. The committed file comes from the legal placement of the frozen RTL (``35fb86f``), since no route of the current die exists yet. Pins are placed with the floorplan and do not move after it. The die is 379.08 x 189.54 um with its origin at the south-west corner, and the file holds 2,586 signal pins, all where ``flow/pins.tcl`` put them. ``make pin-order PIN_ORDER_SOURCE="the final route of COMMIT"`` writes it again from the final database.

The file opens with comment lines (``#``) that name its source, followed by one row for each pin, then the bump landings, then the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Column
     - Meaning
   * - ``group``
     - ``data_array``, ``mesh_stop``, ``tag_pipeline``, ``apb``, ``test`` or ``clock_reset`` for a pin, ``bump_landing`` for a landing and ``keepout`` for the keep-out
   * - ``name``
     - the port and bit, the rail (``VDD``, ``VSS``) of a landing, or ``thermal_sensor_process_monitor``
   * - ``direction``
     - ``input`` or ``output``, and ``inout`` for a landing
   * - ``edge``
     - ``north``, ``east``, ``south`` or ``west``, empty for a landing, ``north-east`` for the keep-out
   * - ``order``
     - position along the edge, counted west to east on the north and south edges and south to north on the east and west edges, or the landing's index within its rail
   * - ``layer``
     - the pin layer, ``M9`` for a landing, and ``M1 to M7`` for the keep-out, which is free on those layers
   * - ``x_um``, ``y_um``
     - centre in um
   * - ``width_um``, ``height_um``
     - size in um

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 70

   * - Edge
     - Pins
     - Layer
     - Order
   * - North
     - 1,190
     - M5
     - Data array from x = 33.0 to 326.0 um, the read and write bit of each data bit side by side in word order, with the addresses and handshakes between words 3 and 4 (x = 175.8 to 182.9 um). The edge east of x = 359.1 um lies on the keep-out.
   * - South
     - 1,090
     - M5
     - Mesh stop across the whole edge, west to east ``rx`` link, REQ in, RSP in, SNP out, DAT in, then ``clk`` and ``rst_n`` at the centre (x = 189.4 and 189.6 um), then DAT out, RSP out and the ``tx`` link. Each flit bus is followed by its ``flitv`` and ``lcrdv``.
   * - West
     - 183
     - M4
     - Tag pipeline from y = 77.3 to 112.2 um, south to north the hand-off with ``tag_valid`` and ``tag_ready``, then the release.
   * - East
     - 123
     - M4
     - South to north ``test_mode``, ``test_scan_en`` and the scan inputs and outputs chain by chain (y = 1.0 to 151.8 um), then APB (y = 152.0 to 168.1 um), then ``presetn`` and ``pclk`` (y = 168.3 and 168.5 um). Every east pin lies south of the keep-out.

Bump landings and IR drop
-------------------------

The block takes both rails from bumps on one 50 um grid, on which VDD and VSS alternate. Each landing is a 20 um square on the M9 straps, centred at (12.5 + 50i, 12.5 + 50j) um from the block's south-west corner, where a site counts when its centre lies on the die. On the die of the frozen RTL that gives 16 VDD landings (i + j even) and 16 VSS landings in four rows, at y = 12.5, 62.5, 112.5 and 162.5 um. You must place the block so that these centres fall on your bump sites of the same rail. Below the landings, M9 runs north to south and M8 east to west, with 2 um straps every 6 um for each rail since ``c6cc4b3``, so that every landing covers three straps of its own rail. M5 to M7 step down to the cell rails and the macros' M4 supply pins.

The requirement sets the static drop at 3% per rail at 1.25 times full-load power, which is 2.4% at full load since static drop scales with current. Sign-off takes the M9 straps under each landing as ideal sources, so its figure is the block's drop alone, from the landings down. In a hierarchy the limit is shared between the levels, because the drop from the bump to the landing in the slice adds to the block's drop.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop at full load
     - At 1.25 times full load
     - Left of 3% for the slice
   * - VDD
     - 1.69% (11.8 mV)
     - 2.11%
     - 0.89%
   * - VSS
     - 2.26% (15.8 mV)
     - 2.83%
     - 0.17%

The first column was measured by ``signoff run --only power,ir,clocks`` on the first detailed-route iteration of ``bec6c8b`` (record "The new grid in the flow, SLVT in the repairs and the clock leaves"), and the other two are derived from it here. That die was 322.38 x 161.19 um, with 11 VDD and 10 VSS landings as the sources. Sign-off now takes the 16 and 16 landings of the current die, and no drop has been measured with them yet. The block was held to the whole 3% at its own level, so it leaves the slice almost nothing on VSS. Your drop from the bump to the landings must fit into the last column, or the split between the levels must be agreed and the block's limit tightened to match. The figures rest on macro power taken from typical-only models and from the assumptions below, so they are estimates, and they will move with the larger RTL and die.

Keep-out
--------

The north-east corner of the block holds a 20 x 20 um keep-out, at (359.08, 169.54) to (379.08, 189.54) um on the die of the frozen RTL. You place the slice's thermal sensor and process monitor there, on the same grid in every slice. The block has no cells, pins or metal on M1 to M7 inside it, and you may use those layers and the vias between them for the sensor's cells and wiring. M8 and M9 over the keep-out carry the block's supply grid and are obstructions in the abstract, so you must not route or place anything on them there. The abstract offers no supply pin over the keep-out, so you bring the sensor's supply in on M7 or below, from outside the block. The nearest block pins stop at x = 326.0 um on the north edge and y = 168.5 um on the east edge, so the sensor's wiring can leave over the north and east edges.

Scan
----

The block uses full scan with 17 chains. Chains 0 to 15 are clocked by ``clk`` and chain 16 by ``pclk``. Every flop except the synchronizer stages is a scan flop, and no chain ends on a synchronizer. The ``clk`` flops are cut into 16 bands of equal count by height, and each chain runs west along the top of its band and back east, so that it starts and ends near its pins on the east edge. Each scan flop takes SI and drives QN, so the value inverts at every flop. ``atomic_engine_scan_chains.csv`` gives the order, and the netlist gives the polarity.

.. list-table::
   :header-rows: 1

   * - Port
     - In ``func``
     - In ``shift``
   * - ``test_mode``
     - 0
     - 1, the reset synchronizers are bypassed and the pins drive the resets
   * - ``test_scan_en``
     - 0
     - 1, shift through the chains, and every clock gate is open
   * - ``test_scan_in[16:0]``, ``test_scan_out[16:0]``
     - timed, not used
     - chain data, 0 to 15 on ``clk`` and 16 on ``pclk``, both at 10 ns

Shift is timed at 10 ns on both clocks, with every clock gate passing its clock, so the scan paths into every SI pin and the paths from ``test_scan_en`` to every clock gate and to every flop of chains 0 to 15 are checked for setup and hold. Only ``func`` and ``shift`` are constrained, so the block has no constraints of its own for a capture cycle. On the first detailed-route iteration of ``d4147f3``, ``scripts/check_scan_chains.py`` shifted all 17 chains without loss through 27,547 flops (``make own-checks`` on that results folder, ``6a7cd4e``). The RTL with the operand path has 46,768 flops before scan (specification, section Size, at ``4d1d89c``), so the chains will be about 70% longer.

Memory BIST
-----------

The BIST controller runs March C- with a solid and then a checkerboard background on each of the ten macros in turn. You run it over APB:

1. Take both links to STOP. Bring the receive link down from the mesh stop, then clear CTRL.LINK_UP.
2. Read STATUS until RX_STOP, TX_STOP and IDLE are all 1. IDLE also waits for every data-array read that the engine still owes.
3. Write 1 to BIST_CTRL.START.
4. Read STATUS until BIST_BUSY is 0 or BIST_DONE is 1. BIST_DONE 1 means that the run ended, and BIST_REFUSED 1 means that the start was refused, because a link was not in STOP or the engine was not idle.
5. Read BIST_FAIL. Bit k is 1 when macro k read a wrong value.
6. Set CTRL.LINK_UP again. Every macro's contents are lost and the engine starts empty.

A full run is 24,320 accesses and takes under 40,000 ``clk`` cycles by the specification. In the ``bist`` run of ``make bench`` on the RTL of ``4ab3068``, STATUS read BIST_DONE 24,717 ``clk`` cycles after the start, polled every 50 ``pclk`` cycles, with BIST_FAIL 0. On the netlist of the first detailed-route iteration of ``d4147f3``, ``scripts/check_bist_netlist.py`` found all ten macros passing from all four start states (same run). A core reset stops a running BIST with BIST_DONE low. While the BIST runs, the engine holds the receive link in ACTIVATE, so your mesh stop can raise ``mesh_rx_linkactivereq`` at any time and gets the acknowledge and credits once the BIST has ended.

.. list-table::
   :header-rows: 1

   * - BIST_FAIL bit
     - Macro
     - Holds
   * - 0, 1
     - ``fakeram7_64x256``
     - line buffer, bytes 0 to 31 and 32 to 63
   * - 2, 3
     - ``fakeram_256x64``
     - operand banks 0 and 1
   * - 4
     - ``fakeram_256x64``
     - descriptors and queue links
   * - 5
     - ``fakeregfile_64x64``
     - sharer vectors
   * - 6, 7
     - ``fakeregfile_64x64``
     - ingress queue
   * - 8, 9
     - ``fakeregfile_64x64``
     - egress queue of old values

Power
-----

The loads are the testbench's sustained run (``+test=workload``), its quarter-load run (``+test=quarter``, one request every four cycles) and its idle run (``+test=idle``). The figures below were measured by ``scripts/check_power_ratios.py`` on the netlist of the first detailed-route iteration of ``bec6c8b``, at the typical corner with extracted parasitics (record "Quarter-load power of the first route iteration by clock-tree level", ``c0a0a43``). They come from a route with 53,035 violations and from the RTL before the operand path.

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells
     - Macros (estimate)
     - Cells against full load
     - Limit
   * - Full (whole sustained run, 0.571 requests a cycle)
     - 29.414 mW
     - 35.626 mW
     - 100%
     -
   * - Quarter (whole run, 0.225 requests a cycle)
     - 20.466 mW
     - 35.781 mW
     - 69.6%
     - 40%
   * - Idle
     - 3.872 mW
     - 6.471 mW
     - 13.2%
     - 15%

The macro column is what the macros' typical-only Liberty gives, which charges every clock edge whether or not the macro is enabled, so it is an estimate and follows the block gate rather than the accesses. The specification's IR budget and the sign-off configuration (``[power] macro_mw``) instead take each macro at one access per cycle as 3.0 mW for a 64x256, 1.5 mW for a 256x64 and 1.0 mW for a 64x64, which is 15.5 mW for the ten. The sign-off power at 1.25 times full load, macros included, was 81.6 mW in the full sign-off run on the first detailed-route iteration of ``d4147f3`` (configuration of ``0ca53a9``), also an estimate. Quarter-load power misses its limit, mostly because the block gate's tree and the state bits behind it run in every cycle at both loads (same record). Power of the RTL with the operand path has not been measured.

Before you accept the block
---------------------------

The interface specification (Far atomic engine interface) states three things that the slice must give and that the block cannot check:

- Operands must arrive 6 to 38 ``clk`` cycles after their DBIDResp (section Operand delay). The range is derived for an eight-by-eight mesh, and you must confirm it for the slice. A longer range still executes correctly, at a lower rate, and a larger engine would be needed to keep the rate.
- The tag pipeline sends exactly one hand-off for each atomic request, in request order, and the slice leaves a handed-off line alone until its release (section What the slice guarantees).
- The data array completes a write before any later read of the same location (section Data array).

What is open
------------

The design is not signed off, and no full sign-off run has covered the current RTL. The last layout, of ``10f1088``, was routed with no violation and taken through the ECO of ``fc6ad80`` (run record "First clean detailed route, the ECO and sign-off of the layout of 10f1088"). Its sign-off runs of the layout, deck and timing checks leave these misses, which stand in ``signoff/pending`` and the README:

- Setup at SS in ``func`` is -95.3 ps (206 endpoints, TNS -4.1 ns) after the ECO. Hold and setup in ``shift`` are met at every corner.
- Slew is over its limit on 250 pins at SS, and capacitance on 3 pins.
- Power and IR drop cannot be measured, since sign-off takes its activity from the sustained run, which misses its budgets on the final netlist as on the RTL.
- Quarter-load power was 69.6% of full load against 40% on the routed netlist of ``bec6c8b`` (see Power), and it has not been measured since.
- The RTL passes 3 of the testbench's 12 runs. The sustained run completes 0.838 operations a cycle against 0.95 in its full-load window, and nine runs exceed the first-response bound of 10 cycles (55 cycles in the sustained run).
- The cell count is 184,041 after the ECO of ``10f1088`` against the ceiling of 100,000, and the current RTL synthesizes to 139,399 cells.
- The RTL after ``10f1088`` (the stream switch, the line-buffer halves and synthesis without ABC's buffers) has been placed but not routed.
