# Far atomic engine

The far atomic engine executes CHI atomics (AtomicStore, AtomicLoad, AtomicSwap, AtomicCompare) for one home-node slice of a server CPU's last-level cache. It collects each target line from the data array and from the cores that hold it, runs the queued operations on the line in arrival order through one pipeline with SEC-DED correction, answers each requester and writes the line back. It is one flat block, `atomic_engine`, in ASAP7 at 900 MHz with ten SRAM macros.

![Routed layout of d4147f3 after the second detailed-route iteration](runs/layout_routed_second_iteration.png)

The design is **not signed off**. There is still no detailed route without violations. The one full sign-off run, recorded in `runs/signoff.csv`, judged the first detailed-route iteration of `d4147f3` (51,214 router violations) taken to GDS without the ECO, with the configuration of `0ca53a9`: SIGNOFF FAIL, with 17 checks passed (`rtl`, `equiv`, `gatesim`, `bench`, `coverage`, `mutants`, `power` and the layout checks among them) and routing, DRC, LVS, slack, clock slew, electrical, IR and the snoop-to-response goal open (IR now passes on a flow database with the new grid) ([record](runs/2026-12-26-second-route-and-full-sign-off.rst)). Its second iteration (8,513 violations) gave setup -98.7 ps, about 60 ps worse than at global route, and hold -48.2 ps at the fast corner on scan inputs. The flow on `main` now builds the grid with 2 um top straps every 6 um (`c6cc4b3`), lets the repairs swap to SLVT with a 20 ps setup margin before routing (`6a72bac`), and moves each clock leaf to its registers, which the clock slew at the typical corner called for (`bec6c8b`). With these, global route reads -33.5 ps of setup (TNS -1.3 ns) with no overflow, against -65.2 ps without the last two, and the straps show no judged DRC marker in the windows checked ([record](runs/2026-12-26-slvt-and-clock-leaves.rst)). Detailed route of that database left 53,035 violations after its first iteration (60 minutes at 12 threads) and was stopped in its second; on that iteration taken to GDS, 11 clock pins read over 60 ps at the typical corner, against 29 before the leaf moves. An iteration takes one to two hours, so a route to zero violations, the ECO and a full sign-off on it do not fit one session.

## RTL freeze

The RTL is frozen at `cd2247f`. Each later change to it names the report, review row or failing test that calls for it. Its synthesis at the time of the freeze (106,603 cells) gives the outline for 48% utilization that the flow now uses: a die of 322.38 x 161.19 um (51,964 um2) and a core of 320.22 x 159.03 um (50,925 um2) inside a 1.08 um margin, which 17,787 um2 of cells after scan and 6,389 um2 of macros fill to 47.5% (`scripts/check_utilization.py` on the floorplan of `c590bde`). The synthesis that keeps every register (`d4147f3`, 108,632 cells) fills it to 48.7%, within the target's one point (`scripts/check_floorplan.py` in CI on `7b3599b`).

## Targets and results

Figures come from runs on this repository's `main`; each names its commit and run. The block is flat, so its timing is the flat timing. The bench figures come from `signoff run --only lock,design,bench,coverage,mutants` on `33dde72`, whose RTL is the frozen RTL.

