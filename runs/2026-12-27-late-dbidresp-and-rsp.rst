Late DBIDResps, RSP and the line-buffer port
============================================

This record follows the bench of ``fc57342`` (the frozen RTL with the registered fill turn of the line buffer), whose nine failing runs give 427 first responses later than 10 cycles. It gives the causes of the late DBIDResps found with probes, the change made for the largest cause that could be removed without a new resource, six trials that were measured and dropped, and what the specification and the interface specification allow for CompDBIDResp. Bench figures come from ``signoff run signoff/atomic_engine.toml --only lock,design,bench`` on the commit named. Figures given for a range of seeds come from a Verilator build of the same sources, made with signoff's own command line, that ran the nine failing runs with the bench's ``+seed`` over that range. Seed 1 of that build gives the same logs as signoff. The probes bound into that build were not committed.

Late DBIDResps
--------------

The bench takes a DBIDResp as due in the cycle in which an idle engine sends it, and it fails a DBIDResp that leaves earlier, so the engine has no slack on it. A cycle that P3 holds any request therefore makes every new line behind it late, and at one request a cycle the ingress queue keeps that backlog until the traffic pauses. The full-load parts of ``+test=workload`` show it: each new line of a hot run reaches P3 two cycles late, after joins ahead of it waited for the DBID queue, the write ring or the stream buffer. In the AtomicStore runs RSP takes a Comp and a DBIDResp in turn, so P3 moves one request every two cycles for as long as the run's stores are answered late (cycles 215 to 268 and 518 to 560 of seed 1).

A probe that follows every new line through P3 sorted the 90 late-DBIDResp misses of ``fc57342`` by the first stall term that held the line or the request ahead of it:

.. list-table::
   :header-rows: 1

   * - Cause
     - Misses
     - Runs
   * - A head refill returning from the descriptor RAM in the cycle in which the new line, or a join to an empty line ahead of it, loads its head
     - 24
     - random 7, reset_core 5, reset_both 5, credits 2, reset_apb 2, workload 2, snoop 1
   * - No free operation slot in the pool (every slot taken, as the run intends)
     - 16
     - credits
   * - A join ahead waiting for the descriptor RAM's write ring
     - 16
     - credits 7, reset_apb 4, workload 3, reset_core 2
   * - None in P3: the DBIDResp waited behind others in the DBID queue, or the request behind an older backlog
     - 25
     - workload 12, snoop 4, random 3, bist 2, reset_core 2, reset_both 1, ordering 1
   * - Others (DBID queue full, stream buffer full, free table entry, read-queue room)
     - 9
     - workload 4, random 4, ordering 1

Fix
---

The table's head descriptors share one write source. A refill that the RAM returned took it in its cycle, and a new line or a join to an empty line in P3 waited a cycle. A pair in P3 that loads a head now takes the source, and the refill is kept in a holding register and written in the next cycle, together with an operand that arrives for it meanwhile (``eae08b4``). The operation queue does not read a refill in the cycle after a refill while P3 holds a pair that loads a head, taken from flops through two gates, so a held refill never meets a returning one. An assertion in the table checks this. It fires in three runs when that term is removed, and dropping the held operand makes three runs stop on drain time-outs.

With the change, no new line waits for a refill in the cycle in which the RAM returns it. A pair that loads a head still waits in the cycle in which a held refill is written, which held 4 of the late new lines of ``eae08b4`` (workload 2, random 2). A probe counted 476 held refills in the twelve runs, 11 of them with an operand arriving while held. The write ring and the DBID queue are the P3 terms left in front of new lines.

Trials measured and dropped
---------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Seed 1 (nine runs)
     - Seeds 1 to 6
     - Why dropped
   * - A queue of two entries for the DBIDResps of new lines, served on RSP ahead of the other DBIDResps and the Comp queue, with its own room in P3
     - 427 to 395, ``FIGURE snoop_to_response_cycles`` 55 to 68, full-load window without a steady part
     - 2,639 to 2,846
     - New lines were no longer held by a full DBID queue and allocated sooner, and the runs lost more at the line-buffer port than they gained
   * - The same queue with the room of both queues in P3, on top of ``eae08b4``
     - 416 to 458, figure 55 to 62
     - 2,383 to 2,576 (1,216 to 1,173 without random); seeds 7 to 12 1,242 to 1,254 without random
     - No gain that holds across seeds
   * - A write ring of three entries, on top of ``eae08b4``
     - 416 to 419, reset_apb 8 to 2, snoop 86 to 104, window 0.817
     - 2,383 to 2,521
     - The reset runs gained and snoop, credits and random lost
   * - DBIDResps ahead of the Comp queue on RSP instead of the two in turn, on top of ``eae08b4``
     - 416 to 426, figure 55 to 101, full-load window 0.671
     - 2,383 to 2,307
     - Comps wait, issue waits for result-queue room and the full-load rate falls
   * - The same, with Comps first while their queue is half full
     - 416 to 461, figure 55 to 97, full-load window 0.883 taken and 0.581 completed
     - 2,383 to 2,930
     - As above
   * - A fill or snoop-data flit that waited at the port before a first operation reached I keeps its turn ahead of it
     - 427 to 518
     - 2,639 to 2,980
     - Fills that pass first operations cost more than the allowance they save

RSP and CompDBIDResp
--------------------

The interface specification (Transactions) allows CompDBIDResp for an AtomicStore only once its line has been read and checked in the engine and its target word has no uncorrectable error. The specification (Responses and errors) adds why: a Comp before the owning cores are invalidated would let a core read a stale copy, and a Comp before the check could not carry DERR. The requirements set only the rates and the 10-cycle bound, so neither rule can be relaxed for throughput, and no document was changed. What the interface allows and the RTL does not use is a check that comes before the first operation, since the specification has a line checked only when its first operation passes R, and that operation waits for its own operand.

