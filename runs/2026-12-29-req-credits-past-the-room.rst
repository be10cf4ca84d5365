REQ credits past the room for new lines
=======================================

``be21527`` grants REQ credits only against the room for new lines, and lets one request that may need a new line in at a time past that room. It took the spread window of ``+test=workload`` from 0.502 to 0.221 requests a cycle. A cycle trace found the cause in that limit of one, and since ``6b18698`` the limit follows the share of new lines among the recent requests.

Both rules were written and run on a branch of this session and are not merged, since the first-response bound is still missed with them. Commit names in this record are those of that branch: ``be21527`` is the rule of ``runs/2026-12-29-first-response-causes-and-req-credits.rst``, and ``6b18698`` adds the allowance past the room. The RTL and document changes of ``6b18698``, which include those of ``be21527``, are kept as ``runs/2026-12-29-req-credits-past-the-room.patch``, which applies to the RTL of ``44af391`` (that of ``db4b0b7``).

Method
------

A block included at the end of a scratch copy of ``atomic_engine_tb`` (not committed) printed in every cycle the count of requests that may need a new line, the free table entries and read-queue places, the room, the grant and its allowance, the pushes and pops of the ingress queue with their join marks, P3 and its stall terms, and the number of valid, retiring, active, held and first-pending entries. It also printed each pair that left P3 with its join mark and its hit, and each entry's allocation, retirement and release. The same block, without the terms that the older RTL lacks, was run on the RTL of ``bc15dbf`` (the RTL before ``be21527``). All runs are ``+test=workload`` with seed 1 at N = 24.

Cause
-----

The spread window offers one request every two cycles to the 24 lines of a spread group, each held with four operations queued behind its head.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bc15dbf``
     - ``be21527``, first 68 cycles
     - ``be21527``, measured window
   * - Requests taken a cycle
     - 0.502
     - 0.25
     - 0.221
   * - Pairs leaving P3, joins / new lines
     - 153 / 23
     - 16 / 0
     - 0 / 69
   * - Entries active / retiring / free (mean)
     - 23.0 / 0.3 / 0.7
     - 23.8 / 0.1 / 0.2
     - 13.5 / 8.8 / 1.7
   * - Cycles of a new line in the table, active / retiring
     - 113 / 5 (27 lines)
     - no new line
     - 60 / 38 (98 lines)

In the first 68 cycles of the window the table is full of the spread group's lines and the room is zero in 60 of them. The limit past the room is then one, and a credit stays in the count from its grant until its flit is pushed and marked as a join, four cycles later (grant, flit, capture and push, count). So the engine takes one request every four cycles although all 17 pushed are joins and are marked as such. The join prediction is not at fault: in the measured window all 84 unmarked pairs allocated and all 7 marked ones joined. At half the offered rate the spread lines run out of operations and retire before their next request arrives. From cycle 1313 a growing share of the requests needs a new line, and from about cycle 1560 nearly every one does. A new line stays in the table 98 cycles on average, 60 until it retires (fill, DBIDResp, operand delay, issue, eviction) and 38 more until its write-back read passes the line-buffer port, and 24 entries then carry at most 24 / 98 = 0.245 new lines a cycle. The window measures 0.221, with about 1.7 entries free on average through the loop of the credit. The state holds, since the rate of new lines stays below the rate offered. On ``bc15dbf`` the requests arrive in time to join, the table stays full of held lines, and only 23 of 176 pairs allocate.

Rule
----

Four credits in flight let joins reach a full table one a cycle. ``request_ingress`` keeps the join marks of the last 16 requests pushed, and the limit is the larger of the room and an allowance past it: 4 while at most 4 of the 16 were not joins, 2 while at most 8 were, and 1 otherwise. With n of 16 new, W credits past the room are expected to hold W n / 16 new lines, so each step keeps that at one or less, as the limit of one did. The count, the room and the rest of the rule are those of ``be21527``. The allowance adds 16 flops and a count of them to the grant, which starts from flops as before.

A first version that judged from the last 8 requests (4 while at most 2 were new, 2 while at most 4 were) took the window to 0.278 requests a cycle with no steady part. As the spread lines start to retire, a few new lines in a row took the allowance to one, and the window fell into the state above.

Results
-------