| Target | Specification | Measured | Run and commit | Status |
|---|---|---|---|---|
| Operations spread over held lines | at most 200 cycles per 100 | 100 on RTL (seed 1; seeds 2 to 4 held to the same budget); 100 on the synthesized netlist of `bf86a33` | `make mutants` on `b284d0e`; `signoff run --only gatesim` on `bf86a33` | met on RTL and the synthesized netlist |
| Run on one line | at most 100 cycles per 100 | 100 on RTL; 100 on the synthesized netlist of `bf86a33` | same | met on RTL and the synthesized netlist |
| Last snoop response, last half or first operand to first response | at most 10 cycles | 39 in `+test=workload` (39 with seeds 2 to 4 too, on `7935ba9`); the directed snoop and ordering cases, including the ordering run's cases whose last half arrives as dirty snoop data, are within 10 | `signoff run --only lock,design,bench,coverage,mutants` on `ce5f4e4` | open |
| Testbench runs on RTL | all twelve pass | 12 of 12 (16 of 16 items), about 17.5 s of simulation together | `signoff run --only lock,design,bench,coverage,mutants` on `33dde72` | met |
| Mutants caught | 85% overall, 70% in control | 93.3% (28 of 30), 90% in control (18 of 20) | same | met |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | same | met |
| Bench on the netlists | passes on the synthesized and final netlists | 24 of 24 items on the synthesized netlist of `d4147f3` and on its netlist after global placement with the scan chains stitched, from three random starts and from all ones | `signoff run --only gatesim,crossings` on the global-placement database of `d4147f3` | met before the tree |
| Netlist matches the RTL (`rtl`) | every point | passes on the floorplan netlist of `d4147f3` in 500 s, 564 of 85,391 points on 20,000 random cycles and the rest proved; `equiv` passes on its global-placement netlist | `signoff run --only rtl` and `--only structure,equiv` on those databases | met before the tree |
| Cells with scan and BIST | about 50,000 (ceiling 100,000, synthesis at most 150,000) | 108,632 after synthesis of `d4147f3`, 114,533 after placement and 128,819 after the tree, hold repair and global route; 127,578 at global route of `bec6c8b`. Synthesis with ABC's area script gave 119,230 and without its buffering 100,522 ([record](runs/2026-12-26-slvt-and-clock-leaves.rst)) | `make route` on `d4147f3` ([record](runs/2026-12-26-padded-placement-and-detailed-route.rst)) | open |
| Setup at SS, 900 MHz, `func` | slack at least 0 | `d4147f3`: -83.6 ps after the tree (TNS -16.7 ns), -35.0 ps at global route (TNS -4.1 ns), -96.1 ps with extracted wires on the first detailed-route iteration and -98.7 ps on the second (413 endpoints, TNS -10.0 ns, `x_line` to `wl_data`), both taken to GDS without the ECO; the ECO's trial reached -81.1 ps before rerouting. With SLVT in the repairs and the clock leaves moved (`bec6c8b`): -58.0 ps after the tree (TNS -6.0 ns) and -33.5 ps at global route (TNS -1.3 ns), against -79.8 and -65.2 ps on `7984968` ([record](runs/2026-12-26-slvt-and-clock-leaves.rst)). In `shift`, -641.7 ps on 2,234 endpoints from `rst_n` on the first iteration with the constraints of `f00c875`, and met on the second with those of `8f87318` | `signoff run --only slack,electrical,lvs` on the second-iteration database, and the full run on the first ([record](runs/2026-12-26-second-route-and-full-sign-off.rst)) | open |
| Hold at SS and FF | slack at least 0 | `d4147f3`: -9.7 ps at SS and -46.5 ps at FF after the tree, -0.4 ps and -39.2 ps at global route (TNS -0.15 ns at FF), -12.4 ps and -44.9 ps with extracted wires on the first detailed-route iteration and -16.1 ps and -48.2 ps on the second (21 endpoints at FF, scan inputs to the first flop of their chains), both taken to GDS without the ECO; the ECO's trial reached +1.3 ps with 64 hold buffers before rerouting. `bec6c8b` at global route: -65.6 ps at SS and -62.8 ps at FF (TNS -0.78 ns), the worst on `test_scan_in[8]`, whose first flop is clocked 173 ps after the mean arrival | same | open |
| Global-route overflow | none before detailed routing | 0 on `d4147f3` with the padded placement, as on `cd2247f` with the flows of `c590bde`, `3a2f1e6` and `ae11518` | `make route` on `d4147f3` | met |
| Starting utilization | 48% | 48.7% on the 322.38 x 161.19 um die sized from the frozen RTL, with the synthesis of `d4147f3` (47.5% with that of `cd2247f`) | `scripts/check_floorplan.py` in CI on `7b3599b` | met |
| SLVT share | at most 28% of cells | 0% of 128,819 cells (RVT and LVT only) on the netlist of the first detailed-route iteration of `d4147f3`, taken to GDS without the ECO. Since `6a72bac` the repairs may swap to SLVT: 4,822 of 127,588 cells (3.8%) on the global-route database of `bec6c8b`, counted there by an odb query, not by the script | `scripts/check_slvt_share.py` (same run) | met on `d4147f3` |
| Flops behind clock gates | at least 90% | 98.7% of 27,563 flops on the same netlist | `scripts/check_clock_gating.py` (same run) | met |
| Idle power | at most 15% of full load | 12.6% (3.690 of 29.259 mW standard cells, typical corner, extracted parasitics) on the netlist of the first detailed-route iteration of `d4147f3`, taken to GDS without the ECO; 7.2% on its synthesized netlist without wires or tree | `scripts/check_power_ratios.py` (`make own-checks` on that results folder, and on `d4147f3`) | met |
| Quarter-load power | at most 40% of full load | 69.5% (20.332 of 29.259 mW) on the same netlist; 46.4% on the synthesized netlist | same | open |
| No SRAM enabled unless read for used data or written | none | 0 of 43,372 enabled cycles (21,700 writes, 21,672 used reads) over ten macros in `+test=workload` | `scripts/check_sram_enables.py` (same run) | met on RTL |
| Scan shift | every bit through 16 `clk` chains and one `pclk` chain | 17 of 17 chains shift without loss, 27,547 flops, on the netlist of the first detailed-route iteration of `d4147f3`, taken to GDS without the ECO | `scripts/check_scan_chains.py` (`make own-checks` on that results folder) | met before the ECO |
| No control output unknown after reset | none | 0 of 15 on the RTL and on the netlist of the first detailed-route iteration of `d4147f3`, taken to GDS without the ECO | `scripts/check_reset_unknowns.py` (same run) | met before the ECO |
| Static IR drop | at most 2.4% per rail at full load | 1.69% on VDD (11.8 mV) and 2.26% on VSS (15.8 mV) on the first detailed-route iteration of `bec6c8b`, the first flow database with the grid of `c6cc4b3` (2 um top straps every 6 um), taken to GDS without the ECO; 2.53% and 3.48% with the old straps on `d4147f3`. Macro power is as Liberty states it, so these are estimates | `signoff run --only power,ir,clocks` on that database ([record](runs/2026-12-26-slvt-and-clock-leaves.rst)) | met on that database |
| Structure of the final netlist | nothing but what is listed | no tied output, and 180 unread inputs listed under `[[allow]]` field by field; `structure` passes | `signoff run --only structure` on the global-placement database of `d4147f3` | met before the tree |
| BIST on the final netlist | all ten macros pass | 10 of 10 in all four starts of `+test=bist` on the netlist of the first detailed-route iteration of `d4147f3`, taken to GDS without the ECO | `scripts/check_bist_netlist.py` on that database's gate simulation (same run) | met before the ECO |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface specification (`doc/interface.rst`), the design review table (`doc/design_review.rst`, rows 1 to 26, of which 26 is open), both Murphi models (`make model`), the whole RTL with all ten macros behind wrappers, frozen at `cd2247f`, the top-level testbench with its reference model, mutants and coverage in CI, constraints for `func` and `shift`, the flow through global routing on the floorplan sized from the frozen RTL, synthesis that keeps every RTL register under its own name and its undefined start value (`flow/synth.tcl`), so that `rtl` passes on the final netlist, the inputs that the netlist leaves unread (`[[allow]]` in `signoff/atomic_engine.toml`), and the project's own check scripts (`make own-checks`, each shown to fail on its bad input by `make own-checks-cases`).

