# Far atomic engine

The far atomic engine executes CHI atomics (AtomicStore, AtomicLoad, AtomicSwap, AtomicCompare) for one home-node slice of a server CPU's last-level cache. It collects each target line from the data array and from the cores that hold it, runs the queued operations on the line in arrival order through one pipeline with SEC-DED correction, answers each requester and writes the line back. It is one flat block, `atomic_engine`, in ASAP7 at 900 MHz with ten SRAM macros.

![Placed layout of b296240](runs/layout_placed.png)

The design is **not signed off**. The RTL of `b296240` (the tip's RTL) meets the placement target after detailed placement, at -20.0 ps against -56 ps, on the designed floorplan, and its clock tree misses setup by 122 ps after repair of the worst endpoint. The flow reaches global route with no overflow, but setup there misses by about 400 ps (-399.4 ps on the placement of `4215de7` with the clock balance of `8376f1c`), so detailed routing has not been started. GDS, the full sign-off run and RTL freeze are still to come.

## Targets and results

Figures come from runs on this repository's `main`; each names its commit and run. The block is flat, so its timing is the flat timing. The tip's RTL is that of `b296240`; the commits after it change the bench, documents, records and the flow after placement. The bench figures come from `signoff run --only lock,design,bench,coverage,mutants` on `ce5f4e4`.

| Target | Specification | Measured | Run and commit | Status |
|---|---|---|---|---|
| Operations spread over held lines | at most 200 cycles per 100 | 100 on RTL (seed 1; seeds 2 to 4 held to the same budget); 100 on the synthesized netlist of `bf86a33` | `make mutants` on `b284d0e`; `signoff run --only gatesim` on `bf86a33` | met on RTL and the synthesized netlist |
| Run on one line | at most 100 cycles per 100 | 100 on RTL; 100 on the synthesized netlist of `bf86a33` | same | met on RTL and the synthesized netlist |
| Last snoop response, last half or first operand to first response | at most 10 cycles | 39 in `+test=workload` (39 with seeds 2 to 4 too, on `7935ba9`); the directed snoop and ordering cases, including the ordering run's cases whose last half arrives as dirty snoop data, are within 10 | `signoff run --only lock,design,bench,coverage,mutants` on `ce5f4e4` | open |
| Testbench runs on RTL | all twelve pass | 12 of 12 (16 of 16 items), about 15 s of simulation together | same | met |
| Mutants caught | 85% overall, 70% in control | 90% (27 of 30), 85% in control (17 of 20) | same | met |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | same | met |
| Bench on the netlists | passes on the synthesized and final netlists | synthesized netlist of `bf86a33`: 12 of 12; no final netlist | `signoff run --only gatesim` on `bf86a33` (bench before the credit and seed checks) | open |
| Cells with scan and BIST | about 50,000 (ceiling 100,000, synthesis at most 150,000) | 107,328 after synthesis and 112,695 after placement on `b296240`; 124,979 after the clock tree and hold repair on the placement of `4215de7` (RTL of `da0446b`) | [gate split and global route record](runs/2026-12-25-gate-split-and-global-route.rst) | open |
| Setup at SS, 900 MHz, `func` | slack at least 0 (about -56 ps at placement) | -20.0 ps after detailed placement (TNS -0.04 ns) and -122.4 ps after the clock tree with repair of the worst endpoint (TNS -17.5 ns) on `b296240`; on the RTL of `da0446b` with the flow of `8376f1c`, -159.1 ps after the tree (TNS -58.7 ns) and -399.4 ps at global route (TNS -672.9 ns) | same | met at placement; open after the tree |
| Hold at SS and FF | slack at least 0 | RTL of `da0446b` with the flow of `8376f1c`: -48.4 ps at SS and -47.3 ps at FF after the tree (TNS -2.4 ns at FF, 5,120 hold buffers), -238.0 ps and -229.3 ps at global route | same | open |
| Global-route overflow | none before detailed routing | 0 on the RTL of `da0446b` with the flows of `4215de7` and `8376f1c` | same | met |
| Starting utilization | 48% | 48.6% on a 325.08 x 162.54 um die | `scripts/check_utilization.py` on the floorplan of `391f636` | met |
| SLVT share | at most 28% of cells | 0% of 125,369 cells (RVT and LVT only) | `scripts/check_slvt_share.py` on the placement of `bf86a33` | met at placement |
| Flops behind clock gates | at least 90% | 98.7% of 26,732 flops | `scripts/check_clock_gating.py` on the placement of `bf86a33` | met at placement |
| Idle power | at most 15% of full load | 8.9% (synthesized netlist of `0a354bf`, typical corner, no parasitics) | `scripts/check_power_ratios.py` on `0a354bf` | met as estimate |
| Quarter-load power | at most 40% of full load | 61.0% (same estimate: 6.302 of 10.338 mW) | same | open |
| No SRAM enabled unless read for used data or written | none | 0 of 12,352 enabled cycles over ten macros in `+test=workload` | `scripts/check_sram_enables.py` on `6bef886` | met on RTL |
| Scan shift | every bit through 16 `clk` chains and one `pclk` chain | 17 of 17 chains shift without loss, 26,716 flops | `scripts/check_scan_chains.py` on the placement of `bf86a33` | met at placement |
| No control output unknown after reset | none | 0 of 15 on RTL, synthesized and placed netlists | `scripts/check_reset_unknowns.py` on `391f636` | met before routing |
| Static IR drop | at most 2.4% per rail at full load | not measured (no routed database) | | open |
| BIST on the final netlist | all ten macros pass | passes on RTL and on the synthesized netlist of `6f5d658` (`+test=bist`); no final netlist | `signoff run --only gatesim` on `6f5d658` | open |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface specification (`doc/interface.rst`), the design review table (`doc/design_review.rst`, rows 1 to 26, of which 26 is open), both Murphi models (`make model`), the whole RTL with all ten macros behind wrappers, the top-level testbench with its reference model, mutants and coverage in CI, constraints for `func` and `shift`, the flow through global routing on the designed floorplan, the flow stages to GDS and hand-off views (`make route`, `final`, `views`), `make signoff`, and the project's own check scripts (`make own-checks`, each shown to fail on its bad input by `make own-checks-cases`).

Open, each listed in `signoff/pending` or below:

- The synthesized netlist of `6f5d658` failed the sustained run in gate simulation through a DAT-in credit leak in the RTL (design review row 22). The fix is on `main`, and signoff's gate simulation of the synthesized netlist of `bf86a33` passes all twelve runs (spread 100, run 100). Why the bench's random stimulus differed between the RTL and netlist builds of `6f5d658` was not found.
- Every run now ends by checking that each inbound channel's four credits come back and that both links go down with every credit returned; with the credit leak of row 22 put back, the quarter, ordering, credits and random runs fail on it. The sustained run holds seeds 2 to 4 to its budgets and the random run covers seeds 1 to 8, but the three figures come from seed 1 alone.
- Setup: `flow/place_repair.tcl` splits the clock gates to 64 loads and then repairs every violating endpoint after the placement resizer, with the unit gates clocked 100 ps early and 30 ps of margin; `b296240` then reads -20.0 ps after detailed placement. After the tree, `flow/balance_clock.tcl` shortens the tree builder's delay chains where flops arrive late and delays the clock pins of gates whose flops arrive early (5th to 99th percentile of the flops' arrivals from 744-912 ps to 765-834 ps on the placement of `4215de7`), and only the worst endpoint is repaired, since repair steps on gate enables there are slow. Global route loses about 240 ps against the tree's placement estimate (-159.1 to -399.4 ps on the placement of `4215de7`): its worst paths carry long detoured nets at 80 to 100% congestion, and hold at the fast corner falls from -47 to -229 ps, which suggests that the clock nets' routed delays differ from the estimate the tree was built and balanced with (not yet measured) ([record](runs/2026-12-25-gate-split-and-global-route.rst)). Trials of `b296240` with the tree stage run without hold repair read -339.4 ps (TNS -149.7 ns) at global route at the flow's placement density of 0.62 and -258.3 ps (TNS -227.2 ns) at 0.52, both without overflow, so neither density is chosen yet. The gate enables of the execution pipeline's stages join the core reset, whose net drives thousands of synchronous resets through 300 to 600 ps of buffers.
- Hold: repair after the tree may use the HB delay cells and 8% of the cells and ends after one pass over the failing endpoints. On `b296240` its steps slowed from about 100 a minute to 8 to 10 after step 1,400, against about 140 on the RTL of `da0446b`, and the run was stopped by hand; the cause was not found, so `b296240` has no hold-repaired tree yet. The worst hold endpoints after the tree are scan inputs of the receiver's flit buffer and the APB registers.
- Global route: the figures of the stage's own session and of a fresh session agree on `4215de7` (-416.8 ps each); the earlier difference on `690d7a2` was not seen again.
- A run on one line whose operands reach the banks one a cycle, each just in time, took 122 to 130 cycles per 100 operations on RTL, with bubbles before 16- and 32-byte compares (seen by a bench probe on `0b6c797`). The sustained run sends its operands earlier and meets 100. The specification sets no budget for this case and the bench has no check for it.
- The first response of a newly held line misses its 10-cycle budget in the sustained run (39 cycles): the 32 lines of the spread group each need a slot read and an eviction write on the single line-buffer port, so their first operations issue one every two cycles. Meeting 10 cycles needs a second line-buffer port or halves read and written on their own. The dirty-first case of design review row 23 is fixed (10 cycles at most on seeds 1 to 40) and runs in the ordering run.
- Quarter-load power is 61.0% of full load on the synthesized netlist of `0a354bf` (47.7% on `bf86a33` before the cell cuts and timing changes). The pending-line table takes more at quarter load (1.080 mW) than at full load (0.729 mW): its P3 fields load whenever the ingress queue offers a pair, which keeps the 32 line compares switching. Gating the R stage, the line buffer's store and the result register cut 0.84 mW at full load but raised the share to 63.2%, and is not on `main`. The full-load mix runs at 0.64 to 0.72 requests a cycle ([record](runs/2026-12-24-sustained-rate.rst)).
- Cells: 107,328 after synthesis on `b296240` (105,781 on `0a354bf`; the timing and scheduler changes added about 1,500), and 124,979 after the tree and hold repair on the RTL of `da0446b`, over the ceiling of 100,000. The largest groups of flops are the line buffer's check-bit store (4,096), the operand buffer (2,048), the operation queue's streams and the pending-line table's line and head fields.
- Detailed routing, GDS, IR, the final netlist's gate simulation and BIST, and the full sign-off run have not been made; `make signoff` has not been run to the end.
- RTL freeze is not declared, and the outline that 48% utilization gives stays the 325.08 x 162.54 um die of the first synthesis.
- With a random start state, assertions inside the RTL fire in the first clock cycle, before the core reset synchronizer has been cleared by a clock edge; the bench passes from the simulator's default start.
- Three mutants of 30 survive on `ce5f4e4`, and three of 20 in the control draw. An egress regfile's read enable held on is seen only by `scripts/check_sram_enables.py` at the macro pins, since mutant runs drop the wrappers' assertions. The BIST fail status never set cannot be reached while the macro models never read a wrong value, and signoff forbids the bench to reach inside the design to force one. A receive-buffer term of the block clock's wake (`any_holding`) changes only when the block clock runs, which the interface leaves invisible at the ports. The data-array port's snoop-data slot compare with one bit held at 1, the table's head write for a request that joins a drained line, and the port's free-slot flag held at 1 survive the snoop-run rows of dirty lines with held fills, the ordering run's one-at-a-time joins and its slot-exhaustion case, which were written for them; the last cannot be reached while the engine holds at most 33 of its 64 line-buffer slots (design review row 26, `+test=ordering +all_slots`, a listed miss outside the twelve runs). The late-operand check's limit of 8 cycles for a 32-byte AtomicCompare is derived from the stages the specification gives, not stated there.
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

Each flow stage reruns when the content of its inputs changes, so `build/` can be kept between sessions. The thread count (`NUM_CORES`, 8) is one of those inputs, since runs repeat exactly only at a fixed count: giving another count on the command line reruns the flow from synthesis. `scripts/power_by_register.py` splits the standard-cell power of the last `scripts/check_power_ratios.py` run by register group. CI aims at 20 minutes and takes about an hour: clean runs of `.ci/run` with an empty `HOME` passed in 3,633 s on `8376f1c` and in 3,071 s on `2719efc`, each beside other flow runs, most of it in synthesis, global placement and the placement repair.
