# Far atomic engine

The far atomic engine executes CHI atomics (AtomicStore, AtomicLoad, AtomicSwap, AtomicCompare) for one home-node slice of a server CPU's last-level cache. It collects each target line from the data array and from the cores that hold it, runs the queued operations on the line in arrival order through one pipeline with SEC-DED correction, answers each requester and writes the line back. It is one flat block, `atomic_engine`, in ASAP7 at 900 MHz with ten SRAM macros.

![Placed layout of 90d602e](runs/layout_placed.png)

The design is **not signed off**. The RTL of `90d602e` meets setup within 8 ps after placement (the flow now repairs setup there) and has reached the clock tree (its hold repair was still running when this was written) on the designed floorplan. The RTL on `main` after it is 15,000 cells smaller after synthesis (`b6c7f17`) and has been run through the bench, coverage and mutants but not through the flow. The synthesized netlist of `bf86a33` passes all twelve bench runs in gate simulation. Detailed routing, GDS and the full sign-off run have not been made, and RTL freeze has not been declared.

## Targets and results

Figures come from runs on this repository's `main`; each names its commit and run. The block is flat, so its timing is the flat timing. The tip of `main` (`0b6c797` and later) adds to `404aacf`, the commit of the last flow run, further RTL timing changes in the pending-line table, the operation queue and the DAT receive channel, which have been run only through the bench, coverage and mutants.

| Target | Specification | Measured | Run and commit | Status |
|---|---|---|---|---|
| Operations spread over held lines | at most 200 cycles per 100 | 100 on RTL (seed 1; seeds 2 to 4 held to the same budget); 100 on the synthesized netlist of `bf86a33` | `make mutants` on `b284d0e`; `signoff run --only gatesim` on `bf86a33` | met on RTL and the synthesized netlist |
| Run on one line | at most 100 cycles per 100 | 100 on RTL; 100 on the synthesized netlist of `bf86a33` | same | met on RTL and the synthesized netlist |
| Last snoop response or data to first response | at most 10 cycles | 39 in `+test=workload`; the directed snoop and ordering cases are within 10; 11 in a directed case whose last half arrives as dirty snoop data (`+test=ordering +dirty_first`, not in the run list) | `signoff run --only lock,design,bench,coverage,mutants` on `2bc712a` | open |
| Testbench runs on RTL | all twelve pass | 12 of 12 (16 of 16 items), about 15 s of simulation together | same | met |
| Mutants caught | 85% overall, 70% in control | 93.3% (28 of 30), 95% in control (19 of 20) | same | met |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | same | met |
| Bench on the netlists | passes on the synthesized and final netlists | synthesized netlist of `bf86a33`: 12 of 12; no final netlist | `signoff run --only gatesim` on `bf86a33` (bench before the credit and seed checks) | open |
| Cells with scan and BIST | about 50,000 (ceiling 100,000, synthesis at most 150,000) | 105,522 after synthesis on `b6c7f17` (`make synthesis`) and 110,757 after placement in CI on `da0446b`; 120,397 after synthesis and 124,164 after placement on `90d602e`; 134,800 after the clock tree and hold repair to 3% on `690d7a2` | [placement repair run](runs/2026-12-24-placement-repair.rst) | open |
| Setup at SS, 900 MHz, `func` | slack at least 0 (about -56 ps at placement) | -8.0 ps after detailed placement (TNS -0.29 ns), -186.8 ps after the clock tree with repair of the worst endpoint (TNS -47.0 ns), and -268.3 ps at global route on `690d7a2` (TNS -309 ns); `90d602e` did not reach global route in this session; on `da0446b` (smaller RTL) the placement repair in CI ended at -63.5 ps before legalization, worst at `u_operation_queue.choice_slot` | [placement repair run](runs/2026-12-24-placement-repair.rst) on `90d602e`; CI on `da0446b` | met at placement on `90d602e`; open on `main` and after the tree |
| Hold at SS and FF | slack at least 0 | -208.7 ps at SS and -151.5 ps at FF at global route on `690d7a2`, whose hold repair stopped at 3% of the cells; on `90d602e` hold repair with the HB delay cells and an 8% bound took the hold TNS after the tree from -126.6 ns to -4.5 ns with 4,671 buffers and was still running, its worst endpoint at -67 ps (a macro write-data pin) | same | open |
| Global-route overflow | none before detailed routing | 0 on `690d7a2` (usage 30.1%) | same | met |
| Starting utilization | 48% | 48.6% on a 325.08 x 162.54 um die | `scripts/check_utilization.py` on the floorplan of `391f636` | met |
| SLVT share | at most 28% of cells | 0% of 125,369 cells (RVT and LVT only) | `scripts/check_slvt_share.py` on the placement of `bf86a33` | met at placement |
| Flops behind clock gates | at least 90% | 98.7% of 26,732 flops | `scripts/check_clock_gating.py` on the placement of `bf86a33` | met at placement |
| Idle power | at most 15% of full load | 7.5% (synthesized netlist of `bf86a33`, typical corner, no parasitics) | `scripts/check_power_ratios.py` on `bf86a33` | met as estimate |
| Quarter-load power | at most 40% of full load | 47.7% (same estimate: 5.560 of 11.661 mW) | same | open |
| No SRAM enabled unless read for used data or written | none | 0 of 12,352 enabled cycles over ten macros in `+test=workload` | `scripts/check_sram_enables.py` on `6bef886` | met on RTL |
| Scan shift | every bit through 16 `clk` chains and one `pclk` chain | 17 of 17 chains shift without loss, 26,716 flops | `scripts/check_scan_chains.py` on the placement of `bf86a33` | met at placement |
| No control output unknown after reset | none | 0 of 15 on RTL, synthesized and placed netlists | `scripts/check_reset_unknowns.py` on `391f636` | met before routing |
| Static IR drop | at most 2.4% per rail at full load | not measured (no routed database) | | open |
| BIST on the final netlist | all ten macros pass | passes on RTL and on the synthesized netlist of `6f5d658` (`+test=bist`); no final netlist | `signoff run --only gatesim` on `6f5d658` | open |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface specification (`doc/interface.rst`), the design review table (`doc/design_review.rst`, rows 1 to 24), both Murphi models (`make model`), the whole RTL with all ten macros behind wrappers, the top-level testbench with its reference model, mutants and coverage in CI, constraints for `func` and `shift`, the flow through global routing on the designed floorplan, the flow stages to GDS and hand-off views (`make route`, `final`, `views`), `make signoff`, and the project's own check scripts (`make own-checks`, each shown to fail on its bad input by `make own-checks-cases`).