Written but not yet run to its end: detailed routing (`make route`, run through its second iteration), the ECO (run on the second-iteration database up to its rerouting), the `final` stage on a clean route, and `make signoff`. The `views` stage has run on the first-iteration database.

Open, each listed in `signoff/pending` or below:

- Detailed routing does not yet end. On `d4147f3`, with the macros on the M4 tracks, half the M2 and 40% of the M3 tracks held back at global route and one free site beside every cell, the first iteration left 51,214 violations and the second 8,513, at 59 to 106 minutes an iteration at 12 threads (the longer ones beside sign-off runs). The M2 end-of-line keep-out is still the largest group (10,788 markers on the first iteration, in about 3,600 places spread over the die, none of them on a supply net); its cause is not known. How many iterations the rest needs is not known either, and with two hours to global route a full route does not fit in one working session. `make route-resume` does not help at this size: the router's first three iterations on a loaded snapshot route only unrouted nets, yet each costs as long as a real iteration (5 minutes for every tenth of the die).
- The full sign-off verdict on a clean route is still missing. The one full run, recorded in `runs/signoff.csv`, judged the first-iteration database taken to GDS without the ECO, with the configuration of `0ca53a9`; its misses stand in `signoff/pending` with their figures. `make signoff` has not been run to the end.
- The flow on `main` ran to global route twice this session ([record](runs/2026-12-26-slvt-and-clock-leaves.rst)). With the grid of `c6cc4b3`, the tree repair of `3d63a0c` and the constraints of `8f87318` it read -65.2 ps at global route, so the route was not started. SLVT in the repairs and a 20 ps setup margin before routing (`6a72bac`) and the clock leaves moved to their registers (`bec6c8b`) brought it to -33.5 ps (TNS -1.3 ns) with no overflow, and `make route` on that database left 53,035 violations after its first iteration, when it was stopped. The worst paths at global route now lose about 140 ps to skew between branches of the tree (launch late, capture early). The clock slew at the typical corner (107.6 ps on 29 pins of the second iteration of `d4147f3`, `signoff run --only clocks`) came from leaf buffers that the tree builder left up to 108 um from their registers; with the move, the first route iteration of `bec6c8b` taken to GDS has 11 clock pins over 60 ps at the typical corner (worst `r_slot[1]`, 94.8 ps), read from the `clocks` check's timing run before its audits ended. The new straps show no judged DRC marker in 113 of 561 windows of the global-route database taken to GDS.
- The ECO stage (`make eco`, `flow/eco.tcl`) ran once on the second-iteration database, outside `make` and without `final`, as a trial. With the extraction it read the same worst setup slack as sign-off (-98.7 ps). It repaired 125 slew and 2 capacitance misses with 91 buffers and 50 resized cells, brought setup to -81.1 ps (448 endpoints) with 552 Vt swaps in its ten passes, and hold at the fast corner from -51.0 to +1.3 ps with 64 buffers, in about 15 minutes. Its detailed route then started on the 2,780 changed nets of a database that still had 8,513 violations, and was stopped at the end of the session, so its rerouting is still not exercised on a clean route. Setup on the routed database is about 60 ps worse than at global route, more than the ECO's ten passes recover, so the margin has to come before routing. Under jemalloc its extraction crashed (signal 11 in `odb::orderWires`), so only detailed route runs on jemalloc.
- The hand-off's line address is compared with the request's only by an assertion in simulation, so the netlist leaves `tag_handoff[41:0]` unread. The specification lists that check as a job of `request_ingress`; a check in hardware would change the frozen RTL and is not made.
- Setup after the tree and at global route. On the RTL of `b296240` the worst endpoints are the working line's `wl_data` bits, from `x_segment_read` through the X stage's merge (-77.2 ps at global route); the line buffer's `store_pending_data` follows. The placement repair (`flow/place_repair.tcl`) splits the clock gates to 64 loads and repairs every violating endpoint with the unit gates clocked 100 ps early; after the tree, `flow/balance_clock.tcl` brings the flops' arrivals to 774-820 ps (5th to 99th percentile) and only the worst endpoint is repaired. Global route used to lose about 240 ps against the tree: long nets ran on M2 and M3 (46 and 36 ohm/um) and detoured, and one 37 fF net of the worst path took 213 ps. Resistance-aware layer assignment with the worst tenth of the nets routed first (`8e9590e`) took the same tree from -314.5 to -82.6 ps before repair, for 2.5 times the routing time ([record](runs/2026-12-25-resistance-aware-global-route.rst)). The core reset is off every clock-gate enable since `9c7cb67`. On the frozen RTL the worst endpoints at global route are enables of clock gates that synthesis inserted (-61.7 ps) and `wl_data` (-58.3 ps).
- Hold: repair after the tree runs one pass, which visits each failing endpoint once, with the HB delay cells and at most 8% new cells. On `b296240` the pass took 62 minutes at 8 threads over 5,653 endpoints (hold TNS -98.2 to -3.1 ns, most of it in the first half); the endpoints within the 20 ps margin come last and take buffers without moving the TNS. The repair of `b296240` that was stopped in the previous session was still in that pass. The worst hold endpoints at global route are scan inputs of the line buffer's check-bit store and data inputs of the high line macro.
- Placement density: 0.52 since `c590bde`. At 0.62 the placer left the east fifth of the core empty; a resistance-aware global route of the 0.62 placement of `b296240` had not ended its 30 congestion iterations after 66 minutes at 4 threads and was stopped.
- Cells: 106,603 after synthesis of `cd2247f`, 111,596 after its placement, and 124,943 after the tree, repairs and global route with the flow of `3a2f1e6`, over the ceiling of 100,000. The largest groups of flops are the line buffer's check-bit store (4,096), the operand buffer (2,048), the operation queue's streams and the pending-line table's line and head fields.
- The first response of a newly held line misses its 10-cycle budget in the sustained run (39 cycles): the 32 lines of the spread group each need a slot read and an eviction write on the single line-buffer port, so their first operations issue one every two cycles. Meeting 10 cycles needs a second line-buffer port or halves read and written on their own. The dirty-first case of design review row 23 is fixed (10 cycles at most on seeds 1 to 40) and runs in the ordering run.
- Quarter-load power is 69.5% of full load on the netlist of the first detailed-route iteration of `d4147f3` with extracted parasitics (20.332 of 29.259 mW), against 46.4% on its synthesized netlist, which has no clock tree or wires. Full-load power triples once the tree and the wires are in, and the share that runs at every load grows with it; `scripts/power_by_register.py` has not yet been run on the routed figures. On the synthesized netlist the working line, the line buffer's store, the DAT flit register, the R-stage operand and the operand buffer ran at 45 to 70% of their full-load power, which points at the full-load rate of 0.64 to 0.72 requests a cycle ([record](runs/2026-12-24-sustained-rate.rst)) rather than at idle switching.
- With the core reset off the transmitter's flit gates, the outbound flit data bits are unknown after a power-up reset until the first flit, while their valids are low. The interface specification says nothing of flit bits while the valid is low; the four-state reset check counts only control outputs.
- The RTL half of `scripts/check_reset_unknowns.py` did not run on `main` from the time the pending-line table gained its one-hot assertions until `baec9cd`: Yosys stopped on `$onehot` inside them. The script now reads the RTL without immediate assertions, as synthesis does.
- The synthesized netlist of `6f5d658` failed the sustained run in gate simulation through a DAT-in credit leak in the RTL (design review row 22). The fix is on `main`, and signoff's gate simulation of the synthesized netlist of `bf86a33` passes all twelve runs. Why the bench's random stimulus differed between the RTL and netlist builds of `6f5d658` was not found.
- Every run ends by checking that each inbound channel's four credits come back and that both links go down with every credit returned. The sustained run holds seeds 2 to 4 to its budgets and the random run covers seeds 1 to 8, but the three figures come from seed 1 alone.
- A run on one line whose operands reach the banks one a cycle, each just in time, took 122 to 130 cycles per 100 operations on RTL, with bubbles before 16- and 32-byte compares (seen by a bench probe on `0b6c797`). The specification sets no budget for this case and the bench has no check for it.
- With a random start state, assertions inside the RTL fire in the first clock cycle, before the core reset synchronizer has been cleared by a clock edge; the bench passes from the simulator's default start.
- Two mutants of 30 survive on `33dde72`, and two of 20 in the control draw. An egress regfile's read enable held on is seen only by `scripts/check_sram_enables.py` at the macro pins, since mutant runs drop the wrappers' assertions. The BIST fail status never set cannot be reached while the macro models never read a wrong value, and signoff forbids the bench to reach inside the design to force one. The REQ term of the receive buffers' `any_holding` is now caught: the interface specification says that RX_STOP rises only once the inbound capture registers and flit buffers are empty (`82885d9`, the receiver's behaviour since the freeze), and the credits run (`48a00b1`) takes the receive link to STOP with four REQ flits held and reads STATUS. With that term held at 0 the bench failed (`BENCH FAIL cycle 5739: STATUS.RX_STOP reads 1 with the receive link in STOP and 4 REQ flits held`, `signoff run --only lock,design,bench` with the mutation applied by hand), and it passes on the RTL. The RSP term stays uncaught: an RSP flit leaves its capture register within a cycle or two, long before the link reaches STOP, so no port sequence holds one there. Binding a monitor to the macro models, as a way to see the egress read enable at the bench, fails signoff's design check (`bench/inside`) like a hierarchical reference. In the sustained run both egress regfiles take no write, because every CompData takes the direct path, so `scripts/check_sram_enables.py` sees no egress read there; it caught the egress read enable held on only through the extra reads of an empty macro. The data-array port's free-slot flag held at 1 differs only when all 64 line-buffer slots are taken, which the engine never does (design review row 26, `+test=ordering +all_slots`, a listed miss outside the twelve runs). The snoop-data slot compare and the table's head write for joins to drained lines are now caught by new cases of the snoop and ordering runs. The late-operand check's limit of 8 cycles for a 32-byte AtomicCompare is derived from the stages the specification gives, not stated there.
- The ordering run's one-at-a-time join case gives each table entry only one to three joins to a just-drained queue; most of its joined requests join behind an operation still queued or through the stream buffer.

