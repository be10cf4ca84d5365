REQ credits against the room for new lines
==========================================

In the random case of ``+test=snoop`` (case B) the engine took fewer requests than were offered, and up to 64 of them queued in the ingress queue. Each new line among them waited there, or in P3 for a free table entry or read-queue place, and sent its DBIDResp late. The testbench then starts the line's interval at the cycle in which the DBIDResp was due, so the operand delay of 6 to 38 cycles counts against the 10. The interface specification (Snoops) counts from the REQ flit, so a wait for a REQ credit at the mesh stop is not charged. The mesh agent of the testbench sends a REQ flit only while it holds a credit and takes ``sent_cycle`` at the send, and the scoreboard's DBIDResp due cycle starts from that cycle.

What changed
------------

``request_ingress`` counts the requests that may need a new line, from the REQ credit until the pair enters P3. A request whose line is active in the table as it is pushed, or is that of the request before it while that one has not allocated its line, is taken as a join and leaves the count at once. A credit is granted while the count, the credit of this cycle and a new line in P3 stay below the smaller of the free table entries and the free read-queue places, or below one when there is no such room. The specification (Back-pressure) and the interface specification (Credits and back-pressure) describe the rule. The trial was written on a branch of this session and is not merged. Its RTL, documents and unit-test change are kept as ``runs/2026-12-28-req-credits-against-table-room.patch``, which applies to the RTL of ``089274f``; the commit names below are those of the branch. Commits: ``980f272`` (first rule, with a second count of every request and one request at a time past the room), ``45ea212`` (single count, the rule kept), ``13debc9`` (documents), and ``847c918`` and ``a4e6d4d`` (the count's assertion, on its own clock and bounded by the table, every run the same).

The assertion of ``request_ingress`` bounds the count by the table, since a credit is granted only below the room. A scratch copy that took every pair off the count, joins included, fired it in all 12 runs.

Results
-------

All runs are ``signoff run --only lock,design,bench`` with seed 1. The patch is ``runs/2026-12-28-write-back-from-eviction.patch`` applied to a scratch copy (its document part left out on the branch, since it no longer applies there).

.. list-table::
   :header-rows: 1

   * - Figure
     - Main ``64074cc``
     - ``980f272``
     - ``45ea212``
     - Patch on main
     - Patch on ``45ea212``
   * - Late, bist / credits / ordering
     - 2 / 21 / 15
     - 2 / 16 / 20
     - 2 / 20 / 18
     - 7 / 30 / 40
     - 7 / 40 / 39
   * - Late, random / snoop / workload
     - 1,827 / 232 / 29
     - 1,773 / 69 / 27
     - 1,806 / 76 / 26
     - 1,779 / 487 / 35
     - 1,778 / 185 / 71
   * - Late, reset_apb / reset_both / reset_core
     - 11 / 5 / 12
     - 5 / 5 / 12
     - 5 / 5 / 12
     - 12 / 7 / 13
     - 12 / 7 / 13
   * - Lines held together (case A)
     - 3 of 39, largest 18
     - 2 of 39, largest 15
     - 0 of 39, largest 10
     - 4 of 39, largest 33
     - 2 of 39, largest 20
   * - Random at 0.85 (case B)
     - 163 of 566, largest 54
     - 25 of 589, largest 44
     - 29 of 586, largest 52
     - 385 of 570, largest 58
     - 100 of 595, largest 39
   * - Case B: last input / DBIDResp / read / credit
     - 43 / 43 / 77 / 0
     - 17 / 7 / 1 / 0
     - 15 / 12 / 2 / 0
     - 15 / 367 / 3 / 0
     - 36 / 37 / 1 / 26
   * - Cycles of case B
     - 3,887
     - 4,023
     - 4,161
     - 1,949
     - 2,105
   * - Lowest full-load draw (8 draws)
     - 0.8395, two below 0.84
     - as main
     - as main
     - 0.8432
     - as patch on main
   * - Workload spread / interleaved window, taken a cycle
     - 0.502 / 0.488
     - 0.214 / 0.479
     - 0.221 / 0.479
     - 0.500 (no steady part) / 0.461
     - 0.480 / 0.463
   * - Drained-queue joins above 8 held lines
     - 133 of 384
     - 2 of 384
     - 0 of 384
     - 300 of 384
     - 74 of 384

The full-load windows of ``+test=workload`` (0.838, and 0.972 taken and 0.831 completed for seed 2, 0.842 with the patch), the spread and run figures (149 and 100), and the slot runs of ``+test=ordering`` (61, 59 and 62 cycles) are the same in every column. In case B the mesh agent sent its 800 requests on average 30.9 cycles after their offer cycle on main and 37.8 cycles on ``45ea212`` (a print in a scratch copy of the agent), so the wait did move to the requester. Over seeds 1 to 6 of ``+test=snoop``, case B has 953 late lines on main and 240 on ``45ea212``, and case A 21 and 7.

New failures
------------

The case of ``+test=credits`` that takes the receive link to STOP with REQ flits held fails three times: "STATUS.RX_STOP reads 1 with the receive link in STOP and 4 REQ flits held". The case waits until the mesh stop has held no REQ credit for 100 cycles and takes it that the engine then holds a flit for each of its credits. Its hand-offs are held, so the new lines wait before P3 and the credits stop after 17 requests, with no flit left in the REQ buffer. The engine reports STOP correctly, but the case no longer reaches the state it was written for. The drained-queue case of ``+test=ordering`` still passes, but above 8 held lines its requests now find their lines retired, so it no longer covers joins to a line whose queue has just drained in the upper table entries.

Other rules tried
-----------------

Each was run the same way on the rule of ``980f272`` or ``45ea212`` and not kept:

- A limit of 8 or 12 on every request between credit and P3 (joins included) took the full-load window of ``+test=workload`` from 0.838 to 0.759 and 0.771. With 8 every full-load draw of ``+test=random`` rose to 0.8447 or more, and its late lines fell from 1,773 to 1,454. Why the window falls was not traced. One possible cause is that a shorter backlog sends more DBIDResps of AtomicStore before their lines are checked, each of which then needs a Comp on RSP as well.
- Four requests past the room instead of one: case B 162 of 584 late.
- Retiring entries counted as free: case B 139 of 562 late, since their write-back reads wait at the line-buffer port.
- Only the read-queue room left out: case B 54 of 613 late.
- No table match for the join prediction (about 1,700 cells less): case B 40 of 591 late and the spread window without a steady part.
- Joins predicted only for lines with operations queued: case B 33 of 595 (main) and 86 of 600 (patch), case A 4 of 39 (main). Not clearly better.

What remains
------------

The bound is not met. In case B the late lines left are mostly from the last input (the line-buffer port) and from DBIDResps one or two cycles late. Their cause was not traced here, and the previous record found such DBIDResps waiting on RSP behind first-response Comps. With the patch, 26 lines are late after a DAT-in credit wait and 37 after a late DBIDResp. A trace of the patch on ``45ea212`` (not committed) found 29 of about 5,000 pairs in ``+test=workload`` predicted as joins that allocated in P3, and P3 waits caused mostly by joins at the per-line limit, the descriptor write ring or the hand-off count, which delay the new lines behind them. The full-load draws keep their 1,657 late DBIDResps, which come from the backlog of joins at one request a cycle and from RSP.

A generic Yosys synthesis of ``request_ingress`` alone (RVT, slow corner) grows by about 1,975 cells, most of them the 24 line compares of the join prediction. The flow's synthesis and timing were not run. The new paths are the table's valid bits through a count of 24 to the REQ grant, and the REQ flit's line through the 24 compares to the ingress queue's write data and the count. Only seed 1 was run through signoff, and seeds 1 to 6 of ``+test=snoop`` alone.
