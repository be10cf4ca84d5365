# Far atomic engine

The far atomic engine executes CHI atomics (AtomicStore, AtomicLoad, AtomicSwap, AtomicCompare) for one home-node slice of a server CPU's last-level cache. It collects each target line from the data array and from the cores that hold it, runs the queued operations on the line in arrival order through one pipeline with SEC-DED correction, answers each requester and writes the line back. It is one flat block, `atomic_engine`, in ASAP7 at 900 MHz with ten SRAM macros. The specification (`doc/specification.rst`), the interface specification (`doc/interface.rst`), the design review (`doc/design_review.rst`) and the integration guide for the top-level owner (`doc/integration.rst`) describe it. `runs/runs.csv` lists the runs that decided something, each with a short record beside it.

![Final layout of 089274f after the ECO of 3f7dbd7 on the 379.08 x 189.54 um die, drawn by flow/routed_picture.tcl from the database of the run in runs/2026-12-28-eco-timed-from-global-route.rst](runs/layout_routed_089274f_eco.png)

The design is **not signed off**. Its RTL is that of `db4b0b7` with one scheduler change, passed lines streaming ahead of the next line (`9292e3f`, [record](runs/2026-12-30-passed-lines-stream-ahead.rst)). It passes 3 of the testbench's 12 runs (`ecc`, `idle`, `quarter`) and meets the run and spread budgets. It misses the 10-cycle first-response bound in nine runs and in both cases of `make first-response-draws`, the 0.95 full-load target, and the slow-run stream case by one cycle (61 against 60), so signoff's coverage and mutant checks cannot run. No full-load draw of seeds 1 to 100 or 1,001 to 2,000 falls into the slow state, but one of the 600 held-out draws of `make full-load-draws-held-out` completes 0.8297 operations a cycle against 0.83.

The last layout that met setup and hold at sign-off is that of `089274f`, whose RTL is the one before `db4b0b7`. After the ECO of `3f7dbd7` it meets setup by 11.6 ps at SS in `func` and hold by 2.9 ps, and passes placement, macros, grid, routing, LVS, DRC, corners, parasitics, clocks, sdc, constrained and exceptions, with four scan inputs 0.8 to 3.4 ps over the 320 ps slew limit ([record](runs/2026-12-28-eco-timed-from-global-route.rst)). The RTL of `db4b0b7` (that of `abe248a`) has been laid out twice. Sign-off of the second layout passes placement, grid, macros, routing, LVS, DRC, corners, parasitics and electrical and misses setup by 5.5 ps at SS in `func` on five clock-gate enables ([record](runs/2026-12-30-layout-of-db4b0b7-with-two-eco-passes.rst)). A third layout of it with forty setup passes in the ECO's repair (flow of `c5d725f`) routed clean at -128.0 ps, and the repair stopped after 27 passes at an estimate of -6.8 ps on the same clock-gate enables, so more passes do not close them ([record](runs/2026-12-30-third-layout-of-db4b0b7.rst)); its ECO route was killed for lack of memory beside a CI trial, so it has no final stage or sign-off. The RTL of this commit, with the passed-line rule, has not been laid out.

## RTL freeze

The RTL was frozen at `35fb86f`, after the operand path was redesigned (head pairs, a pool of 49 pairs and bank records, so that the run and spread budgets hold for every operation type and size). Every later change names the report, review row or failing test that calls for it in its commit message and run record, and `runs/runs.csv` lists them. The outline is sized from the synthesis of the operand path for 48% utilization after scan: a die of 379.08 x 189.54 um (71,851 um2) and a core of 376.92 x 187.38 um (70,627 um2) inside a 1.08 um margin. The die is larger than the goal of 51,965 um2, which was set with the outline of 32 lines before the operand path was redesigned, so that goal stands in `signoff/pending`.

## Targets and results

Each figure names its run and commit. The block is flat, so its timing is the flat timing.