## Building

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Debian's `libjemalloc2` for detailed route (`make route` fails without it), and `rumur` for the models. `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI; it runs `make -j2 ci`, so that the mutant runs and the flow run side by side |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the scan chains stitched (`make global-place`), and on its database (`3_3_place_gp.odb`) the macro and supply checks of `flow/check_placed.tcl`, `scripts/check_floorplan.py` and `signoff run --early` |
| `make bench` | lock, design rules and the twelve bench runs |
| `make synth-report` | synthesis and the worst setup paths with ideal wires |
| `make place` | synthesis, floorplan and placement with setup repair after the resizer (`flow/place_repair.tcl`) under `build/flow` |
| `make cts`, `make global-route`, `make route`, `make eco`, `make final`, `make views` | clock tree, global routing (failing on any overflow), detailed routing, the ECO on the routed database (`flow/eco.tcl`), fill and GDS, and the hand-off views |
| `make route-resume` | continues a detailed route that was cut off, from the newest database that the router wrote after an iteration (`drt_iterN.odb` in the results folder); the router keeps the routed nets in its first three iterations and repairs from the fourth, and pin access is redone (`flow/resume_route.tcl`). Those three iterations cost as long as real ones on this design, so a resume only pays on a small one |
| `signoff run signoff/atomic_engine.toml -D results=FOLDER --out OUT` | sign-off of a flow run whose results lie in another folder |
| `make endpoint-report` | every violating endpoint after the tree and after global route; `scripts/endpoint_groups.py` groups them by register |
| `make cts-trial TRIAL=name TRIAL_CTS_ARGS=...` | a clock tree on the placed database without repair, with the spread of clock arrivals (`scripts/clock_arrivals.py`) |
| `make signoff` | everything to GDS and views from a clean checkout, every sign-off check in both modes, and the own checks (outside CI, hours) |
| `make check-floorplan-placed` | `scripts/check_floorplan.py` on the legal placement (`3_place.odb`), with the check that no cell lies in the keep-out, which the global placement of CI cannot show; `make signoff` runs it |
| `make own-checks` | the project's own checks on a results folder: scan shift, reset unknowns, power ratios, clock-gate share, SLVT share, starting utilization, SRAM enables, BIST on the final netlist |
| `make own-checks-cases` | each own check on its bad input in `tests/cases`, which it must fail |
| `make model` | both Murphi models (outside CI) |