The gain of such a check was bounded with a trial on ``eae08b4`` that is not legal, in which every AtomicStore of a held line got CompDBIDResp, checked or not. On seed 1 the full-load window then took 1.000 and completed 0.800 operations a cycle with no steady part, and on seed 2 it took and completed 1.000. RSP carried 335 DBIDResps and 12 Comps in cycles 253 to 613 of seed 1, against 281 and 48 on ``fc57342``. RSP is therefore not what holds seed 1 below 0.95. Over the same cycles of ``fc57342`` issue picked 280 times in 360. In the other cycles it waited for result-queue room (31), found no streaming line and no other line ready (26), found the issue register still held (14), found the streaming line without a candidate while a next line waited (8) or held for a bank write (1). A check read of newly held lines was not built: it needs a third kind of pick, an operation that passes R without reaching X, and a port cycle for every new line, and the trial shows that it would not reach 0.95 alone.

Line-buffer port
----------------

The misses from the last input remain the largest group (174 in random, 49 in snoop, 27 in ordering on ``eae08b4``). A trace of ``+test=reset_both`` shows the pattern: three fills in a row, the first operations of the first two lines reading the port and then being evicted, and the third fill written six cycles after it was captured. Every first operation costs a read and an eviction, so no order of the single port removes these waits, as the age trial above shows. The issue read now goes ahead of fills on a registered condition (``fc57342``), and this record made no other change at the port.

Results
-------

First responses later than 10 cycles (bench on the commit named, and the sums of seeds 1 to 12 with the late-DBIDResp misses in parentheses):

.. list-table::
   :header-rows: 1

   * - Run
     - ``fc57342``
     - ``eae08b4``
     - Seeds 1 to 12, ``fc57342``
     - Seeds 1 to 12, ``eae08b4``
   * - ``workload``
     - 22
     - 24
     - 353 (295)
     - 336 (275)
   * - ``bist``
     - 4
     - 4
     - 32 (16)
     - 31 (14)
   * - ``reset_core``
     - 15
     - 11
     - 167 (75)
     - 156 (62)
   * - ``reset_apb``
     - 8
     - 8
     - 102 (69)
     - 102 (66)
   * - ``reset_both``
     - 12
     - 7
     - 179 (75)
     - 129 (30)
   * - ``snoop``
     - 84
     - 86
     - 1,066 (73)
     - 1,111 (99)
   * - ``ordering``
     - 30
     - 28
     - 354 (43)
     - 324 (27)
   * - ``credits``
     - 38
     - 34
     - 261 (129)
     - 269 (125)
   * - ``random``
     - 214
     - 214
     - 2,674 (263) of 14,858 judged
     - 2,511 (132) of 14,728 judged
   * - All nine
     - 427
     - 416
     - 5,188 (1,038)
     - 4,969 (830)

The random run judges a different number of lines on each commit, because a line whose response channel ran out of credits is not judged, so its share is the better measure (18.0% and 17.0% over seeds 1 to 12). On both commits ``FIGURE snoop_to_response_cycles`` is 55 (raw 31), ``FIGURE run_cycles_per_100_ops`` 100 and ``FIGURE spread_cycles_per_100_ops`` 149, and the full-load window of seed 1 takes and completes 0.838 operations a cycle while seed 2's has no steady part. ``ecc``, ``idle`` and ``quarter`` pass, and no run has a scoreboard or assertion error. On ``9e18cc4``, ``random``, ``ordering``, ``snoop`` and ``credits`` on the bench's seeds 13 to 36 (96 runs) fail on the first-response bound alone.

``make synth-report`` (ideal wires) gives 148,458 cells (47,238 flops) on ``fc57342``, 148,351 on ``eae08b4`` and 148,711 (47,303 flops) on ``9e18cc4``, with a worst setup slack of 111.8, 167.5 and 134.4 ps and 205.7, 253.7 and 234.2 ps at the descriptor RAM's address. ``9e18cc4`` adds no logic to ``eae08b4`` that synthesis keeps (its netlist has no ``reset_seen``), so the 360 cells between them are the synthesis's own variation, and the change costs the 65 flops of the holding register and its select.

Started with ``+verilator+rand+reset+2``, ``+test=idle`` stopped at the first clock edge on four of sixteen seeds of ``eae08b4``, on assertions that read flops before the core reset had acted (the receive channel's side registers, the slot pick of ``data_array_port``, the read-data check of the regfile wrappers and the table's first-ready flops). Every module with assertions now sets a flag at the core reset and checks only once it is set (``a776de9`` for the receive channel, ``9e18cc4`` for the rest), and synthesis keeps none of the flags. On seed 4 the table's one-hot target check fired at 109 ns, after the reset, because P3's hit flop and target have no reset, and it now holds only while P3 has a pair. From a random start ``idle``, ``ecc``, ``quarter``, ``bist``, ``reset_core`` and ``reset_both`` on seeds 1 to 16 then end as from the default start, with no assertion error. In a scratch copy in which the receive channel's front side register clears whenever the back one loads, ``+test=snoop`` still fails on its assertion.

Not checked
-----------

Coverage and mutants were not run, since the bench still fails. The new term into the descriptor RAM's read and the holding register were checked only by the synthesis report with ideal wires, not after placement. The models of the specification's verification section were not changed. The seed sums come from the bench's own seeds of each run, and the runs' results move by several misses between neighbouring commits without a change in cause.
