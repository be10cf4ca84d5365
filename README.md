# Far atomic engine

The far atomic engine executes CHI atomics (AtomicStore, AtomicLoad, AtomicSwap, AtomicCompare) for one home-node slice of a server CPU's last-level cache. It collects each target line from the data array and from the cores that hold it, runs the queued operations on the line in arrival order through one pipeline with SEC-DED correction, answers each requester and writes the line back. It is one flat block, `atomic_engine`, in ASAP7 at 900 MHz with ten SRAM macros. The specification (`doc/specification.rst`), the interface specification (`doc/interface.rst`), the design review (`doc/design_review.rst`) and the integration guide for the top-level owner (`doc/integration.rst`) describe it. `runs/runs.csv` lists the runs that decided something, each with a short record beside it.

![Global route of the fixed RTL on the 379.08 x 189.54 um die, drawn by scripts/layout_picture.py from the database of the flow branch at 5fdff7b (RTL of fc57342)](runs/layout_global_route_fixed_rtl.png)

The design is **not signed off**. The RTL of this commit passes 3 of the testbench's 12 runs: it meets the run and spread budgets, but misses the full-load rate and the 10-cycle first-response bound, so signoff's coverage and mutant checks cannot run either. It has not been taken through detailed routing. A global route of the RTL of `fc57342` ended with no overflow and -157.7 ps of setup at SS. The last routed databases are of the RTL before the operand path was redesigned (`d4147f3` and `bec6c8b`); their sign-off misses stand in `signoff/pending` as they were measured.

## RTL freeze

The RTL is frozen again at `35fb86f`, after the operand path was redesigned (head pairs, a pool of 49 pairs and bank records, so that the run and spread budgets hold for every operation type and size) and after the last batch of changes of the first full pass: 24 pending lines, the hand-off check with `STATUS.PAIR_ERROR`, outbound data held at 0 between transfers, a write-back that waits for its own line's read, state flops gated by groups, the early AtomicStore answer, the next line in the stream buffer and the order at the line-buffer port. Each later change to the RTL names the report, review row or failing test that calls for it. The outline is sized from the synthesis of the operand path for 48% utilization after scan: a die of 379.08 x 189.54 um (71,851 um2) and a core of 376.92 x 187.38 um (70,627 um2) inside a 1.08 um margin. The synthesis of the frozen RTL (147,857 cells, and 27,953 um2 of cells after 47,225 flops are swapped for scan) fills it to 48.6% with the 6,389 um2 of macros, within the target's one point (`scripts/check_floorplan.py` reads 48.7% on the global placement of CI on `2592e4f`). The die is larger than the goal of 51,965 um2, which was set with the outline of 32 lines before the operand path was redesigned, so that goal stands in `signoff/pending`.

Changes after the freeze, each named by its report: seven timing changes from placement reports (`fc57342`, `6151a1c`, `f1be792`, `4666047`, `1206384`, `ff7f4f0`, `955166a`), each of which leaves all twelve bench runs the same cycle for cycle ([record](runs/2026-12-27-rtl-timing-at-placement.rst)); the refill hold of the table for late DBIDResps (`eae08b4`) and the RTL assertions waiting for the first core reset (`9e18cc4`) ([record](runs/2026-12-27-late-dbidresp-and-rsp.rst)). The outline is unchanged, and the synthesis of `d3a74e5` gives 146,576 cells.

## Targets and results

Each figure names its run and commit. The block is flat, so its timing is the flat timing.