| Target | Specification | Measured | Run and commit | Status |
|---|---|---|---|---|
| Operations spread over held lines | at most 200 cycles per 100, every type and size | 149, the largest over six groups covering each type and size | `signoff run --only lock,design,bench` on `0d0b20a` (the RTL of `089274f`) | met on RTL |
| Run on one line | at most 100 cycles per 100, every type and size | 100 in all six groups, AtomicStore included; runs of 56 beside two lines that hold operations without their next operand take 61, 59 and 62 cycles against the 60, 60 and 65 that the test allows for the operations of the other lines between | same | open (the AtomicLoad run beside the other lines) |
| Full load | at least 0.95 operations a cycle taken and completed, queue equal at both ends | 0.838 taken and completed in the window of `+test=workload` (seed 1). The full-load traffic of the specification (Back-pressure) completes at least 0.8392 in the 100 draws of seeds 1 to 100 and at least 0.8353 (median 0.8473, 8 draws under 0.838, none in the slow state) in the 1,000 draws of seeds 1,001 to 2,000, the same at N = 24 and N = 40. In the 600 held-out draws of seeds 100,001 to 100,600 one draw completes 0.8297, under the 0.83 that every draw must meet | `signoff run --only design,bench`, `make full-load-draws` and `make full-load-draws-wide` on `9292e3f` ([record](runs/2026-12-30-passed-lines-stream-ahead.rst)); `make full-load-draws-held-out` on `ce718fb` | open (0.95; 0.83 in 1 of 600 held-out draws) |
| Last snoop response to first response | at most 10 cycles on every line, two more for each earlier first operation | nine of twelve runs have late lines (bist 2, credits 22, ordering 20, random 1,773, reset_apb 5, reset_both 5, reset_core 14, snoop 232, workload 28, largest 55 in `+test=workload`); `make first-response-draws`: case A 13 of 644 lines late at N = 24 (largest 16) and 106 of 1,092 at N = 40 (largest 36); case B 49,541 of 88,839 (largest 182) and 45,914 of 85,809 (largest 133) | `signoff run --only design,bench` on `9292e3f`; `make first-response-draws` on `ce718fb` | open |
| Testbench runs on RTL | all twelve pass | 3 of 12 (`ecc`, `idle`, `quarter`); the cases of the BIST link, the identifiers and the stream stall pass; the slow-run stream case (61 of 60 cycles) and the first-response cases do not. `ecc` also runs dirty snoop data over bad fills and 16-byte and 32-byte AtomicCompare with operands in the banks | `signoff run --only design,bench` on `9292e3f` | open |
| Mutants caught | 85% overall, 70% in control | cannot run while `+test=workload` fails; 93.3% and 90% on `33dde72`, before the operand path. Three one-line faults of `e071507` (the 32-byte compare decode of a head issue, the back snoop-data register's load, the bank select of a wide operand read from the descriptor RAM) passed every CI run, because they show only in runs that fail anyway; each fails `+test=ecc` since `9df8587` | `make mutants` on `16a29de`; the bench of `9df8587` on each fault ([record](runs/2026-12-29-one-line-faults-in-the-ecc-run.rst)) | open |
| Coverage | 90% of lines and branches | cannot run while a bench run fails | same | open |
| No control output unknown after reset | none | 0 of 15 on the RTL and on the routed netlist of `10f1088` | `make own-checks` on the route of `10f1088` without the ECO ([record](runs/2026-12-28-first-clean-detailed-route.rst)) | met |
| Cells with scan and BIST | about 50,000 (ceiling 100,000, synthesis at most 150,000) | 139,240 after synthesis of `089274f` (ABC's buffers left to the placement repair); 149,372 after synthesis of `10f1088` and 184,041 after its ECO | `make synthesis` on `089274f`, and the layout of `10f1088` ([record](runs/2026-12-28-first-clean-detailed-route.rst)) | open |
| Die area (goal) | at most 51,965 um2 | 71,851 um2 (379.08 x 189.54 um) | `flow/config.mk` on `9bc14de` | open |
| Starting utilization | 48% | 48.9% on the floorplan of `10f1088` with its synthesis | `flow/floorplan.tcl` on `10f1088` ([record](runs/2026-12-27-layout-of-the-mended-rtl.rst)) | met |
| Setup at SS, `func` | slack at least 0 | -5.5 ps on five clock-gate enables (worst `_221332_/ENA`) on the second layout of `db4b0b7`; +11.6 ps (`_223029_/ENA`, a clock-gate enable) on the final layout of `089274f` after the ECO of `3f7dbd7` | sign-off of each ([record](runs/2026-12-30-layout-of-db4b0b7-with-two-eco-passes.rst), [record](runs/2026-12-28-eco-timed-from-global-route.rst)) | open on the RTL of `db4b0b7`; met on the layout of `089274f`; this commit's RTL not laid out |
| Hold at SS and FF | slack at least 0 | +0.6 ps at SS and +6.3 ps at FF in both modes on the second layout of `db4b0b7` (sign-off); +2.9 ps at SS and +3.2 ps at FF in both modes on the final layout of `089274f` after the ECO of `3f7dbd7` (sign-off) | same | met on both layouts; this commit's RTL not laid out |
| Setup and hold in `shift` | slack at least 0, every scan and clock-gate test pin timed | setup and hold met in `shift` after the ECO of the detailed route of `10f1088`, with `test_scan_en` free (147,509 hold endpoints against 98,150 in `func`), but with the 83 scan enables of the `pclk` chain held at 1 and so untimed; without the ECO, hold missed by 7.7 ps at FF as in `func`. Timing them with a `pclk` copy of the enable (`89f6ab2`) read 4,042.9 ps of setup and 415.4 ps of hold slack in OpenROAD on the same database, but signoff cannot accept the copy's paths to the other clock: as false paths they fail its constrained check, and bounded by the shift period they exceed the limits' 1.111 ns cap on `set_max_delay`, so `b6a2936` holds the pins at 1 again and the 83 stay untimed (`signoff/pending`) | `signoff run --only decks,timing` on the ECO of `fc6ad80` ([record](runs/2026-12-28-first-clean-detailed-route.rst)); OpenROAD on its database; `signoff run --early` on the CI trial's placement | open (83 scan enables untimed) |
| Global-route overflow | none before detailed routing | 0 after the congestion iterations (route 872 s) with 10% of the M4 to M7 tracks reserved, on `10f1088`; its detailed route ended with 0 violations after 8 iterations | `make global-route` and `make route` on `10f1088` | met |
| Flops behind clock gates | at least 90% | 99.2% of 47,696 flops on the routed netlist of `10f1088` | same | met |
| Idle power | at most 15% of full load | 2.9% on the synthesized netlist without tree or wires; 13.2% on the routed netlist of `bec6c8b` | `scripts/check_power_ratios.py` on `3374973` ([record](runs/2026-12-26-first-response-start-and-power-windows.rst)) and on `bec6c8b` ([record](runs/2026-12-26-power-split.rst)) | met on those netlists |
| Quarter-load power | at most 40% of full load | 57.9% on the synthesized netlist of `20dfff7`; 69.6% on the routed netlist of `bec6c8b` | same, and the record of the state-flop gates | open |
| SLVT share | at most 28% of cells | 3.9% of 183,764 cells on the routed netlist of `10f1088` | same | met |
| Static IR drop | at most 2.4% per rail at full load | cannot run on the route of `10f1088`: sign-off takes its activity from `+test=workload` on the final netlist, which fails as on the RTL; 1.69% on VDD and 2.26% on VSS on the first route iteration of `bec6c8b` with the old landings (macro power from Liberty, so estimates) | `signoff run --only layout,decks,timing` ([record](runs/2026-12-28-first-clean-detailed-route.rst)) | open |
| SRAM enables | none unused | cannot run while `+test=workload` fails | `scripts/check_sram_enables.py` on `3cddffe` | open |
| Scan shift, BIST on the final netlist | every chain, all ten macros | 17 of 17 chains (47,678 flops) shift without loss on the routed netlist of `10f1088`; BIST on that netlist not run, since sign-off's gate simulation was left out of that run; 10 of 10 macros on the first route iteration of `d4147f3` | same | chains met, BIST open |
| Routing, DRC, LVS, clock slew, electrical | none | on the second layout of `db4b0b7`: placement, grid, macros, routing, LVS, DRC, corners, parasitics and electrical pass, slew at most 302.1 ps against 320; on the final layout of `089274f`: routing, LVS and DRC pass (DRC on 145 of 722 windows), capacitance passes, and slew is over the 320 ps limit on 4 scan inputs at SS by 0.8 to 3.4 ps, which the ECO's slew margin of `1574e53` repairs since | `signoff run --only layout`, `--only decks` and `--only slack,corners,parasitics,electrical` on the second layout of `db4b0b7`; `--only layout`, `--only decks` and `--only timing` on the final database of `3f7dbd7` | met on the layout of `db4b0b7`; this commit's RTL not laid out |

## Open

- The first-response bound (`signoff/pending`, the `goals:bench_snoop_to_response_cycles` row and the rows of nine runs). `make first-response-draws` runs its two cases over seeds 1 to 7 at N = 24 and N = 40 and fails. Case A has 13 of 644 lines late at N = 24 (largest 16 cycles) and 106 of 1,092 at N = 40 (largest 36), and case B 49,541 of 88,839 (largest 182) and 45,914 of 85,809 (largest 133), about two thirds of them after a late DBIDResp. In case B most late lines follow a late DBIDResp. Requests leave the ingress queue in order, and P3 stalls on a join whose line's queue is at its limit of 48 (bursts run up to 80 requests), on a full descriptor write ring or on a full stream buffer, so every new line behind such a join sends its DBIDResp late (in 1,572, 687 and 579 of 10,000 cycles of a trace at N = 40, [record](runs/2026-12-30-first-response-credits-copies-and-rsp-order.rst)). A new line also costs about 3.5 half-macro cycles of the line buffer (its fill, first read, eviction and write-back read), and the bound allows nothing for other lines' fills, snoop data or evictions. In case A every late line is late from its last input, with dirty snoop data waiting at the line-buffer port behind other lines' first operations and their evictions. With clean sharers only, no line of case A is late. A trace of case A at N = 40 found the port taken by first operations of lines that completed after the late line and by other lines' snoop-data writes, and two faults: the hold of first operations behind a waiting write judges a snoop-data flit only from the cycle it reaches the port, not from its arrival, and the receiver lets a newly captured snoop-data flit pass one waiting at the head of its buffer, which the specification (Link layer) does not allow. Holding lines that become ready behind older snoop data took case A from 106 to 68 late lines at N = 40 and 13 to 6 at N = 24, but added a late line to `+test=reset_core`, so it is kept as a patch with its [record](runs/2026-12-30-held-lines-behind-old-snoop-data.rst), not merged. The furthest trial, REQ credits against the room for new lines, first operations from copies of recent fills and a first Comp kept behind a waiting DBIDResp, halves the late lines of case A and cuts case B by a sixth, for about 2,530 flops, and the workload's spread window then has no steady part at seeds 2 and 4. It is kept as a patch with its record, as are the earlier trials that it builds on ([credits past the room](runs/2026-12-29-req-credits-past-the-room.rst), [copies](runs/2026-12-29-first-operation-from-copies.rst), [both](runs/2026-12-29-credits-and-copies-together.rst)). The pipeline's unit bench (`tests/unit/run_execution_pipeline.sh`) does not build, since it still connects a `fill_ready` port that the pipeline no longer has. Coverage, mutants and the SRAM-enable check wait for the bench runs to pass.
- The full-load window of `+test=workload` takes and completes 0.838 operations a cycle against 0.95. Idle RSP cycles fall in or just after P3 waits for the full descriptor write ring, since about every second run is written to the descriptor RAM whole, and RSP carries a DBIDResp for every request and a late Comp for every AtomicStore of a line not yet checked ([record](runs/2026-12-28-write-ring-stalls-at-full-load.rst), [record](runs/2026-12-27-late-dbidresp-and-rsp.rst)).
- The slow full-load state. A passed line now streams ahead of the next line, so a line whose whole run joined while the next-line place was taken, or that lost the stream with eight or more operations left, no longer issues its rest from its head. No draw of `make full-load-draws` (lowest 0.8392) or `make full-load-draws-wide` (lowest 0.8353, median 0.8473, 8 under 0.838) falls into the slow state, at N = 24 and N = 40 alike. `make full-load-draws-held-out` still fails on one of its 600 draws (seed 100516, 0.8297 against 0.83, 0.7435 before), which was not traced, so that its draws stay apart from every choice of a rule. The rule added late first responses in `+test=credits` (21 to 22), `+test=ordering` (15 to 20) and `+test=reset_core` (12 to 14), where a switch can wait up to 22 cycles for the spread candidate to reach the passed line, and the workload's interleaved window fell from 0.488 to 0.470 for a cause not found ([record](runs/2026-12-30-passed-lines-stream-ahead.rst)). Its 24 flops and the OR that reaches the stream start next to the late pick have not been through synthesis or timing.
- The slow-run stream case misses by one cycle on its AtomicLoad run (61 of 60) with seed 1, and with seeds 3 and 4 as well (AtomicLoad 58 of 55 and 62 of 60, AtomicCompare 63 of 55). The stream is given up only after seven cycles of waiting, as full load needs, and the trials that passed this case brought the slow full-load state back ([record](runs/2026-12-28-slow-run-stream-case.rst)).
- Cells. The operand path v2 took synthesis from 102,977 to about 139,000 cells (139,458 on `ce718fb`, 777 more than `db4b0b7`, by `make synth-report`), over the ceiling of 100,000 once scan, the tree and repairs are in, and the die grew with it past the die-area goal.
- Physical closure. The clock-gate enables are the worst endpoints of every layout of `db4b0b7`, since their clocks arrive about 200 ps ahead of the flops that launch the enables, and the ECO's repair estimated -6.5 ps on them after its ten setup passes. With forty passes (`c5d725f`) the repair stopped after 27 at -6.8 ps on the same enables, so they need their clock later or their enable earlier, in the tree or the RTL. A second ECO pass stopped on RSZ-0074, a global route to 49 of 50 pins of a net that the first pass had buffered, so the ECO runs one pass (`ECO_PASSES`). `make signoff`, the views, gate simulation, the project's own checks and the logic group have not run on a layout of `db4b0b7`.
- Power, IR drop and the power ratios cannot run on the final layout, since sign-off and `scripts/check_power_ratios.py` take their activity from `+test=workload`, which misses its full-load window and first-response bound.
- Design review row 51 (high, open): a burst of fills holds a line's dirty snoop data for the whole burst, 20 to 23 cycles in a directed case.
- Weaknesses seen and not yet covered. With the table and the bench's `PENDING_LINES` both at 40, `+test=workload` and `+test=ecc` report the lines of the 32-byte AtomicCompare spread group not held after 2,000 cycles, and the workload's spread window has no steady part (scratch copies, seed 1, [record](runs/2026-12-29-first-response-causes-and-req-credits.rst)), so only the full-load draws and the first-response figures are given at N = 40. The stream rule of `db4b0b7` allows a next line to take the stream only from a line with fewer than eight operations left, a bound chosen from a trace of seeds 1 to 100; beyond them, at N = 24 only, seeds 101 to 200 left one draw at 0.8370, under 0.838 though not in the slow state, against six under 0.838 (four of them 0.70 to 0.76) before the rule (helper trial, [record](runs/2026-12-28-issue35-trace.rst)). A trial that makes a join to a long queue wait in P3 for a pool pair cleared those draws as well, but lowered the interleaved window from 0.488 to 0.474 and added late first responses in `+test=credits` ([record](runs/2026-12-28-issue35-pool.rst), not merged). `da_rdata_ready` stays high during a BIST, so read data that the data array sends without a request would be taken. The identifier copy has two corners: with CTRL.LINK_UP left at 0 while the mesh stop raises the receive link, both links can later be in STOP with responses owed and a copy taken then would reach them, and a CTRL write made after a core reset while a hand-off waits is taken only at the next STOP. `+test=reset_both` catches the identifier bug with seed 1 only; seeds 2 to 6 send no flit inside its short window. Nothing in the RTL checks that a line held back behind a waiting write is released within a set number of cycles. The stream case's allowance of about five cycles for each interrupting operation is not derived in the specification. The line-buffer arbitration by half is not covered by the Murphi pipeline model. The RTL's assertions wait for the first core reset, and six runs have not been started from a random state. Nine of the twelve runs fail on the first-response bound, the full-load window or the slow-run stream case, so a fault whose effect shows only in them passes CI, as three did until `9df8587` ([record](runs/2026-12-29-one-line-faults-in-the-ecc-run.rst)); no passing run writes the back snoop-data register, and dirty data between spread operations, which made 3 to 14 first responses late when tried in `+test=ecc`, runs only in `+test=snoop`. The bench's agents share one random generator, so RTL and netlist builds get different stimulus. The bench decides which other first operations issued first from when their responses left, with a fixed four cycles from issue to response, so a line whose first operation issued earlier but was answered later gets no allowance, and it keeps the last 64 first responses for that count. Case B of `make first-response-draws` starts a burst at one request in ten that is not already in a burst, so about 2% of requests start one and about 89% lie in one, and its bit errors are single-bit only. Since the passed-line rule, the drained-queue case of `+test=ordering` above eight held lines has 1 of 384 requests joining a held line instead of 133, so it no longer shows what it was written for; the case is not judged.

## Building

Tools the project needs: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Debian's `libjemalloc2` for detailed route, and `rumur` for the models. `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI: `make -j2 ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the scan chains stitched, and on its database the macro, supply and shift test-pin checks of `flow/check_placed.tcl`, `scripts/check_floorplan.py` and `signoff run --early` |
| `make bench` | lock, design rules and the twelve testbench runs |
| `make synth-report` | synthesis, its cell count and its paths with ideal wires (unbuffered since `d04a92d`, so only placement gives setup figures) |
| `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make final` | the flow stage by stage under `build/flow`: placement with setup repair, clock tree with scan-enable repair, global route (failing on any overflow), detailed route, the ECO on the routed database (`flow/eco_extract.tcl`, `flow/eco.tcl`, then rounds of `flow/eco_route.tcl`), fill and GDS |
| `make views` | the hand-off views (GDS, abstract LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC), each read back once |
| `make signoff` | everything to GDS and views from a clean checkout, every sign-off check in both modes, and the project's own checks (hours, outside CI) |
| `make own-checks` | the project's own checks on a results folder: scan shift, reset unknowns, power ratios, clock-gate share, SLVT share, starting utilization, SRAM enables, BIST on the final netlist |
| `make own-checks-cases` | each own check on its bad input in `tests/cases`, which it must fail |
| `make model` | both Murphi models (outside CI) |
| `make full-load-draws` | `+test=full_load` over 100 draws with the table at 24 and at 40 lines, failing on any draw under 0.838 operations a cycle (outside CI, about 8 minutes) |
| `make full-load-draws-wide` | the same over the 1,000 draws of seeds 1,001 to 2,000, in five runs of 200 seeds for each size (outside CI, about 20 minutes on 10 threads) |
| `make full-load-draws-held-out` | 600 draws of seeds 100,001 to 100,600 at N = 24 and N = 40, kept from every choice of a rule or bound of the design, failing on any draw under 0.83 operations a cycle (outside CI, about 11 minutes on 10 threads) |
| `make first-response-draws` | the two first-response cases over seeds 1 to 7 with the table at 24 and at 40 lines: N - 1 lines held together (`+test=first_response_held`) and bursts at 0.85 requests a cycle (`+test=first_response_bursts`), failing on any line answered later than the bound (outside CI, about 17 minutes on 3 threads) |

Each flow stage reruns when the content of its inputs changes, so `build/` can be kept between sessions. The thread count (`NUM_CORES`, 8) is one of those inputs, since runs repeat exactly only at a fixed count. CI aims at 20 minutes. A clean clone of `26113b2` passed `.ci/run` with an empty `HOME` in 1,258 s with no other run on the machine, one of `3015d39` passed in 4,369 s beside the detailed route of a layout (12 threads) and an RTL trial of four threads, and one of `a6e83fc` in 3,106 s, beside an ECO route for its first 10 minutes, which is over the 20-minute aim. `make full-load-draws` passes on `9292e3f` (lowest 0.8392 at N = 24 and at N = 40). Synthesis of this RTL takes about 10 minutes and placement about 20.