Seed 1, ``signoff run --only design,bench`` for the twelve runs and the bench built the same way for ``+test=first_response``. The base column gives the figures of ``bc15dbf`` (the RTL of ``db4b0b7``) as recorded before ``be21527``, and the column of ``be21527`` comes from its record and from runs of this session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ``be21527``
     - ``6b18698``
   * - Late, bist / credits / ordering
     - 2 / 21 / 15
     - 2 / 20 / 18
     - 2 / 27 / 19
   * - Late, random / reset_apb / reset_both / reset_core
     - 1,807 / 11 / 5 / 12
     - 1,790 / 5 / 5 / 12
     - 1,761 / 5 / 5 / 12
   * - Late, snoop (case A, case B)
     - 232 (3 of 39, 163 of 566)
     - 76 (0 of 39, 29 of 586)
     - 88 (1 of 39, 34 of 598)
   * - Late, workload / first_response
     - 29 / 139
     - 26 / 29
     - 26 / 29
   * - ``+test=first_response``, case A / case B
     - 3 of 39 / 136 of 564
     - 2 of 39 / 27 of 594
     - 2 of 39 / 27 of 594
   * - Workload windows, full load / spread / interleaved
     - 0.838 / 0.502 / 0.488
     - 0.838 / 0.221 / 0.479
     - 0.838 / 0.502 / 0.467
   * - Lowest of 100 full-load draws, N = 24 and 40
     - 0.8392
     - 0.8392
     - 0.8392

The spread window now has a steady part from cycle 1148 to 1433 with 91 requests queued at both ends. In the trace its allowance stays at four, 129 of its 143 requests are marked as joins, 131 of the 150 pairs that leave P3 join, and 23 entries are active on average. In the random case of ``+test=first_response`` the allowance stays at one in all 4,085 cycles, and in the random case of ``+test=snoop`` in all 4,122, so both run the rule of ``be21527``. Their other figures move because the agents share one random generator, so each earlier phase that runs differently changes the later traffic. Over seeds 1 to 6, ``+test=first_response`` is the same on both (240 late, case B 232 of 3,440), and ``be21527`` and this rule give 550 and 563 late in ``+test=snoop`` (case B 240 of 3,462 and 252 of 3,493), 121 and 129 in ``+test=credits`` and 138 and 146 in ``+test=ordering``. The interleaved window takes 0.467 requests a cycle, against 0.479 on ``be21527``. In the trace of both, its three hot lines leave 16 places of room, every request is a join, the ingress queue stays full and a credit is allowed in every cycle of the window, so the grant does not limit it. P3 stalls on joins in about 54% of its cycles on both. The difference comes from the traffic and state that the earlier phases leave, and was not traced further. In ``+test=ordering`` (seed 1) a new line waits in P3 for a free entry or read-queue place in 988 cycles on ``be21527`` and in 1,019 on ``6b18698``, 102 of them while the allowance is two, out of about 1,630 new lines in each. The full-load windows of seed 2, the spread and run figures (149 and 100) and the slow-run stream case (61 of 60) are unchanged.

The STOP case of ``+test=credits``
----------------------------------

The case still fails three times, as on ``be21527``, since its credits stop after 17 requests with no flit held. The case holds every hand-off, sends 90 requests over 16 lines, waits until the mesh stop has held no REQ credit for 100 cycles and then takes it that the engine holds four REQ flits. Its comment says so ("The engine then holds a flit for each of its credits"), and its message prints the four without reading them. The interface specification does not require that state. It requires RX_STOP to be 1 only when the receive link is in STOP and no flit is left in the capture registers and flit buffers, and it grants REQ credits "as far as Credits and back-pressure allows". Up to ``bc15dbf`` it granted them "up to the space of its receive buffer" and stopped them only when the ingress queue or the operation slots were full, so the case's premise followed from that text, and ``be21527`` changed the text together with the rule. The premise is therefore an assumption of the testbench about the grant policy, not a requirement. The engine answers correctly in the state that the case reaches (no flit held, RX_STOP 1). The state the case was written for stays reachable, since requests marked as joins leave the count at once. In a scratch copy of the bench (not committed) whose case sends its 90 requests in runs of eight on one line, taking the 16 lines in turn, the engine took 72 requests with the hand-offs held, four REQ flits were held when the link went to STOP, RX_STOP read 0 three times and then 1 once every request had its DBID, and the case passed on ``6b18698``. The case was added in ``48a00b1`` to kill the mutant that holds ``req_holding || rsp_holding`` at 0 in ``chi_receiver``, and as it stands it no longer reaches held REQ flits. The test is unchanged.

At N = 40, in scratch copies with ``LINES`` and the bench's ``PENDING_LINES`` at 40 (seed 1), ``be21527`` and ``6b18698`` give the same ``+test=first_response`` (30 late, case A 4 of 39, case B 26 of 530), and 36 and 39 late in workload, 81 and 79 in snoop, 14 and 16 in credits and 21 and 28 in ordering. The spread window at N = 40 has no steady part on either, as before ``be21527``, and takes 0.259 and 0.387 requests a cycle. The full-load and interleaved windows are 0.838 on both and 0.468 and 0.469.

Not run
-------

Synthesis and timing of the new terms, the sign-off bench at N = 40, seeds other than 1 in the sign-off bench, and a trace of each late line that ``+test=ordering`` gains (18 to 19 at N = 24, 21 to 28 at N = 40, 138 to 146 over seeds 1 to 6).