| Target | Specification | Measured | Run and commit | Status |
|---|---|---|---|---|
| Operations spread over held lines | at most 200 cycles per 100, every type and size | 149, the largest over six groups covering each type and size | `signoff run --only lock,design,bench` on `fcb5a4f` | met on RTL |
| Run on one line | at most 100 cycles per 100, every type and size | 100 in all six groups, AtomicStore included | same | met on RTL |
| Full load | at least 0.95 operations a cycle taken and completed, queue equal at both ends | 0.838 taken and completed (seed 1); 0.972 taken and 0.831 completed with no steady part (seed 2) | same | open |
| Last snoop response to first response | at most 10 cycles on every line | 55 in `+test=workload` (31 counted from the last input alone); nine of twelve runs have 420 late lines (bist 4, credits 34, ordering 32, random 214, reset_apb 8, reset_both 7, reset_core 11, snoop 86, workload 24) | same | open |
| Testbench runs on RTL | all twelve pass | 3 of 12 (`ecc`, `idle`, `quarter`); no scoreboard or assertion error in any run | same | open |
| Mutants caught | 85% overall, 70% in control | cannot run while `+test=workload` fails; 93.3% and 90% on `33dde72`, before the operand path | `make mutants` on `16a29de` | open |
| Coverage | 90% of lines and branches | cannot run while a bench run fails | same | open |
| No control output unknown after reset | none | 0 of 15 on the RTL | `scripts/check_reset_unknowns.py --rtl` on `3cddffe` | met on RTL |
| Cells with scan and BIST | about 50,000 (ceiling 100,000, synthesis at most 150,000) | 146,576 after synthesis of `d3a74e5` (147,472 on `8e208e0`); 181,694 at global route of `fc57342` | `make place` on those commits ([record](runs/2026-12-27-rtl-timing-at-placement.rst)); flow branch at `5fdff7b` ([record](runs/2026-12-27-global-route-convergence.rst)) | open |
| Die area (goal) | at most 51,965 um2 | 71,851 um2 (379.08 x 189.54 um) | `flow/config.mk` on `9bc14de` | open |
| Starting utilization | 48% | 48.6% on the floorplan and 48.7% on the global placement, with the synthesis of the frozen RTL | `flow/floorplan.tcl` and `scripts/check_floorplan.py` in CI on `2592e4f` | met |
| Setup at SS, `func` | slack at least 0 | -143.1 ps after placement of `d3a74e5` with ideal clocks (TNS -2.0 ns, 103 endpoints; -248.4 ps on `8e208e0`); -157.7 ps (TNS -140.4 ns) after the global-route stage of `fc57342`, worst the enables of the DBID queue's entry gates from `evict_slot`, then the pair read into `r_operand` (-134.9 ps), which `6151a1c` moved; -288.2 ps (TNS -318.7 ns) at global route of `8e208e0`, whose loop flops stayed 200 ps late after the tree ([record](runs/2026-12-27-merged-rtl-tree-and-global-route.rst)) | `make place-endpoints` ([record](runs/2026-12-27-rtl-timing-at-placement.rst)); flow branch at `5fdff7b` ([record](runs/2026-12-27-global-route-convergence.rst)) | open |
| Hold at SS and FF | slack at least 0 | +7.7 ps at SS and -3.7 ps at FF (TNS -8.1 ps) after the global-route stage of `fc57342`; scan inputs +129.3 ps at SS and +55.1 ps at FF | flow branch at `5fdff7b` ([record](runs/2026-12-27-global-route-convergence.rst)) | open |
| Global-route overflow | none before detailed routing | 0 after 12 congestion iterations (route 22.8 minutes) with 10% of the M4 to M7 tracks reserved and the tree without non-default rules, on `fc57342` | flow branch at `5fdff7b` ([record](runs/2026-12-27-global-route-convergence.rst)) | met at global route |
| Flops behind clock gates | at least 90% | 99.2% of 46,804 flops on the synthesized netlist | `scripts/check_clock_gating.py` on `20dfff7` ([record](runs/2026-12-26-state-flop-gates.rst)) | met on the synthesized netlist |
| Idle power | at most 15% of full load | 2.9% on the synthesized netlist without tree or wires; 13.2% on the routed netlist of `bec6c8b` | `scripts/check_power_ratios.py` on `3374973` ([record](runs/2026-12-26-first-response-start-and-power-windows.rst)) and on `bec6c8b` ([record](runs/2026-12-26-power-split.rst)) | met on those netlists |
| Quarter-load power | at most 40% of full load | 57.9% on the synthesized netlist of `20dfff7`; 69.6% on the routed netlist of `bec6c8b` | same, and the record of the state-flop gates | open |
| SLVT share | at most 28% of cells | 3.8% at global route of `bec6c8b`, counted by an odb query | the run of that record ([record](runs/2026-12-26-slvt-and-clock-leaves.rst)) | not measured on the current RTL |
| Static IR drop | at most 2.4% per rail at full load | 1.69% on VDD and 2.26% on VSS on the first route iteration of `bec6c8b` (macro power from Liberty, so estimates) | `signoff run --only power,ir,clocks` ([record](runs/2026-12-26-slvt-and-clock-leaves.rst)) | not measured on the current RTL |
| SRAM enables | none unused | cannot run while `+test=workload` fails | `scripts/check_sram_enables.py` on `3cddffe` | open |
| Scan shift, BIST on the final netlist | every chain, all ten macros | 17 of 17 chains and 10 of 10 macros on the first route iteration of `d4147f3` | `make own-checks` on that database | not measured on the current RTL |
| Routing, DRC, LVS, clock slew, electrical | none | the misses of the RTL before the operand path, in `signoff/pending` | full sign-off run of 2026-12-26 on `d4147f3` ([record](runs/2026-12-26-second-route-and-full-sign-off.rst)) | open |

## Open

