# Far atomic engine

The far atomic engine executes CHI atomics (AtomicStore, AtomicLoad, AtomicSwap, AtomicCompare) for one home-node slice of a server CPU's last-level cache. It collects each target line from the data array and from the cores that hold it, runs the queued operations on the line in arrival order through one pipeline with SEC-DED correction, answers each requester and writes the line back. It is one flat block, `atomic_engine`, in ASAP7 at 900 MHz with ten SRAM macros. The specification (`doc/specification.rst`), the interface specification (`doc/interface.rst`), the design review (`doc/design_review.rst`) and the integration guide for the top-level owner (`doc/integration.rst`) describe it. `runs/runs.csv` lists the runs that decided something, each with a short record beside it.

![Global route of the mended RTL (10f1088) on the 379.08 x 189.54 um die, drawn by scripts/layout_picture.py from the database of the run in runs/2026-12-27-layout-of-the-mended-rtl.rst](runs/layout_global_route_10f1088.png)

The design is **not signed off**. The RTL of this commit passes 3 of the testbench's 12 runs: it meets the run and spread budgets, but misses the full-load rate, the 10-cycle first-response bound and one of the stream cases added for the design bugs below, so signoff's coverage and mutant checks cannot run either. It has not been taken through detailed routing. The layout of the mended RTL (`10f1088`) reached global route with no overflow, -69.3 ps of setup at SS and -2.5 ps of hold at SS and -1.7 ps at FF ([record](runs/2026-12-27-layout-of-the-mended-rtl.rst)), and its database is the one that the next detailed route starts from; that of `4ddf93c` read -42.1 ps ([record](runs/2026-12-27-loop-lift-and-global-route-of-4ddf93c.rst)). The last routed databases are of the RTL before the operand path was redesigned (`d4147f3` and `bec6c8b`); their sign-off misses stand in `signoff/pending` as they were measured.

## RTL freeze

The RTL is frozen again at `35fb86f`, after the operand path was redesigned (head pairs, a pool of 49 pairs and bank records, so that the run and spread budgets hold for every operation type and size) and after the last batch of changes of the first full pass: 24 pending lines, the hand-off check with `STATUS.PAIR_ERROR`, outbound data held at 0 between transfers, a write-back that waits for its own line's read, state flops gated by groups, the early AtomicStore answer, the next line in the stream buffer and the order at the line-buffer port. Each later change to the RTL names the report, review row or failing test that calls for it. The outline is sized from the synthesis of the operand path for 48% utilization after scan: a die of 379.08 x 189.54 um (71,851 um2) and a core of 376.92 x 187.38 um (70,627 um2) inside a 1.08 um margin. The synthesis of the frozen RTL (147,857 cells, and 27,953 um2 of cells after 47,225 flops are swapped for scan) fills it to 48.6% with the 6,389 um2 of macros, within the target's one point (`scripts/check_floorplan.py` reads 48.7% on the global placement of CI on `2592e4f`). The die is larger than the goal of 51,965 um2, which was set with the outline of 32 lines before the operand path was redesigned, so that goal stands in `signoff/pending`.