Each flow stage reruns when the content of its inputs changes, so `build/` can be kept between sessions. The thread count (`NUM_CORES`, 8) is one of those inputs, since runs repeat exactly only at a fixed count: giving another count on the command line reruns the flow from synthesis. `scripts/power_by_register.py` splits the standard-cell power of the last `scripts/check_power_ratios.py` run by register group. CI aims at 20 minutes. A clean clone of `bec6c8b` passed `.ci/run` with an empty `HOME` in 1,046 s, beside the flow's tree stage and a sign-off timing audit, and one of `6a72bac` in 1,283 s beside placement and two sign-off runs. A clean clone of `f933055` passed `.ci/run` with an empty `HOME` in 1,063 s and one of `8f87318` in 1,015 s, with no flow run beside them but a sign-off audit. A clean clone of `2b7bba1` passed in 1,230 s, beside a sign-off run and the own checks, and one of `7b3599b` in 1,148 s beside a clock-tree run and a gate simulation (load 4 to 7 on 15 cores). Earlier measurements follow: a clean clone of `6a7fbab` took 1,561 s on a machine with no other flow run. A clean clone of `5f6c0b1` passed `.ci/run` with an empty `HOME` and `CORES=4` for the sign-off runs in 2,401 s, beside other flow runs that held the load at 15 to 20. Synthesis took 9.2 minutes, the floorplan 3.2, global placement 21.1 (20.4 of them in `3_3_place_gp`) and the checks on its database 6.4, of which the early sign-off run took 5.8. The mutant run took 11.2 minutes beside synthesis. 
