First operation from copies of the last line writes
===================================================

The first operation of a newly held line read its line through the line-buffer port at I, one of the four port uses of each new line. The line buffer now keeps the last four fill and snoop-data writes of each half, tagged with their slot, and a first operation whose line is whole in those copies takes it from them and leaves the port to fills, snoop data and write-back reads. The RTL of this record is that of ``db4b0b7`` with this change. It was written and run on a branch of this session and is not merged, since the first-response bound is still missed with it. Its RTL and document changes are kept as ``runs/2026-12-29-first-operation-from-copies.patch``, which applies to the RTL of ``44af391``.

Design
------

A first operation can take its line only from data written after its line was allocated, and every half of a new line is written before the line is held, by the fill or by dirty snoop data. A copy of each half that is still valid is therefore the slot's content, as long as every later write of that slot and half retires it. Three alternatives were weighed:

- A register for each table entry would hold every line until its first operation, 24 x 576 bits, and was left out for its size.
- Issuing the first operation in the cycle of its fill would need the line to be ready before its data is written. It becomes ready only in the cycle after the write, and its first operation reaches I two cycles after the write.
- Taking the read from the write data when the addresses match fails for the same reason, since no first operation is at I in the cycle of its own line's last write.

The copies keep the data of the write cycle, because the capture register and the snoop-data registers move on after it. The check bits follow one cycle later from the check-bit store's pending register, which already holds the fill's stored code or the encoders' code for snoop data. A copy counts only from then on, and any later write of its slot and half, evictions included, retires it one cycle after that write, from the same pending register. A first operation does not take copies of a slot written in the cycle before, while an older copy still counts, nor the copy that the next write of its half may overwrite, so the copy it takes stays whole until R. At R the copy passes the select of the macro data, which a flop chooses, and SEC-DED checks and corrects it as it does a macro read. A write-back read in the same cycle keeps its own data and check bits. Dirty snoop data that arrives after the fill writes its half and retires the fill's copy of that half, so the copies merge as the macros do.

The order rules at the port are kept. A first operation that takes its copies uses no port cycle, so it passes nothing on the port. Fills, snoop data and write-back reads no longer yield to it, and it does not count as an issue read that goes first while a line was ready in the cycle before. The hold of first operations behind a waiting write and the capture register's rate are unchanged, and both still treat such an operation as one that may read the port.

Results
-------

``signoff run --only design,bench`` (seed 1), and ``+test=first_response`` from a bench built the same way (seed 1). Design passes.

.. list-table:: Late first responses
   :header-rows: 1

   * - Run
     - ``db4b0b7``
     - Copies
   * - bist
     - 2
     - 1
   * - credits
     - 21
     - 17
   * - ordering
     - 15
     - 22
   * - random
     - 1,807
     - 1,768
   * - reset_apb
     - 11
     - 6
   * - reset_both
     - 5
     - 2
   * - reset_core
     - 12
     - 9
   * - snoop
     - 232
     - 156
   * - snoop, case A (largest)
     - 3 of 39 (18)
     - 3 of 39 (30)
   * - snoop, case B (largest)
     - 163 of 566 (54)
     - 108 of 573 (36)
   * - workload (largest)
     - 29 (55)
     - 23 (55)
   * - first_response
     - 139
     - 126
   * - first_response, case A (largest)
     - 3 of 39 (27)
     - 3 of 39 (17)
   * - first_response, case B (largest)
     - 136 of 564 (55)
     - 123 of 571 (48)

The idle, quarter and ecc runs pass as before, and no run reports a scoreboard or assertion error. In ``+test=first_response``, 662 of the 724 first operations took their copies. In ``+test=workload``, where the operand of most new lines comes long after the fill, 121 of 409 did. Case B of ``+test=first_response`` took 3,589 cycles against 3,786, and its late lines are still mostly held in the engine (43 after a late DBIDResp and 74 after a late read, against 6 from the last input).

The full-load window of ``+test=workload`` stays at 0.838, and seed 2's window at 0.972 taken and 0.831 completed. The spread window reads 0.500 against 0.502, and the interleaved window 0.460 against 0.488. ``make full-load-draws`` passes, with the lowest draw at 0.8392 at N = 24 and at N = 40, as before.

The bench's agents share one random generator, so every change of timing changes the stimulus of the later cases. Seeds 2 to 4 of ``+test=ordering`` and ``+test=workload`` were therefore run on both RTLs. Ordering has 24, 23 and 22 late first responses before and 20, 26 and 17 after, so its rise at seed 1 is not systematic. The workload's late first responses go from 26, 26 and 26 to 24, 26 and 22, and its full-load and spread windows are the same within 0.001 except seed 3's second full-load window (0.986 taken and 0.836 completed before, 0.994 and 0.861 after). The interleaved window falls from 0.479, 0.474 and 0.474 to 0.467 in each of seeds 2 to 4. Seeds 5 and 6 of ``+test=workload`` were added: the interleaved window goes from 0.464 to 0.471 and from 0.477 to 0.473, and the late first responses from 30 to 25 and from 31 to 26. Over seeds 1 to 6 the interleaved window averages 0.476 before and 0.468 after, and ``db4b0b7`` alone spans 0.464 to 0.488. No first operation issues inside that window (a scratch counter bound into the pipeline, seed 1), and with no copy taken the port arbitration is that of ``db4b0b7``. The three hot lines take the same table entries and slots in both RTLs (a scratch probe of the allocations, seed 1), so the difference comes from how the phase starts and from its operand delays, which the shared generator draws differently. Whether the copies lower this window on average was not settled.

Cost
----

Generic Yosys synthesis (``read_slang``, ``synth -flatten``, macros and the clock-gate cell as black boxes) of ``line_buffer`` goes from 20,563 to 28,217 cells, 2,443 of them flops, and of ``execution_pipeline`` with it from 39,393 to 47,061. The block would come to roughly 146,000 cells, an estimate. Synthesis, placement and timing were not run. Three paths are new and untimed: the copy match (a slot compare and an OR over four copies for each half) into the port grants, the fill and write-back yields and the snoop sequencer, the late snoop-data write into the copies' gate enables, as for the macro write, and the copy select in front of the SEC-DED decoders at R, one AND-OR gate after the macro data.

Trial not kept
--------------

Two copies of each half instead of four (``line_buffer`` 24,452 generic cells) leave one usable copy for each half, since the copy that the next write may take is left out. Only 485 of 712 first operations of ``+test=first_response`` took their copies, and the run had 141 late first responses (case A 4 of 39, case B 137 of 563, largest 46), ``+test=snoop`` 179 and ``+test=workload`` 27, with the interleaved window at 0.467 (seed 1).

What was not run
----------------

The pipeline unit bench (``tests/unit/run_execution_pipeline.sh``) does not build, before or after this change, since its bench still connects a ``fill_ready`` port that the pipeline no longer has. The other unit benches do not include the changed modules. The Murphi models, coverage and mutants were not run, and nothing was measured at N = 40 apart from the full-load draws.