Open, each listed in `signoff/pending` or below:

- The synthesized netlist of `6f5d658` failed the sustained run in gate simulation through a DAT-in credit leak in the RTL (design review row 22). The fix is on `main`, and signoff's gate simulation of the synthesized netlist of `bf86a33` passes all twelve runs (spread 100, run 100). Why the bench's random stimulus differed between the RTL and netlist builds of `6f5d658` was not found.
- Every run now ends by checking that each inbound channel's four credits come back and that both links go down with every credit returned; with the credit leak of row 22 put back, the quarter, ordering, credits and random runs fail on it. The sustained run holds seeds 2 to 4 to its budgets and the random run covers seeds 1 to 8, but the three figures come from seed 1 alone.
- Setup: the flow had no setup repair before the tree, so placed timing was that of the synthesized netlist with placement wires (-298 ps on `0b6c797`). `flow/place_repair.tcl` now repairs every violating endpoint after the placement resizer, in ten passes, with the unit clock gates clocked 100 ps early (their median lead over the registers after the tree of `0b6c797`) and 30 ps of margin for the registers' spread. On `90d602e` that left -8.0 ps after detailed placement. After the tree the design of `90d602e` missed at 1,519 endpoints before repair (4,704 on `690d7a2`), worst -521 ps at the enable of a DAT-in flit buffer entry's gate in the receiver, and -186.8 ps (TNS -47.0 ns) after repair of the worst endpoint. On `690d7a2` global route then read -268 ps. Repair after the tree covers only the worst endpoint, because each repair step on a gate enable there took about ten seconds ([record](runs/2026-12-24-placement-repair.rst)).
- Hold: on `690d7a2` hold repair stopped at its 3% bound with 2,763 endpoints still missing at the fast corner (1,542 D pins, 528 scan inputs, 690 macro inputs), and global route read -209 ps at SS and -152 ps at FF. On `90d602e` the repair may use the HB delay cells and 8% of the cells: it took the hold TNS after the tree from -126.6 ns to -4.5 ns with 4,671 buffers and was still running when this was written, its worst endpoint (-67 ps, the low egress regfile's write data) unmoved since its 600th step. The worst endpoint of the earlier runs was the first flop of a scan chain fed from `test_scan_in`, whose clock arrives about 200 ps after the reference pin of the port budgets.
- Global route: on `690d7a2` the stage's own session printed setup -687.9 ps while the same database read again in a fresh session gave -268.3 ps; the cause was not found, and the figures here come from fresh sessions.
- A run on one line whose operands reach the banks one a cycle, each just in time, took 122 to 130 cycles per 100 operations on RTL, with bubbles before 16- and 32-byte compares (seen by a bench probe on `0b6c797`). The sustained run sends its operands earlier and meets 100. The specification sets no budget for this case and the bench has no check for it.
- The first response of a newly held line misses its 10-cycle budget in the sustained run (39 cycles): the 32 lines of the spread group each need a slot read and an eviction write on the single line-buffer port, so their first operations issue one every two cycles.
- Quarter-load power is 47.7% of full load on the synthesized netlist of `bf86a33`: most logic scales with the work done, and the R-stage operand register takes 73% of its full-load power at quarter load ([earlier breakdown](runs/2026-12-24-power-by-register.rst)). A bench probe ([record](runs/2026-12-24-sustained-rate.rst)) found that the full-load mix itself runs at 0.64 to 0.72 requests a cycle, held by the pending-line table's stalls on operand-buffer pairs for 32-byte compares and on the descriptor write ring, not by the receive link; over the whole sustained run, drains and link shutdown included, the rate is 0.54, and the quarter run's own rate is 0.22 rather than 0.25.
- The cell count after synthesis fell from 120,578 to 105,522 (`b6c7f17`: one head write source in the table, shared slot-state lookups, AND-OR selects over decoded indices, the scheduler's dead bank path removed), still over the size check's ceiling of 100,000 before the 10,000 to 20,000 cells that the tree and repairs add. The largest groups of flops are the line buffer's check-bit store (4,096), the operand buffer (2,048), the operation queue's streams and the pending-line table's line and head fields.
- Detailed routing, GDS, IR, the final netlist's gate simulation and BIST, and the full sign-off run have not been made; `make signoff` has not been run to the end.
- RTL freeze is not declared, and the outline that 48% utilization gives stays the 325.08 x 162.54 um die of the first synthesis.
- With a random start state, assertions inside the RTL fire in the first clock cycle, before the core reset synchronizer has been cleared by a clock edge; the bench passes from the simulator's default start.
- Two mutants of 30 survive on `2bc712a`, and one of 20 in the control draw. A receive-buffer term of the block clock's wake (`any_holding`) changes only when the block clock runs, which the interface leaves invisible at the ports. An egress regfile's read enable held on is seen only by `scripts/check_sram_enables.py` at the macro pins, since mutant runs drop the wrappers' assertions. The BIST fail status never set cannot be reached while the macro models never read a wrong value, and signoff forbids the bench to reach inside the design to force one. A reversed choice between a newly held line's first operation and a spread issue, which survived on `90d602e`, is caught by the ordering run's spread-round order check. The late-operand check's limit of 8 cycles for a 32-byte AtomicCompare is derived from the stages the specification gives, not stated there.
- The ordering run's dirty-first case (`+test=ordering +dirty_first`) fails on `main`: when a newly held line's last half arrives as dirty snoop data while spread issues run, its first response leaves after 11 cycles against the 10 of the interface. The specification gives the first operation priority at the line-buffer port only for its read, not for its own snoop-data write, so the design follows it and the budget is missed by one cycle. The case is kept behind its option, outside the twelve runs, and stands as a listed miss.
- The unit testbench of the CHI receiver (`tests/unit/chi_receiver_tb.sv`) fails with 21 errors on `main`: its DAT channel takes no flits, and the later failures follow from flits left there. It was written before the receiver's DAT side output and registered offers and has not been brought up to date. It is not part of CI or signoff; the top-level bench's link runs pass.

## Building

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and `rumur` for the models. `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI; it runs `make -j2 ci`, so that the mutant runs and the flow run side by side |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the placed-design checks, `scripts/check_floorplan.py` and `signoff run --early` on the placed database |
| `make bench` | lock, design rules and the twelve bench runs |
| `make synth-report` | synthesis and the worst setup paths with ideal wires |
| `make place` | synthesis, floorplan and placement with setup repair after the resizer (`flow/place_repair.tcl`) under `build/flow` |
| `make cts`, `make global-route`, `make route`, `make final`, `make views` | clock tree, global routing (failing on any overflow), detailed routing, fill and GDS, and the hand-off views |
| `make endpoint-report` | every violating endpoint after the tree and after global route; `scripts/endpoint_groups.py` groups them by register |
| `make cts-trial TRIAL=name TRIAL_CTS_ARGS=...` | a clock tree on the placed database without repair, with the spread of clock arrivals (`scripts/clock_arrivals.py`) |
| `make signoff` | everything to GDS and views from a clean checkout, every sign-off check in both modes, and the own checks (outside CI, hours) |
| `make own-checks` | the project's own checks on a results folder: scan shift, reset unknowns, power ratios, clock-gate share, SLVT share, starting utilization, SRAM enables, BIST on the final netlist |
| `make own-checks-cases` | each own check on its bad input in `tests/cases`, which it must fail |
| `make model` | both Murphi models (outside CI) |

Each flow stage reruns when the content of its inputs changes, so `build/` can be kept between sessions. The thread count (`NUM_CORES`, 8) is one of those inputs, since runs repeat exactly only at a fixed count: giving another count on the command line reruns the flow from synthesis. `scripts/power_by_register.py` splits the standard-cell power of the last `scripts/check_power_ratios.py` run by register group. CI took 3,008 s on the last landing, against an aim of 20 minutes; with the placement repair clean runs of `.ci/run` took 4,208 s on `90d602e` and 3,433 s on `da0446b`, each with a flow run beside it. It now runs the mutants beside the flow: a run of `.ci/run` on a clean clone of `378bd23` with an empty `HOME` passed in about 53 minutes, most of it in synthesis, global placement and the early sign-off run.
