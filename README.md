# Far atomic engine

The far atomic engine executes CHI atomics (AtomicStore, AtomicLoad, AtomicSwap, AtomicCompare) for one home-node slice of a server CPU's last-level cache. It collects each target line from the data array and from the cores that hold it, runs the queued operations on the line in arrival order through one pipeline with SEC-DED correction, answers each requester and writes the line back. It is one flat block, `atomic_engine`, in ASAP7 at 900 MHz with ten SRAM macros.

![Placed layout](runs/layout_placed.png)

The design is **not signed off**. The re-pipelined RTL has reached global routing on the designed floorplan, with no overflow. Detailed routing, GDS and the full sign-off run have not been made. RTL freeze has not been declared, since the review rows 17 to 19 and the first-response miss still call for RTL changes.

## Targets and results

Figures come from runs on this repository's `main`; each names its commit and run. The block is flat, so its timing is the flat timing.

| Target | Specification | Measured | Run and commit | Status |
|---|---|---|---|---|
| Operations spread over held lines | at most 200 cycles per 100 | 100 | `signoff run --only lock,design,bench` on `3b8018c` | met on RTL |
| Run on one line | at most 100 cycles per 100 | 100 | same | met on RTL |
| Last snoop response or data to first response | at most 10 cycles | 41 in `+test=workload`; 11 in `+test=ordering` after dirty snoop data that arrives during a compare-and-swap run | same | open |
| Cells with scan and BIST | about 50,000 (ceiling 100,000, synthesis at most 150,000) | 116,285 after synthesis (115,382 on `3b8018c`) | `make place` on `6bef886`, `make synth-report` on `3b8018c` | open |
| Setup at SS, 900 MHz, `func` | slack at least 0 (about -56 ps at placement) | -442 ps after detailed placement (5,397 failing endpoints), -633 ps after the clock tree, -688 ps at global route | `make place place-report` and `make cts` on `6bef886` with the hooks of `b54bfe7`, records [placement](runs/2026-12-24-repipelined-placement.rst) and [clock tree](runs/2026-12-24-repipelined-clock-tree.rst) | open |
| Hold at SS and FF | slack at least 0 | -217 ps at SS and -151 ps at FF after the clock tree, with hold repair bounded to 1% of the cells | `make cts` as above | open |
| Starting utilization | 48% | 48.6% on a 325.08 x 162.54 um die | `scripts/check_utilization.py` on the floorplan of `391f636` | met |
| SLVT share | at most 28% of cells | 0% (98.4% RVT, 1.6% LVT) | `scripts/check_slvt_share.py` on the placement of `391f636` | met at placement |
| Flops behind clock gates | at least 90% | 98.7% of 26,027 flops | `scripts/check_clock_gating.py` on the placement of `391f636` | met at placement |
| Idle power | at most 15% of full load | 5.8% (estimate: synthesized netlist, typical corner, no parasitics) | `scripts/check_power_ratios.py` on the netlist of `391f636` | met as estimate |
| Quarter-load power | at most 40% of full load | 59.7% (same estimate) | same | open |
| No SRAM enabled unless read for used data or written | none | 0 of 12,352 enabled cycles over ten macros in `+test=workload` | `scripts/check_sram_enables.py` on `6bef886` | met on RTL |
| Scan shift | every bit through 16 `clk` chains and one `pclk` chain | 17 of 17 chains shift 128 bits, 26,011 flops | `scripts/check_scan_chains.py` on the placement of `391f636` | met at placement |
| No control output unknown after reset | none | 0 of 15 on RTL, synthesized and placed netlists | `scripts/check_reset_unknowns.py` on `391f636` | met before routing |
| Static IR drop | at most 2.4% per rail at full load | not measured (no routed database) | | open |
| Mutants caught | 85% overall, 70% in control | cannot be judged while `+test=ordering` fails; 26 of 30 and 16 of 20 with its two failing cases left out of a scratch copy of the bench | `make mutants` on `6bef886` | open |
| Coverage | 90% of lines and branches | cannot be measured while `+test=ordering` fails; 99.6% and 99.1% with those cases left out | same | open |
| BIST on the final netlist | all ten macros pass | passes on RTL (`+test=bist`); no final netlist yet | | open |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface specification (`doc/interface.rst`), the design review table (`doc/design_review.rst`), both Murphi models (`make model`), the whole RTL with all ten macros behind wrappers, the top-level testbench with its reference model, constraints for `func` and `shift`, the flow through detailed placement on the designed floorplan, the flow stages from clock tree to GDS and hand-off views (`make cts`, `route`, `final`, `views`), `make signoff`, and the project's own check scripts (`make own-checks`, each shown to fail on its bad input by `make own-checks-cases`).