- The full-load window and the first-response bound (rows of `signoff/pending`). RSP carries a DBIDResp for every request and a late Comp for every AtomicStore of a line not yet checked, so 0.95 needs about 389 flits in 359 cycles, and a third overlapping hot line passes through the single-port descriptor RAM ([record](runs/2026-12-26-fill-capture-and-slot-return.rst)). A trial that answered every AtomicStore of a held line with CompDBIDResp still completed 0.800 a cycle in the window of seed 1, where issue waits for result-queue room, for the next hot line and behind a held issue register, so RSP is not the only limit ([record](runs/2026-12-27-late-dbidresp-and-rsp.rst)). A DBIDResp held one cycle by a P3 stall starts the interval at its due cycle, so the requester's whole operand delay counts, and at one request a cycle every stall leaves a backlog in the ingress queue that makes each later new line late. New lines no longer wait for a head refill (`eae08b4`, 427 to 416 late first responses in the nine runs, 5,188 to 4,969 over the bench's seeds 1 to 12). The write ring, the DBID queue and the single line-buffer port, which falls behind in the cases of dirty snoop data beside fills, remain. The bench author's open questions on these rules are in [the record](runs/2026-12-26-steady-windows-and-first-response-questions.rst). Coverage, mutants and the SRAM-enable check wait for these runs to pass.
- Cells. The operand path v2 took synthesis from 102,977 to about 148,000 cells, within the synthesis limit of 150,000 but over the ceiling of 100,000 once scan, the tree and repairs are in, and the die grew with it past the die-area goal.
- Physical closure. With the tree built without non-default rules, the x_line and wl gates behind one buffer that is lifted up the tree, a slew repair with the routed wires and 10% of the M4 to M7 tracks reserved, the RTL of `fc57342` routed globally with no overflow in 22.8 minutes ([record](runs/2026-12-27-global-route-convergence.rst)). The overflow of earlier runs lay in one band at x 240 to 300 um, which every wire between the operand pool and the west half crosses, beside the high line macro and the egress regfiles. Setup there is -157.7 ps, on RTL paths that the flow's repairs do not close. Seven RTL changes from placement reports take the worst groups off their long paths and leave the bench unchanged cycle for cycle: the legal placement of `d3a74e5` reads -143.1 ps (TNS -2.0 ns, 103 endpoints) against -224.3 ps (TNS -205.3 ns, 3,053 endpoints) on `fc57342` ([record](runs/2026-12-27-rtl-timing-at-placement.rst)). Its worst path, the operand pool's offer, is changed by `955166a`, which has not been placed. The tree and global route of `8e208e0` also routed without overflow, but there the lift of the loop buffer stopped after one level, the loop flops stayed about 200 ps after the median and left -135.2 ps of hold on a loop flop's scan input, and setup read -288.2 ps at the enables of the ingress queue's and stream buffer's gates, which the late P3 decision reaches ([record](runs/2026-12-27-merged-rtl-tree-and-global-route.rst)). The block gate's enable from `mesh_dat_in_flitv` reads -10.7 to -87.5 ps at placement and is left as it is.
- No detailed route of the current RTL exists. The routing, DRC, LVS, setup, hold, clock-slew and electrical misses in `signoff/pending` are those of the routed databases of `d4147f3` and `bec6c8b`, before the operand path, and `make signoff` has not run on the current RTL. The 10% track reserve has not been tried in detailed routing.
- Design review rows 51 to 54, from a fresh review of the fill-capture rule, the port order and the slot return (`269d753` to `cc36986`): row 51 (high, open) has a burst of fills hold a line's dirty snoop data for the whole burst, 20 to 23 cycles in a directed case, and a trial fix raised the bench's late lines from 427 to 457; row 52 (high) is fixed by `fc57342`; rows 53 and 54 were corrections of the specification and a comment, made in `92d2534`.
- Weaknesses seen and not yet covered: the RTL's assertions wait for the first core reset since `9e18cc4`, and from a random start state six runs on 16 seeds each end as from the default start, but the other six runs have not been started that way. The idle run's miss on the synthesized netlist, which the RTL meets, comes from the testbench: its data-array, tag and mesh agents draw from one random generator in their own blocks, and the simulator runs those blocks in a different order in the RTL and netlist builds, so the two get different stimulus from cycle 142 on (the RTL misses at the same place with seeds 2 and 6). The two-completion sequence of review row 48 is driven by `+test=ordering` since `7c71539`, fails on `0867321` and passes now, and adds four late lines of 11 cycles to that run. In the flow, the lift of the loop buffer estimates each level's gain without the wire from the higher tree buffer, which may be why it stopped short on both runs (60 ps after the median on `fc57342`, 200 ps on `8e208e0`), and the block gate's enable fell from +86.2 to +13.8 ps across the tree of `fc57342`, not traced.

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

Each flow stage reruns when the content of its inputs changes, so `build/` can be kept between sessions. The thread count (`NUM_CORES`, 8) is one of those inputs, since runs repeat exactly only at a fixed count. CI aims at 20 minutes; a clean clone of `9a4f911` passed `.ci/run` with an empty `HOME` in 1,983 s with no other run on the machine, and one of `d78ff3e` in 2,442 s beside an 8-thread flow run. Synthesis of this RTL takes about 8 minutes and placement about 21.