Changes after the freeze, each named by its report: seven timing changes from placement reports (`fc57342`, `6151a1c`, `f1be792`, `4666047`, `1206384`, `ff7f4f0`, `955166a`), each of which leaves all twelve bench runs the same cycle for cycle ([record](runs/2026-12-27-rtl-timing-at-placement.rst)), and an eighth from the tree of `4ddf93c` (`5ea4bb6`, the DBID queue's entry gates, the same cycle for cycle); the refill hold of the table for late DBIDResps (`eae08b4`) and the RTL assertions waiting for the first core reset (`9e18cc4`) ([record](runs/2026-12-27-late-dbidresp-and-rsp.rst)); and the mends of four design bugs found on the layout, each with its case in the testbench that fails on `4ddf93c` ([record](runs/2026-12-27-design-bug-mends.rst)): the receive link held in ACTIVATE during a BIST (`af63cf0`), the core's own copy of NODE_ID and CORE_BASE (`5439dd5`), the stream given up by a line that cannot issue (`16c048d`), and first operations oldest first with fills and snoop data let through first (`564de48`, `55320ce`). The shift mode's constraints now time every clock gate and scan pin (`a12e59b`), and sign-off's IR sources are the current die's landings (`3dbbf1d`). The outline is unchanged, and the synthesis of `10f1088` gives 149,372 cells.

## Targets and results

Each figure names its run and commit. The block is flat, so its timing is the flat timing.

| Target | Specification | Measured | Run and commit | Status |
|---|---|---|---|---|
| Operations spread over held lines | at most 200 cycles per 100, every type and size | 149, the largest over six groups covering each type and size | `signoff run --only lock,design,bench` on `10f1088` | met on RTL |
| Run on one line | at most 100 cycles per 100, every type and size | 100 in all six groups, AtomicStore included; runs of 56 beside two lines that hold operations without their next operand take 77, 72 and 75 cycles against the 70 that the test allows | same ([record](runs/2026-12-27-design-bug-mends.rst)) | open (stream case) |
| Full load | at least 0.95 operations a cycle taken and completed, queue equal at both ends | 0.838 taken and completed (seed 1); 0.972 taken and 0.831 completed with no steady part (seed 2) | same | open |
| Last snoop response to first response | at most 10 cycles on every line | 55 in `+test=workload` (31 counted from the last input alone); nine of twelve runs have 500 late lines (bist 2, credits 23, ordering 36, random 137, reset_apb 4, reset_both 5, reset_core 18, snoop 252 with its two new cases, workload 23) | same | open |
| Testbench runs on RTL | all twelve pass | 3 of 12 (`ecc`, `idle`, `quarter`); the cases of the BIST link, the identifiers and the stalled stream pass, the slow-run stream case and the first-response cases do not | same | open |
| Mutants caught | 85% overall, 70% in control | cannot run while `+test=workload` fails; 93.3% and 90% on `33dde72`, before the operand path | `make mutants` on `16a29de` | open |
| Coverage | 90% of lines and branches | cannot run while a bench run fails | same | open |
| No control output unknown after reset | none | 0 of 15 on the RTL | `scripts/check_reset_unknowns.py --rtl` on `3cddffe` | met on RTL |
| Cells with scan and BIST | about 50,000 (ceiling 100,000, synthesis at most 150,000) | 149,372 after synthesis of `10f1088`; 183,764 at its global route | `make place` and `make global-route` on `10f1088` ([record](runs/2026-12-27-layout-of-the-mended-rtl.rst)) | open |
| Die area (goal) | at most 51,965 um2 | 71,851 um2 (379.08 x 189.54 um) | `flow/config.mk` on `9bc14de` | open |
| Starting utilization | 48% | 48.9% on the floorplan of `10f1088` with its synthesis | `flow/floorplan.tcl` on `10f1088` ([record](runs/2026-12-27-layout-of-the-mended-rtl.rst)) | met |
| Setup at SS, `func` | slack at least 0 | -69.3 ps (TNS -13.2 ns) after the global-route stage of `10f1088`, -121.7 ps after its tree and -112.2 ps after its placement with ideal clocks; -42.1 ps at global route of `4ddf93c` | `make place-endpoints`, `make cts`, `make global-route` on `10f1088` ([record](runs/2026-12-27-layout-of-the-mended-rtl.rst)) and on `4ddf93c` ([record](runs/2026-12-27-loop-lift-and-global-route-of-4ddf93c.rst)) | open |
| Hold at SS and FF | slack at least 0 | -2.5 ps at SS and -1.7 ps at FF after the global-route stage of `10f1088`; scan inputs at least 113.9 ps at SS and 41.4 ps at FF after its tree | same | open |
| Setup and hold in `shift` | slack at least 0, every scan and clock-gate test pin timed | since `a12e59b` shift times 146,438 of 146,446 endpoints (3,077 before, with `test_scan_en` held at 1); on the placement of `4ddf93c` with ideal clocks and the scan-enable tree rebuilt, +119.8 ps setup at SS and +0.8 ps hold at FF | OpenSTA on copies of that database ([record](runs/2026-12-27-design-bug-mends.rst)) | not measured after the tree |
| Global-route overflow | none before detailed routing | 0 after the congestion iterations (route 872 s) with 10% of the M4 to M7 tracks reserved, on `10f1088` | same | met at global route |
| Flops behind clock gates | at least 90% | 99.2% of 46,804 flops on the synthesized netlist | `scripts/check_clock_gating.py` on `20dfff7` ([record](runs/2026-12-26-state-flop-gates.rst)) | met on the synthesized netlist |
| Idle power | at most 15% of full load | 2.9% on the synthesized netlist without tree or wires; 13.2% on the routed netlist of `bec6c8b` | `scripts/check_power_ratios.py` on `3374973` ([record](runs/2026-12-26-first-response-start-and-power-windows.rst)) and on `bec6c8b` ([record](runs/2026-12-26-power-split.rst)) | met on those netlists |
| Quarter-load power | at most 40% of full load | 57.9% on the synthesized netlist of `20dfff7`; 69.6% on the routed netlist of `bec6c8b` | same, and the record of the state-flop gates | open |
| SLVT share | at most 28% of cells | 3.8% at global route of `bec6c8b`, counted by an odb query | the run of that record ([record](runs/2026-12-26-slvt-and-clock-leaves.rst)) | not measured on the current RTL |
| Static IR drop | at most 2.4% per rail at full load | 1.69% on VDD and 2.26% on VSS on the first route iteration of `bec6c8b` (macro power from Liberty, so estimates) | `signoff run --only power,ir,clocks` ([record](runs/2026-12-26-slvt-and-clock-leaves.rst)) | not measured on the current RTL or with the current die's landings (`3dbbf1d`) |
| SRAM enables | none unused | cannot run while `+test=workload` fails | `scripts/check_sram_enables.py` on `3cddffe` | open |
| Scan shift, BIST on the final netlist | every chain, all ten macros | 17 of 17 chains and 10 of 10 macros on the first route iteration of `d4147f3` | `make own-checks` on that database | not measured on the current RTL |
| Routing, DRC, LVS, clock slew, electrical | none | the misses of the RTL before the operand path, in `signoff/pending` | full sign-off run of 2026-12-26 on `d4147f3` ([record](runs/2026-12-26-second-route-and-full-sign-off.rst)) | open |

## Open

- The full-load window and the first-response bound (rows of `signoff/pending`). RSP carries a DBIDResp for every request and a late Comp for every AtomicStore of a line not yet checked, and a trial that answered every AtomicStore of a held line with CompDBIDResp still completed only 0.800 a cycle, so RSP is not the only limit ([record](runs/2026-12-27-late-dbidresp-and-rsp.rst)). First operations now issue oldest first and let a waiting fill or snoop data go first (`564de48`, `55320ce`), but in bursts of dirty lines the single line-buffer port is offered about two cycles of work a cycle, and the bound allows nothing for other lines' snoop data, so no order alone meets 10 cycles ([record](runs/2026-12-27-design-bug-mends.rst)). Late DBIDResps behind P3 stalls and late data-array reads make the rest. Coverage, mutants and the SRAM-enable check wait for these runs to pass.
- The slow-run stream case: runs of 56 operations beside two lines that hold the stream without their next operand take 72 to 77 cycles against 70, because a long walk of the run's queue shares the single-port descriptor RAM with the other lines' joins and the run's second operation waits for a refill. The drop (7 cycles) and the walker's yield (10 cycles) were chosen by trial.
- Cells. The operand path v2 took synthesis from 102,977 to about 147,000 cells, within the synthesis limit of 150,000 but over the ceiling of 100,000 once scan, the tree and repairs are in, and the die grew with it past the die-area goal.
- Physical closure. With the loop buffer lifted past the median (`dec9657`), the tree of `4ddf93c` put the x_line and wl flops at 545 ps against a median of 511, and its global route ended with no overflow, -42.1 ps of setup and -11.5 ps of hold at FF ([record](runs/2026-12-27-loop-lift-and-global-route-of-4ddf93c.rst)). The worst setup endpoints are clock-gate enables that the late P3 decision reaches: the DBID queue's (changed by `5ea4bb6`), then the table's `enq_line_slot`, `entry_count`, `entry_tail`, `head_desc` and `p3_line` and the ingress queue's `decoded_entry` and `decoded_head`, which are left as they are. The layout of `10f1088` reads -69.3 ps at global route, where the worst path is mostly the clock (the DAT-in buffer and the operand intake sit on separate branches from the clock pin, and the derates of the two put the capture 109 ps before the launch), and -121.7 ps after the tree at the table's `alloc_location` gate enables ([record](runs/2026-12-27-layout-of-the-mended-rtl.rst)). The mends of the stream and the first-operation order cost about 70 ps at placement (-38.1 ps on `2865852`, the same flow without them).
- No detailed route of the current RTL exists. The routing, DRC, LVS, setup, hold, clock-slew and electrical misses in `signoff/pending` are those of the routed databases of `d4147f3` and `bec6c8b`, before the operand path, and `make signoff` has not run on the current RTL. The 10% track reserve has not been tried in detailed routing.
- Design review row 51 (high, open): a burst of fills holds a line's dirty snoop data for the whole burst, 20 to 23 cycles in a directed case; letting an older flit go ahead of the fill was tried again with the age order and was no better.
- Weaknesses seen and not yet covered. `da_rdata_ready` stays high during a BIST, so read data that the data array sends without a request would be taken. The identifier copy has two corners: with CTRL.LINK_UP left at 0 while the mesh stop raises the receive link, both links can later be in STOP with responses owed and a copy taken then would reach them, and a CTRL write made after a core reset while a hand-off waits is taken only at the next STOP. `+test=reset_both` catches the identifier bug with seed 1 only; seeds 2 to 6 send no flit inside its short window. The first-response mends were measured at N = 40 only in scratch copies of the bench, where more lines were late (7.1% to 11.8% in the case of lines held together) with a shorter longest wait. Nothing in the RTL checks that a line held back behind a waiting write is released within a set number of cycles. The stream case's allowance of about five cycles for each interrupting operation is not derived in the specification. The RTL's assertions wait for the first core reset, and six runs have not been started from a random state. The bench's agents share one random generator, so RTL and netlist builds get different stimulus. The 82 scan-enable pins of the `pclk` chain are held at 1 in shift and so are not timed.

## Building

Tools the project needs: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Debian's `libjemalloc2` for detailed route, and `rumur` for the models. `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI: `make -j2 ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the scan chains stitched, and on its database the macro, supply and shift test-pin checks of `flow/check_placed.tcl`, `scripts/check_floorplan.py` and `signoff run --early` |
| `make bench` | lock, design rules and the twelve testbench runs |
| `make synth-report` | synthesis and the worst setup paths with ideal wires |
| `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make final` | the flow stage by stage under `build/flow`: placement with setup repair, clock tree with scan-enable repair, global route (failing on any overflow), detailed route, the ECO on the routed database (`flow/eco.tcl`), fill and GDS |
| `make views` | the hand-off views (GDS, abstract LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC), each read back once |
| `make signoff` | everything to GDS and views from a clean checkout, every sign-off check in both modes, and the project's own checks (hours, outside CI) |
| `make own-checks` | the project's own checks on a results folder: scan shift, reset unknowns, power ratios, clock-gate share, SLVT share, starting utilization, SRAM enables, BIST on the final netlist |
| `make own-checks-cases` | each own check on its bad input in `tests/cases`, which it must fail |
| `make model` | both Murphi models (outside CI) |

Each flow stage reruns when the content of its inputs changes, so `build/` can be kept between sessions. The thread count (`NUM_CORES`, 8) is one of those inputs, since runs repeat exactly only at a fixed count. CI aims at 20 minutes; a clean clone of `26113b2` passed `.ci/run` with an empty `HOME` in 1,258 s with no other run on the machine, and one of `231deb6` in 1,307 s beside an 8-thread flow run. Synthesis of this RTL takes about 10 minutes and placement about 20.
