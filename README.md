# Far atomic engine

The far atomic engine executes CHI atomics (AtomicStore, AtomicLoad, AtomicSwap, AtomicCompare) for one home-node slice of a server CPU's last-level cache. It collects each target line from the data array and from the cores that hold it, runs the queued operations on the line in arrival order through one pipeline with SEC-DED correction, answers each requester and writes the line back. It is one flat block, `atomic_engine`, in ASAP7 at 900 MHz with ten SRAM macros. The specification (`doc/specification.rst`), the interface specification (`doc/interface.rst`), the design review (`doc/design_review.rst`) and the integration guide for the top-level owner (`doc/integration.rst`) describe it. `runs/runs.csv` lists the runs that decided something, each with a short record beside it.

![Final layout of 089274f after the ECO of 3f7dbd7 on the 379.08 x 189.54 um die, drawn by flow/routed_picture.tcl from the database of the run in runs/2026-12-28-eco-timed-from-global-route.rst](runs/layout_routed_089274f_eco.png)

The design is **not signed off**. The RTL of this commit is that of `db4b0b7`. It passes 3 of the testbench's 12 runs: it meets the run and spread budgets and every case added for the design bugs below except the first-response cases and the slow-run stream case (61 cycles against 60), and misses the 10-cycle first-response bound and the 0.95 full-load target, so signoff's coverage and mutant checks cannot run either. Every one of the 100 full-load draws of seeds 1 to 100 completes at least 0.839 operations a cycle at N = 24 and at N = 40 (`make full-load-draws`), but of 1,000 further draws (`make full-load-draws-wide`, seeds 1,001 to 2,000) 15 fall into the slow state and complete 0.627 to 0.816, and 9 more complete 0.832 to 0.838, so the figure that every draw meets is 0.627, listed as a miss. The last layout that met setup at sign-off is that of `089274f`, the RTL before `db4b0b7` ([record](runs/2026-12-28-layout-of-089274f.rst)). After the ECO of `3f7dbd7` ([record](runs/2026-12-28-eco-timed-from-global-route.rst)), sign-off of its final database passes placement, macros, grid, routing, LVS, DRC (145 of 722 windows), corners, parasitics and slack: setup is met by 11.6 ps at SS in `func`, and hold by 2.9 ps. Four scan inputs are 0.8 to 3.4 ps over the 320 ps slew limit at SS, power and IR cannot run while the workload fails, antenna is not applicable, and its clocks, sdc, constrained and exceptions checks pass, for the first time on a routed layout (the timing group took 3 hours). A layout of `db4b0b7` with the flow of `1574e53` ran in this session ([record](runs/2026-12-28-layout-of-db4b0b7.rst)): by the flow's timing setup reads -118.1 ps after the clock tree (clock-gate enables), -35.8 ps at global route with no overflow, and -69.5 ps after a clean detailed route (`opbuf_read_index` to `r_operand`), and after its ECO (three route rounds, two freeing a pin without access point) -22.5 ps (TNS -29 ps, one `r_operand` endpoint and three clock-gate enables) with hold met (8.0 and 7.3 ps), against the -4.2 ps that the repair estimated. It was taken to GDS and passes sign-off's LVS; the other sign-off checks have not run on it. `6273a6a` gave the ECO a second pass from the routed database of the first, for when that leaves setup or hold missed, and `237cf8b` sets it back to one pass, since the second stopped in its slew repair (RSZ-0074, a global route to 49 of the 50 pins of a net that the first pass had buffered). A second layout of `db4b0b7` with that flow ([record](runs/2026-12-30-layout-of-db4b0b7-with-two-eco-passes.rst)) read -119.7 ps after the clock tree, -39.4 ps at global route with no overflow and -72.7 ps after a clean detailed route, and its first ECO pass routed to -5.5 ps (four clock-gate enables) against an estimate of -6.5 ps, with hold met (9.4 and 6.3 ps). Its final stage ran from the first pass's database, and sign-off of it passes placement, grid, macros, routing, LVS, DRC, corners, parasitics and electrical, and misses setup by 5.5 ps at SS in `func` on five clock-gate enables (hold +0.6 ps at SS, +6.3 ps at FF); power and IR cannot run while the workload fails, and its clocks, sdc, constrained and exceptions checks and the logic group have not run. The table gives these figures beside those of `089274f`, which met setup.

