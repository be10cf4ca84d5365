# Far atomic engine

The far atomic engine executes CHI atomics (AtomicStore, AtomicLoad, AtomicSwap, AtomicCompare) for one home-node slice of a server CPU's last-level cache. It collects each target line from the data array and from the cores that hold it, runs the queued operations on the line in arrival order through one pipeline with SEC-DED correction, answers each requester and writes the line back. It is one flat block, `atomic_engine`, in ASAP7 at 900 MHz with ten SRAM macros.

![Placed layout](runs/layout_placed.png)

The design is **not signed off**. It has reached placement; clock tree, routing and the full sign-off run have not been done.

## Targets and results

Figures come from runs on this repository's `main`. Bench figures are from `signoff run --only lock,design,bench` on commit `a36fef0` with the bench fix of the following commit; synthesis and placement figures are from the flow run of 19:10 to 19:48 on 2026-12-23, whose RTL equals commit `f364a91` except that the fix in `rtl/apb_registers.sv` may not have been in it (see [runs/2026-12-23-first-placement.rst](runs/2026-12-23-first-placement.rst)).

| Target | Specification | Measured | Status |
|---|---|---|---|
| Operations spread over held lines | at most 200 cycles per 100 | 100 (`+test=workload`) | met on RTL |
| Run on one line | at most 100 cycles per 100 | 100 (`+test=workload`) | met on RTL |
| Last snoop response to first response | at most 10 cycles | 62 (`+test=workload`) | open |
| Cells with scan and BIST | about 50,000 | 121,411 after synthesis | open |
| Setup at SS, 900 MHz, func | slack at least 0 | -669 ps after detailed placement (-658 ps after global placement) | open |
| Hold at SS and FF | slack at least 0 | not measured (no clock tree) | open |
| Starting utilization | 48% | 48.7% on a 325.08 x 162.54 um die | met |
| SLVT share | at most 28% of cells | 0% (97.9% RVT, 2.1% LVT) | met at placement |
| Flops behind clock gates | at least 90% | 98.7% after synthesis | met at synthesis |
| Idle and quarter-load power | at most 15% and 40% of full load | not measured | open |
| Static IR drop | at most 2.4% at full load | not measured | open |
| Mutants caught | 85% overall, 70% in control | 83% (25 of 30) and 70% (14 of 20), `make mutants` on commit `ee1dde2` | open (overall) |
| Coverage | 90% of lines and branches | 94% and 93% on nine of twelve runs, measured before the last fixes | not yet in CI |
| BIST on the final netlist | all ten macros pass | passes on RTL (`+test=bist`); no netlist simulation yet | open |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface specification (`doc/interface.rst`), the design review table (`doc/design_review.rst`), both Murphi models (`make model`), the whole RTL with all ten macros behind wrappers, the top-level testbench with its reference model, constraints for `func` and `shift`, and the flow through detailed placement on the designed floorplan.

Open, each listed in `signoff/pending` or below:

- The cell count is about 2.4 times the estimate, mostly flip-flops (26,000 after synthesis). The operation queue (about 25,000 cells) and the pending-line table (about 19,000) are the largest units. The pending-line count stays at the planned 32 because moving it within 24 to 40 changes the total by only about 2,400 cells.
- Setup misses by about 670 ps at placement. The worst paths are in the operation queue's slot free list, the pending-line table's match-to-head-link path and the ECC counter path; they need pipelining in the RTL.
- The snoop-to-response figure is 62 cycles, for spread lines whose fill arrives while a hot run executes.
- Mutants: 25 of 30 caught against 26 needed.
- Clock tree, routing, GDS, power, IR, hold, gate-level simulation, scan shift simulation and the project's own power-ratio scripts have not been run.

## Building

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and `rumur` for the models. `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI; it runs `make ci` |
| `make ci` | `signoff run --only lock,design,bench,mutants`, the flow through placement, the placed-design checks, `scripts/check_floorplan.py` and `signoff run --early` on the placed database |
| `make bench` | lock, design rules and the twelve bench runs |
| `make place` | synthesis, floorplan and placement under `build/flow` |
| `make model` | both Murphi models (outside CI) |

CI takes about an hour on this machine, most of it in synthesis, floorplan repair and global placement, against an aim of 20 minutes.

The block is flat, so its timing is the flat timing.