Open, each listed in `signoff/pending` or below:

- Setup misses by 442 ps at placement and 633 ps after the clock tree. The worst paths run through the issue scheduler's pick (ready vectors from the operation queue and the table, the pick, and a wide select into the issue register), the operation queue's walker and descriptor RAM address, and the line buffer's bad-word bits. They need another round of RTL pipelining.
- The first response of a newly held line misses its 10-cycle budget: 41 cycles in the sustained run, where a burst of newly held lines shares the line-buffer port, and 11 after dirty snoop data that waits in the DAT-in buffer behind a compare-and-swap run's operands. Rows 17 and 18 of the design review are fixed in the RTL; row 19 is fixed in the specification, but the pipeline model still has the fill register and has not been rerun.
- Because `+test=ordering` fails, signoff cannot judge mutants or coverage; both stand in `signoff/pending` with the figures measured on a scratch copy of the bench.
- The cell count is 2.3 times the estimate. The largest units are the operation queue, the pending-line table and the pipeline with the check-bit store.
- Quarter-load power is about 60% of full load as estimated on the synthesized netlist, because the sustained run averages about 0.56 requests a cycle over its whole length. Idle is about 6%.
- The clock tree is about 990 ps deep at the registers but only about 600 ps at the unit clock gates that synthesis inserted, so each gate's enable check loses about 390 ps, and register branches differ by up to 300 ps, which gives the hold misses on scan paths. Detailed routing, GDS, IR, gate-level simulation and the full sign-off run have not been done on the re-pipelined RTL; `make signoff` has not yet been run to the end.
- RTL freeze is not declared, and the outline that 48% utilization gives stays the 325.08 x 162.54 um die of the first synthesis.
- With a random start state, assertions inside the RTL fire in the first clock cycle, before the core reset synchronizer has been cleared by a clock edge; the bench passes from the simulator's default start.

## Building

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and `rumur` for the models. `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI; it runs `make -j2 ci`, so that the mutant runs and the flow run side by side |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the placed-design checks, `scripts/check_floorplan.py` and `signoff run --early` on the placed database |
| `make bench` | lock, design rules and the twelve bench runs |
| `make synth-report` | synthesis and the worst setup paths with ideal wires |
| `make place` | synthesis, floorplan and placement under `build/flow` |
| `make cts`, `make route`, `make final`, `make views` | clock tree, global and detailed routing (stopping on any global-route overflow), fill and GDS, and the hand-off views |
| `make signoff` | everything to GDS and views from a clean checkout, every sign-off check in both modes, and the own checks (outside CI, hours) |
| `make own-checks` | the project's own checks on a results folder: scan shift, reset unknowns, power ratios, clock-gate share, SLVT share, starting utilization, SRAM enables, BIST on the final netlist |
| `make own-checks-cases` | each own check on its bad input in `tests/cases`, which it must fail |
| `make model` | both Murphi models (outside CI) |

Each flow stage reruns when the content of its inputs changes, so `build/` can be kept between sessions. CI took 2,667 s on the last landing, most of it in synthesis, floorplan repair and global placement, against an aim of 20 minutes.