## RTL freeze

The RTL is frozen again at `35fb86f`, after the operand path was redesigned (head pairs, a pool of 49 pairs and bank records, so that the run and spread budgets hold for every operation type and size) and after the last batch of changes of the first full pass: 24 pending lines, the hand-off check with `STATUS.PAIR_ERROR`, outbound data held at 0 between transfers, a write-back that waits for its own line's read, state flops gated by groups, the early AtomicStore answer, the next line in the stream buffer and the order at the line-buffer port. Each later change to the RTL names the report, review row or failing test that calls for it. The outline is sized from the synthesis of the operand path for 48% utilization after scan: a die of 379.08 x 189.54 um (71,851 um2) and a core of 376.92 x 187.38 um (70,627 um2) inside a 1.08 um margin. The synthesis of the frozen RTL (147,857 cells, and 27,953 um2 of cells after 47,225 flops are swapped for scan) fills it to 48.6% with the 6,389 um2 of macros, within the target's one point (`scripts/check_floorplan.py` reads 48.7% on the global placement of CI on `2592e4f`). The die is larger than the goal of 51,965 um2, which was set with the outline of 32 lines before the operand path was redesigned, so that goal stands in `signoff/pending`.

Changes after the freeze, each named by its report: seven timing changes from placement reports (`fc57342`, `6151a1c`, `f1be792`, `4666047`, `1206384`, `ff7f4f0`, `955166a`), each of which leaves all twelve bench runs the same cycle for cycle ([record](runs/2026-12-27-rtl-timing-at-placement.rst)), and an eighth from the tree of `4ddf93c` (`5ea4bb6`, the DBID queue's entry gates, the same cycle for cycle); the refill hold of the table for late DBIDResps (`eae08b4`) and the RTL assertions waiting for the first core reset (`9e18cc4`) ([record](runs/2026-12-27-late-dbidresp-and-rsp.rst)); and the mends of four design bugs found on the layout, each with its case in the testbench that fails on `4ddf93c` ([record](runs/2026-12-27-design-bug-mends.rst)): the receive link held in ACTIVATE during a BIST (`af63cf0`), the core's own copy of NODE_ID and CORE_BASE (`5439dd5`), the stream given up by a line that cannot issue (`16c048d`), and first operations oldest first with fills and snoop data let through first (`564de48`, `55320ce`). The shift mode's constraints now time every clock gate and scan pin (`a12e59b`), and sign-off's IR sources are the current die's landings (`3dbbf1d`). After the layout of `10f1088`, the stream's next line may hold part of its queue in the descriptor RAM, which the switch walks, and the stream is given up after one cycle of waiting (`15d3d6a`, `f8f8b8a`), which mends the slow-run stream case; each half-line macro of the line buffer is arbitrated on its own and an eviction writes only the halves that changed (`b5d3542`); and ABC maps without its last buffering step (`d04a92d`), since the merged mends synthesized to 150,112 cells. The stream is again given up only after seven cycles of waiting (`089274f`), since the one-cycle rule collapsed full load in seven of eight draws of the issue's traffic, and a trial of timing `test_scan_en` against `pclk` too in shift (`89f6ab2`) was taken back (`b6a2936`), since signoff's limits leave no constraint that both times it and passes ([record](runs/2026-12-28-stream-count-and-full-load-draws.rst)). The outline is unchanged, and synthesis of `089274f` gives 139,240 cells. The next line takes the stream only from a waiting line with fewer than eight operations left (`db4b0b7`), since a longer rest handed over left the engine a run behind in 4 of 100 full-load draws ([record](runs/2026-12-28-issue35-trace.rst)). Its synthesis gives 138,681 cells.

## Targets and results

Each figure names its run and commit. The block is flat, so its timing is the flat timing.

| Target | Specification | Measured | Run and commit | Status |
|---|---|---|---|---|
| Operations spread over held lines | at most 200 cycles per 100, every type and size | 149, the largest over six groups covering each type and size | `signoff run --only lock,design,bench` on `0d0b20a` (the RTL of `089274f`) | met on RTL |
| Run on one line | at most 100 cycles per 100, every type and size | 100 in all six groups, AtomicStore included; runs of 56 beside two lines that hold operations without their next operand take 61, 59 and 62 cycles against the 60, 60 and 65 that the test allows for the operations of the other lines between | same | open (the AtomicLoad run beside the other lines) |
| Full load | at least 0.95 operations a cycle taken and completed, queue equal at both ends | 0.838 taken and completed (seed 1); 0.972 taken and 0.831 completed with no steady part (seed 2). The full-load traffic of the specification (Back-pressure) completes 0.8392 to 0.8622 in the 100 draws of seeds 1 to 100 (`make full-load-draws`), from which the stream rule's bound was chosen, and where the RTL of `089274f` fell to 0.6940 to 0.8238 in 4 of them. In the 1,000 draws of seeds 1,001 to 2,000 (`make full-load-draws-wide`) every draw completes at least 0.627: 15 (1.5%) fall into the slow state (0.627 to 0.816), 9 more complete 0.832 to 0.838, and the median is 0.847. Both sizes give the same figure in every draw | `signoff run --only lock,design,bench` and `make full-load-draws` on `db4b0b7`; `make full-load-draws-wide` on the same RTL ([record](runs/2026-12-29-full-load-draws-beyond-the-chosen-seeds.rst)) | open (0.95, and 0.838 in 24 of 1,000 draws) |
| Last snoop response to first response | at most 10 cycles on every line | 55 in `+test=workload` (31 counted from the last input alone); nine of twelve runs have late lines (bist 2, credits 21, ordering 15, random 1,827 of which all but 147 in its full-load draws at one request a cycle, reset_apb 11, reset_both 5, reset_core 12, snoop 232 with its two cases, workload 29) | same | open |
| Testbench runs on RTL | all twelve pass | 3 of 12 (`ecc`, `idle`, `quarter`); the cases of the BIST link, the identifiers and the stream stall pass, and the full-load draws meet 0.838; the slow-run stream case and the first-response cases do not. Since `9df8587`, `ecc` also runs dirty snoop data over bad fills and 16-byte and 32-byte AtomicCompare with operands in the banks, and still passes; the other eleven runs print the same lines | `signoff run --only lock,design,bench` on `db4b0b7`, and on `9df8587` ([record](runs/2026-12-29-one-line-faults-in-the-ecc-run.rst)) | open |
| Mutants caught | 85% overall, 70% in control | cannot run while `+test=workload` fails; 93.3% and 90% on `33dde72`, before the operand path. Three one-line faults of `e071507` (the 32-byte compare decode of a head issue, the back snoop-data register's load, the bank select of a wide operand read from the descriptor RAM) passed every CI run, because they show only in runs that fail anyway; each fails `+test=ecc` since `9df8587` | `make mutants` on `16a29de`; the bench of `9df8587` on each fault ([record](runs/2026-12-29-one-line-faults-in-the-ecc-run.rst)) | open |
| Coverage | 90% of lines and branches | cannot run while a bench run fails | same | open |
| No control output unknown after reset | none | 0 of 15 on the RTL and on the routed netlist of `10f1088` | `make own-checks` on the route of `10f1088` without the ECO ([record](runs/2026-12-28-first-clean-detailed-route.rst)) | met |
| Cells with scan and BIST | about 50,000 (ceiling 100,000, synthesis at most 150,000) | 139,240 after synthesis of `089274f` (ABC's buffers left to the placement repair); 149,372 after synthesis of `10f1088` and 184,041 after its ECO | `make synthesis` on `089274f`, and the layout of `10f1088` ([record](runs/2026-12-28-first-clean-detailed-route.rst)) | open |
| Die area (goal) | at most 51,965 um2 | 71,851 um2 (379.08 x 189.54 um) | `flow/config.mk` on `9bc14de` | open |
| Starting utilization | 48% | 48.9% on the floorplan of `10f1088` with its synthesis | `flow/floorplan.tcl` on `10f1088` ([record](runs/2026-12-27-layout-of-the-mended-rtl.rst)) | met |
| Setup at SS, `func` | slack at least 0 | -5.5 ps on five clock-gate enables (worst `_221332_/ENA`) on the final layout of this RTL, the second layout of `db4b0b7` (sign-off, [record](runs/2026-12-30-layout-of-db4b0b7-with-two-eco-passes.rst)). +11.6 ps (`_223029_/ENA`, a clock-gate enable) on the final layout of `089274f` after the ECO of `3f7dbd7` (sign-off), where the flow's extraction also reads +11.6 ps; -4.8 ps after its detailed route, -33.3 ps after the earlier ECO that routed every net again and -43.3 ps after the one that timed its new nets with wire-load models | `signoff run --only timing` on the final database of `3f7dbd7` ([record](runs/2026-12-28-eco-timed-from-global-route.rst)) | open on this RTL; met on the layout of `089274f` |
| Hold at SS and FF | slack at least 0 | +0.6 ps at SS and +6.3 ps at FF in both modes on the second layout of `db4b0b7` (sign-off); +2.9 ps at SS and +3.2 ps at FF in both modes on the final layout of `089274f` after the ECO of `3f7dbd7` (sign-off) | same | met on this RTL |
| Setup and hold in `shift` | slack at least 0, every scan and clock-gate test pin timed | setup and hold met in `shift` after the ECO of the detailed route of `10f1088`, with `test_scan_en` free (147,509 hold endpoints against 98,150 in `func`), but with the 83 scan enables of the `pclk` chain held at 1 and so untimed; without the ECO, hold missed by 7.7 ps at FF as in `func`. Timing them with a `pclk` copy of the enable (`89f6ab2`) read 4,042.9 ps of setup and 415.4 ps of hold slack in OpenROAD on the same database, but signoff cannot accept the copy's paths to the other clock: as false paths they fail its constrained check, and bounded by the shift period they exceed the limits' 1.111 ns cap on `set_max_delay`, so `b6a2936` holds the pins at 1 again and the 83 stay untimed (`signoff/pending`) | `signoff run --only decks,timing` on the ECO of `fc6ad80` ([record](runs/2026-12-28-first-clean-detailed-route.rst)); OpenROAD on its database; `signoff run --early` on the CI trial's placement | open (83 scan enables untimed) |
| Global-route overflow | none before detailed routing | 0 after the congestion iterations (route 872 s) with 10% of the M4 to M7 tracks reserved, on `10f1088`; its detailed route ended with 0 violations after 8 iterations | `make global-route` and `make route` on `10f1088` | met |
| Flops behind clock gates | at least 90% | 99.2% of 47,696 flops on the routed netlist of `10f1088` | same | met |
| Idle power | at most 15% of full load | 2.9% on the synthesized netlist without tree or wires; 13.2% on the routed netlist of `bec6c8b` | `scripts/check_power_ratios.py` on `3374973` ([record](runs/2026-12-26-first-response-start-and-power-windows.rst)) and on `bec6c8b` ([record](runs/2026-12-26-power-split.rst)) | met on those netlists |
| Quarter-load power | at most 40% of full load | 57.9% on the synthesized netlist of `20dfff7`; 69.6% on the routed netlist of `bec6c8b` | same, and the record of the state-flop gates | open |
| SLVT share | at most 28% of cells | 3.9% of 183,764 cells on the routed netlist of `10f1088` | same | met |
| Static IR drop | at most 2.4% per rail at full load | cannot run on the route of `10f1088`: sign-off takes its activity from `+test=workload` on the final netlist, which fails as on the RTL; 1.69% on VDD and 2.26% on VSS on the first route iteration of `bec6c8b` with the old landings (macro power from Liberty, so estimates) | `signoff run --only layout,decks,timing` ([record](runs/2026-12-28-first-clean-detailed-route.rst)) | open |
| SRAM enables | none unused | cannot run while `+test=workload` fails | `scripts/check_sram_enables.py` on `3cddffe` | open |
| Scan shift, BIST on the final netlist | every chain, all ten macros | 17 of 17 chains (47,678 flops) shift without loss on the routed netlist of `10f1088`; BIST on that netlist not run, since sign-off's gate simulation was left out of that run; 10 of 10 macros on the first route iteration of `d4147f3` | same | chains met, BIST open |
| Routing, DRC, LVS, clock slew, electrical | none | on the second layout of `db4b0b7` (this RTL): placement, grid, macros, routing, LVS, DRC, corners, parasitics and electrical pass, slew at most 302.1 ps against 320; on the final layout of `089274f` after the ECO of `3f7dbd7`: routing, LVS and DRC pass (DRC on 145 of 722 windows), capacitance passes, and slew is over the 320 ps limit on 4 scan inputs at SS by 0.8 to 3.4 ps (334 pins after the earlier ECO); the ECO of `1574e53` repairs slew 10% inside the limit | `signoff run --only layout`, `--only decks` and `--only slack,corners,parasitics,electrical` on the second layout of `db4b0b7`; `--only layout`, `--only decks` and `--only timing` on the final database of `3f7dbd7` | met on this RTL |

## Open

- The full-load window and the first-response bound (rows of `signoff/pending`). A cycle trace of the full-load draws found every idle RSP cycle in or just after a P3 wait for the full descriptor write ring, which fills because about every second run is written to the descriptor RAM whole, and two scheduling trials that moved or yielded that traffic both lowered the rate ([record](runs/2026-12-28-write-ring-stalls-at-full-load.rst)). RSP carries a DBIDResp for every request and a late Comp for every AtomicStore of a line not yet checked, and a trial that answered every AtomicStore of a held line with CompDBIDResp still completed only 0.800 a cycle, so RSP is not the only limit ([record](runs/2026-12-27-late-dbidresp-and-rsp.rst)). Three mends of the first-response bound have landed: first operations oldest first (`564de48`), waiting fills and snoop data let through first (`55320ce`, [record](runs/2026-12-27-design-bug-mends.rst)), and each line-buffer macro arbitrated on its own with evictions of one half (`b5d3542`). The bound is still missed. A new line costs about 3.5 half-macro cycles (its fill, first read, eviction and write-back read), so the random case of `+test=first_response` at 0.85 requests a cycle with 70% new lines asks for about 4.2 half-macro cycles a cycle against the two macros' 2, and the bound allows nothing for other lines' fills or snoop data. Late data-array reads (a read waits for a free table line while about ten of the 24 wait for their write-back read) and late DBIDResps behind P3 stalls make the rest. A trial that writes a retiring line back from a copy of its eviction and skips that eviction's macro write takes the random case twice as fast, but its new lines then wait for a free table entry, and more of them are late ([record](runs/2026-12-28-write-back-from-eviction.rst), not merged). Larger tables with and without the trial do not close it either, and the trial at N = 40 synthesizes to 167,602 cells ([record](runs/2026-12-28-table-size-and-write-back-copies.rst)). In the random case the engine takes at most about 0.45 of the 0.85 requests a cycle offered, and a request held inside the engine past its DBIDResp cycle charges the operand delay to the bound, so the case cannot pass while the engine takes less than is offered. A trial that grants REQ credits only against the room for new lines (free table entries and read-queue places) keeps the wait at the requester, outside the interval: the random case falls from 163 of 566 lines late to 29 of 586 and the held-together case from 3 of 39 to 0, but the spread window falls from 0.502 to 0.221 requests a cycle and a case of `+test=credits` fails ([record](runs/2026-12-28-req-credits-against-table-room.rst), kept as a patch, not merged). A cycle trace of `+test=first_response` on the RTL of `db4b0b7` (seed 1) found 133 of the 136 late lines of the random case at N = 24, and 116 of 119 at N = 40, held in the engine before their line was allocated. The same trial applied to that RTL left 27 of 594 late at N = 24 and 26 of 530 at N = 40, with the same costs, and four further trials on top of it (faster write-backs, new-line DBIDResps ahead of Comps, more requests past the room, a cap on lines waiting for their data) each lost more elsewhere than they gained ([record](runs/2026-12-29-first-response-causes-and-req-credits.rst), not merged). The line-buffer port and DBIDResps one or two cycles late behind first-response Comps make the rest. Two further trials ran on this RTL and are kept as patches, not merged. An allowance of up to four REQ credits past the room, while few of the last 16 requests needed a new line, keeps the spread window at 0.502 with the credit rule and leaves `+test=first_response` at 29 late lines, but the STOP case of `+test=credits` still fails and the interleaved window falls to 0.467 ([record](runs/2026-12-29-req-credits-past-the-room.rst)). A first operation that takes its line from copies of the last four fill and snoop-data writes of each half, and so needs no port read, cuts the late lines of `+test=snoop` from 232 to 156 and of `+test=first_response` from 139 to 126, for about 7,650 more generic cells in the line buffer and an interleaved window of 0.460 ([record](runs/2026-12-29-first-operation-from-copies.rst)). Both together leave `+test=first_response` at 16 late lines (case A none of 39, largest 10; case B 16 of 589, largest 33) and `+test=snoop` at 33, with windows of 0.838, 0.500 and 0.468 and the STOP case still failing; of the 340 cycles of case B's late lines, 133 follow a DBIDResp one cycle late, most of them behind another line's first-response Comp on RSP ([record](runs/2026-12-29-credits-and-copies-together.rst), kept as a patch). The pipeline's unit bench (`tests/unit/run_execution_pipeline.sh`) does not build, since it still connects a `fill_ready` port that the pipeline no longer has. Coverage, mutants and the SRAM-enable check wait for these runs to pass.
- The slow-run stream case misses by one cycle on its AtomicLoad run (61 of 60) with seed 1, and with seeds 3 and 4 as well (AtomicLoad 58 of 55 and 62 of 60, AtomicCompare 63 of 55). A trial that lets a word just read by the walker count as ready in its operand's arrival cycle passed the seed-1 case but added late first responses in `+test=ordering` (15 to 20), and trials that let a line take the stream after one cycle of waiting when the streaming line's rest is short brought the slow full-load state back ([record](runs/2026-12-28-slow-run-stream-case.rst), not merged). The stream is again given up only after seven cycles; a trial that let a held line with a ready run take it after one cycle passed this case but left two full-load draws at 0.70. In a cycle trace of `+test=stream` (a scratch copy of the scheduler), the run's line takes the stream in the cycle after its own head is ready, and the cycles it loses are one walker gap and three around the operation of o2 between. The walker's yield to a full write ring (10 cycles) was chosen by trial; yielding at once halved the full-load completion rate (0.636). The stream's new next-line rule has no directed case of its own.
- The slow full-load state (`signoff/pending`, `full_load_draws`). In 15 of the 1,000 draws of `make full-load-draws-wide` the engine falls a run behind and stays there. Two ways into it remain. A line whose whole run has joined while the next-line place is taken gets no further request, so runs that join later take the place before it, and a stream given up for another held line with a ready head is given up whatever the streaming line has left. Either way the line's rest issues only from its head while other lines stream and is still queued when the line's next run joins. A trial that offered a free place to the lowest held line with a queued run, ahead of a joining request, removed the slow state from the 400 draws of seeds 1,001 to 1,400 (lowest 0.8127) but lowered the others (374 of 400 under 0.838), the workload's full-load window from 0.838 to 0.764 and its interleaved window from 0.488 to 0.471, and raised the late first responses of `+test=credits` from 21 to 34, because a run that arrives while a queued line holds the place is then written to the descriptor RAM whole. Offering the place only to a line that stayed queued while the place freed twice lifted 4 of the 15 slow draws but lowered the spread and interleaved windows of the workload (0.502 to 0.462 and 0.488 to 0.459) and added late first responses in `+test=ordering` (15 to 23) ([record](runs/2026-12-29-full-load-draws-beyond-the-chosen-seeds.rst), not merged).
- Cells. The operand path v2 took synthesis from 102,977 to about 147,000 cells, over the ceiling of 100,000 once scan, the tree and repairs are in, and the die grew with it past the die-area goal. Synthesis without ABC's buffers gives 139,399 cells on `80d88f9`; the buffers return in the placement repair.
- Physical closure. The layout of `089274f` meets setup and hold after the ECO of `3f7dbd7`, which times the nets that its repair changes from their incremental global route and keeps the wires of untouched nets and of cells swapped only in threshold voltage (835 nets routed again in one route round of 18 minutes, and `make eco` through in 37 minutes). Four scan inputs stay over the slew limit by up to 3.4 ps, which the flow's extraction read as met, and `1574e53` repairs slew 10% inside the limit in the next ECO, which on the second layout of `db4b0b7` left every pin inside it. That layout misses setup by 5.5 ps on five clock-gate enables, whose clocks arrive about 200 ps ahead of the flops that launch their enables. The earlier ECOs, which routed every net again (-33.3 ps) or timed their new nets with wire-load models (-43.3 ps), are in their records. `make signoff`, the views, gate simulation and the project's own checks have not run on this layout. The RTL of this commit differs from that layout by the stream rule of `db4b0b7`, whose own layout is described at the top.
- Power, IR drop and the power ratios cannot run on the final layout, since sign-off and `scripts/check_power_ratios.py` take their activity from `+test=workload`, which misses its full-load window and first-response bound.
- Design review row 51 (high, open): a burst of fills holds a line's dirty snoop data for the whole burst, 20 to 23 cycles in a directed case; letting an older flit go ahead of the fill was tried again with the age order and was no better.
- Weaknesses seen and not yet covered. With the table and the bench's `PENDING_LINES` both at 40, `+test=workload` and `+test=ecc` report the lines of the 32-byte AtomicCompare spread group not held after 2,000 cycles, and the workload's spread window has no steady part (scratch copies, seed 1, [record](runs/2026-12-29-first-response-causes-and-req-credits.rst)), so only the full-load draws and the first-response figures are given at N = 40. The stream rule of `db4b0b7` allows a next line to take the stream only from a line with fewer than eight operations left, a bound chosen from a trace of seeds 1 to 100; beyond them, at N = 24 only, seeds 101 to 200 left one draw at 0.8370, under 0.838 though not in the slow state, against six under 0.838 (four of them 0.70 to 0.76) before the rule (helper trial, [record](runs/2026-12-28-issue35-trace.rst)). A trial that makes a join to a long queue wait in P3 for a pool pair cleared those draws as well, but lowered the interleaved window from 0.488 to 0.474 and added late first responses in `+test=credits` ([record](runs/2026-12-28-issue35-pool.rst), not merged). `da_rdata_ready` stays high during a BIST, so read data that the data array sends without a request would be taken. The identifier copy has two corners: with CTRL.LINK_UP left at 0 while the mesh stop raises the receive link, both links can later be in STOP with responses owed and a copy taken then would reach them, and a CTRL write made after a core reset while a hand-off waits is taken only at the next STOP. `+test=reset_both` catches the identifier bug with seed 1 only; seeds 2 to 6 send no flit inside its short window. The first-response mends were measured at N = 40 only in scratch copies of the bench, where more lines were late (7.1% to 11.8% in the case of lines held together) with a shorter longest wait. Nothing in the RTL checks that a line held back behind a waiting write is released within a set number of cycles. The stream case's allowance of about five cycles for each interrupting operation is not derived in the specification. The line-buffer arbitration by half is not covered by the Murphi pipeline model. The RTL's assertions wait for the first core reset, and six runs have not been started from a random state. Nine of the twelve runs fail on the first-response bound, the full-load window or the slow-run stream case, so a fault whose effect shows only in them passes CI, as three did until `9df8587` ([record](runs/2026-12-29-one-line-faults-in-the-ecc-run.rst)); no passing run writes the back snoop-data register, and dirty data between spread operations, which made 3 to 14 first responses late when tried in `+test=ecc`, runs only in `+test=snoop`. The bench's agents share one random generator, so RTL and netlist builds get different stimulus.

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

Each flow stage reruns when the content of its inputs changes, so `build/` can be kept between sessions. The thread count (`NUM_CORES`, 8) is one of those inputs, since runs repeat exactly only at a fixed count. CI aims at 20 minutes; a clean clone of `26113b2` passed `.ci/run` with an empty `HOME` in 1,258 s with no other run on the machine, one of `80d88f9` in 1,488 s beside a 12-thread ECO run, one of `d7433b2` in 1,359 s beside the placement and clock tree of the layout of `089274f`, one of `18fe7f4` in 1,550 s beside the final stage and sign-off of that layout, two of `bc15dbf` in 2,263 s and 2,278 s, the second beside full-load draw runs and a bench run, and one of `3b03e96` in 2,335 s beside full-load draw runs and two bench runs. `make full-load-draws` passes on `3b03e96` (lowest 0.8392 at N = 24 and at N = 40). Synthesis of this RTL takes about 10 minutes and placement about 20.
