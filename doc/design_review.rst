Design review
=============

Before design work started, the plan was read against the requirements by reviewers who had no part in it. They worked concrete cases through it step by step and recomputed its budgets, and they reported only faults that they could show with a failing case. Every finding in rows 1 to 11 was fixed in the plan. A second review of the plan, made on the same terms, found the cases in rows 12 to 16, and their fixes are part of the specification. A later change to the architecture is reviewed the same way and added here. Rows 17 to 19 come from the review of the re-pipelined control units and pipeline. Rows 17 and 18 are fixed in the RTL, and row 19 is fixed in the specification but not yet in the pipeline model. Rows 20 and 21 come from traces of the first-response misses in the testbench. Row 20 is fixed in the RTL, and row 21 is fixed in part. Rows 23 and 25 come from later traces of the same kind and are fixed in the RTL. Rows 27 to 31 come from the review of the corrections made after the first full pass, and name the testbench cases that cover them. Rows 32 to 46 come from the review of the first version of the redesigned operand path, made on the same terms, and their fixes are in the specification and the interface specification. Row 47 comes from a failing case of the testbench. Rows 48 to 50 come from a review, made on the same terms, of three changes after the operand path: the stream buffer's next line, the early AtomicStore response decided as the DBIDResp flit leaves, and the order at the line-buffer port. Rows 51 to 54 come from a review, made on the same terms, of the next three changes (``269d753`` to ``cc36986``): the data-array read captured one a cycle, the issue read ahead of fills and snoop data after a ready cycle, and the operation slot given back as the operation leaves I. They were reviewed as they stand on ``b57ad33``, whose RTL is that of ``35fb86f``, with the answer bit of row 48 beside them. All four rows are open.

In the last column a ``+test=`` name is a run of the testbench, and the message and pipeline models are the two Murphi models.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - Two operations on one line issue two cycles apart (a late operand, or the order A, B, A). The second reads the slot before the first has written it, both return the same old value and one update is lost. A write-back read could also overtake the last write.
     - high
     - Working-line register forwarding at any distance. Slot reads wait for an eviction of that slot in R, X or W. A line retires only after its eviction leaves W.
     - Pipeline model (issue gaps of 1, 2 and 3, order A, B, A), ``+test=ordering``, ``+test=random``
   * - 2
     - Dirty snoop data is stored without check bits, so a lock released from 1 to 0 is corrected back to 1 in R. A fill delayed behind write-backs also overwrites the newer dirty half.
     - high
     - SEC-DED encoders on the snoop-data path. A dirty bit per half discards a later fill of that half.
     - ``+test=snoop``, pipeline model (fill against dirty data)
   * - 3
     - A compare of up to 16 bytes brings 32 bytes (compare and swap values) and returns 16, but a slot held 128 bits and an egress entry held old value and header together.
     - high
     - 128-bit compare path. A 32-byte AtomicCompare takes a second operation slot. Egress regfiles hold old values only, with headers in flops.
     - ``+test=random`` (AtomicCompare of 2 to 32 bytes, matching and not)
   * - 4
     - DBIDResp at allocation and CompData at W make two egress writes per operation. A run falls to one every two cycles, and the queue stops draining while a DAT credit is withheld.
     - high
     - Dataless responses from a flip-flop queue onto RSP. The two egress regfiles form one 128-bit old-value queue for DAT.
     - ``+test=workload`` (``run_cycles_per_100_ops`` with DAT credits withheld), ``+test=credits``
   * - 5
     - A compare-and-swap run moves 128 bits in and 128 bits out per cycle, but the two 64-bit single-port banks give 128 bits a cycle in all, so the run reaches only one every two cycles.
     - high
     - Flip-flop operand buffer for the streaming line, loaded from the DAT-in register. The banks serve other lines.
     - ``+test=workload`` (run group with compare-and-swap), ``+test=ordering`` (operands out of order)
   * - 6
     - The line-buffer port budget left out fills, dirty snoop writes and write-back reads. Spread then costs 2 + 2/k cycles for k operations a line, and a line that becomes held during a run waits about 28 cycles for its first response.
     - high
     - No line-buffer write inside a run. The first operation takes the fill register. The first operation of a newly held line goes first at issue and at the response queues. The spread figure is measured on held lines with at least four operations each and counts the write-back read of each line.
     - ``+test=workload`` (``spread_cycles_per_100_ops``, ``snoop_to_response_cycles`` at most 10), ``+test=snoop`` (line held in mid-run)
   * - 7
     - The quarter-load bound needs a full-load rate of 0.25 (1 - i) / (0.4 - i), which is 0.85 at 15% idle, above the 0.8 that the plan allowed. Operations at quarter load also cost more energy, since none forwarded.
     - high
     - Forwarding at any distance. Full-load mix mostly runs. Idle power under 10%. SLVT only where needed.
     - Power of ``+test=idle``, ``+test=quarter`` and ``+test=workload`` on the final netlist
   * - 8
     - Credits already held by the mesh stop cannot be withdrawn. A request arriving during BIST or a core reset alone is lost, its hand-off pairs with every later request wrongly, and APB hangs on a core register during a core reset.
     - high
     - CHI link activation ports. The core reset is the slice reset and returns the links to STOP. BIST start refused unless the links are in STOP and the engine is idle. Core registers answer with PSLVERR during a core reset.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both``, ``+test=bist``, ``+test=credits``
   * - 9
     - CompDBIDResp is sent for an AtomicStore before its word is checked, so a double-bit error found later in R has no response left to carry it.
     - medium
     - CompDBIDResp only once the line has passed R and the word is good, otherwise DBIDResp and then Comp. A bad-word bit per word.
     - ``+test=ecc``, message model (early and late Comp)
   * - 10
     - A 55 um channel between the line macros cannot hold the pipeline and check-bit store (3,270 um2 of cells in 2,570 um2), and 576 word pins per macro need 110 um at four M5 tracks each.
     - high
     - Channel widened to 110 um. North pins in word order along the whole edge, counted exactly with spares.
     - Floorplan check in CI, placement run in runs/ with utilization and congestion
   * - 11
     - VSS landings on rows offset by 25 um give 10 VSS against 15 VDD on 250 x 125 um, and about twice the drop on VSS.
     - medium
     - VSS moved into the VDD rows and IR reported per rail. Replaced by the single grid of row 15.
     - ``signoff`` ir with per-rail sources
   * - 12
     - The slice cannot tell which hand-offs a write-back completes. Line L has hand-offs h1 and h2, with h2 still in the ingress queue behind a request that waits for a free table entry. h1 executes, L retires and is written back, and the slice grants L to a core. h2 then allocates L with an empty sharer vector, and that core's update is lost.
     - high
     - Release output (``tag_release_addr``, ``tag_release_count``) sent when a write-back is accepted, counting the hand-offs it covers. The slice keeps the line blocked until every accepted hand-off is released.
     - Message model, ``+test=ordering`` (hand-offs behind a full table)
   * - 13
     - A late data-array fill lands in a slot that belongs to another line. Line A takes slot 5, and its read waits behind write-backs. Dirty halves from the snoops make A held without the fill, and A executes and retires. The read is accepted and then the write-back, slot 5 goes to line C, and the data of A lands in it with valid check bits and no error.
     - high
     - A slot is freed only when its write-back has been accepted and its data-array read has returned and been discarded.
     - Pipeline model (late fill against slot reuse), ``+test=snoop`` (fill delayed behind write-backs)
   * - 14
     - A contended compare-and-swap run settles at half rate. Its 16-byte operands use both single-port banks, and the operands collected during a 40-cycle snoop round keep every new operand more than eight ahead, so each one spills and writes both banks, two bank cycles per operation.
     - high
     - On the streaming line DBIDResp is sent only after an entry of the flip-flop operand buffer is reserved. The buffer has 16 entries of 128 bits, sized for the round trip from DBIDResp to operand, so the banks only drain.
     - ``+test=workload`` (run group after a snoop round, ``run_cycles_per_100_ops``)
   * - 15
     - The power plan counted twice the bumps that a 50 um pitch gives, so the IR sign-off would be optimistic.
     - high
     - VDD and VSS alternate on one 50 um grid, 8 and 7 landings on 250 x 125 um. Only those landings are IR sources, and the M8 and M9 straps are sized for them.
     - ``signoff`` ir with the landings of each rail as its sources, floorplan check of the landing positions
   * - 16
     - The flit formats had no snoop target and no room for DAT parity. A CHI Issue B SNP flit has no TgtID, and a DAT flit with DataCheck needs 57 + 32 + 256 + 32 = 377 bits against 360.
     - high
     - TgtID in the SNP padding (bits 94:88), core i at node ``CORE_BASE`` + i. DAT parity of 8 data bits and one header bit in the 15 spare bits, driven and not checked on input.
     - ``+test=snoop`` (TgtID for each core), ``+test=random`` (parity of every DAT flit out)
   * - 17
     - Fills, dirty snoop writes and write-back reads wait at the line-buffer port while a newly held line's first operation is in the issue register. When about 20 lines become held together, their first operations issue one every two cycles for about 40 cycles, so a fill captured in that time waits about 40 cycles and its line misses the 10-cycle first-response budget. The wait is bounded only by about two cycles a pending line (64 at 32 lines).
     - high
     - A fill, snoop write or write-back read lets one first operation read the port ahead of it, and then goes before issue reads. Issue also leaves the operand banks to a full intake while any pending line, held or not, waits for its first operand, so that the fill case beside a compare-and-swap run is answered within 10 cycles (17 before).
     - ``+test=ordering`` (first response after data that arrives during another line's run; the dirty snoop data case is row 20), ``+test=workload`` (``snoop_to_response_cycles``, row 21)
   * - 18
     - A head refill from the descriptor RAM waits until the descriptor write ring is empty. While the table writes one descriptor a cycle the ring never empties, so the issue stage can stay idle with a held line waiting for its head (up to 102 cycles in ``+test=workload``).
     - medium
     - A refill reads when neither ring entry holds that line's head slot, and goes before a drain while the ring has room.
     - ``+test=workload`` (spread group, ``spread_cycles_per_100_ops``), which does not measure the wait itself
   * - 19
     - The pipeline stage I and row 6 give the first operation of a line the fill register, and the pipeline model checks that order, but the RTL has no fill register and the first operation reads its slot. The model therefore does not cover the port order that the RTL has.
     - medium
     - The fill register is taken out of stage I in the specification, and the port order of row 17 is described there. The pipeline model still has the fill register and is open.
     - Pipeline model, to be rerun on the new port order
   * - 20
     - A line turns held by dirty snoop data that arrives during a compare-and-swap run on another line. The run keeps the operand intake full, so write data stands at the head of the DAT-in flit buffer, and the SnpRespData flits wait behind it for two cycles. The first response comes 11 cycles after the data.
     - high
     - SnpRespData leaves the receiver on an output of its own, from the capture register or from a snoop-data register, and joins the flit buffer only when that register is taken. Every inbound channel also offers a flit in its capture cycle when nothing is stored ahead. The case is answered in 8 cycles, and in 7 with the response path of row 21.
     - ``+test=ordering`` (dirty snoop data during another line's compare-and-swap run)
   * - 21
     - In ``+test=workload`` the first operands of the 32 spread-group lines arrive one a cycle, and the last first response comes 41 cycles after its operand. Two of the 11 cycles from operand to response only wait, one in the flit buffer and one in the response queue's output register. The rest of the delay is the port: each first operation reads its slot and its eviction writes it, so first operations of different lines issue one every two cycles.
     - high
     - The flit buffer is passed as in row 20, and a first response, or any result while nothing of its channel waits, goes to the transmitter in its result cycle. The figure falls to 39 cycles, and the single first operation takes 9. The port share is left, since two port cycles per operation are the spread budget. Meeting 10 cycles for such a group needs a second line-buffer port or halves that are read and written on their own.
     - ``+test=workload`` (``snoop_to_response_cycles``, a listed goal miss at 39), ``+test=ordering``
   * - 22
     - The DAT-in receive channel frees one buffer space in a cycle in which both its main output and its snoop-data output take a flit, so each such cycle loses one DAT-in credit for good. With fewer credits the sustained run falls to 184 cycles per 100 spread operations and 244 per 100 run operations. Seed 1 of the bench never pops both outputs in one cycle, so the RTL run passed, while the synthesized netlist, whose bench stimulus differs, failed. Seeds 2 to 7 fail on the RTL too.
     - high
     - The channel frees two spaces when both outputs take a flit in one cycle. Seeds 1 to 8 of the sustained run give 100, 100 and 39 on the RTL and 100 and 100 on the synthesized netlist, whose twelve runs all pass. The bench still checks throughput on one seed and never checks that inbound credits come back at the end of a run.
     - ``+test=workload`` on the synthesized netlist (signoff's gate simulation), seeds 1 to 8 on RTL
   * - 23
     - A newly held line whose last half arrives as dirty snoop data while other held lines have spread operations queued is answered 11 cycles after that data. The port order puts evictions ahead of snoop-data writes, and a first operation passes other port users only with its read, so the line's own snoop-data write can wait behind an eviction of the spread issues.
     - medium
     - An eviction cannot wait, since the next line overwrites the working line as it leaves X, so the scheduler holds spread issues for two cycles after a snoop-data flit waits. Only the evictions of the spread issues that read the port before the first half was captured remain, at most two. The case is answered in 10 cycles (11 before) with seeds 3 to 6, and within 10 with each of seeds 1 to 40 (11 with 11 of them before).
     - ``+test=ordering`` (``first_within_round``, whose odd cases take the last half as dirty snoop data), and ``+test=ordering +dirty_first`` with ``+seed=1`` to ``+seed=40``
   * - 24
     - The spread-round order check of the ordering run is the first check to see the choice between a newly held line's first operation and a spread issue. With that choice reversed, the spread line whose turn it was loses its turn when a first operation issues, and the mutant survived the twelve runs. The first response itself stayed at 7 to 9 cycles.
     - low
     - The ordering run checks that each round of spread responses leaves in rising table-entry order, taken cyclically, while a new line turns held.
     - ``+test=ordering`` (``first_within_round``, four cases)
   * - 25
     - First operations are chosen lowest entry first. In a row of lines that turn held one after another, a line with a high entry waits for every lower line that turns held after it. In ``+test=workload`` with ``+seed=3`` a line held by its dirty data waited behind seven such lines, and its first response came 44 cycles after the data.
     - medium
     - First operations issue oldest first, in the order in which their lines became ready, from an order bit for each pair of table entries (``564de48``, in place of the earlier batches). Lines that turn ready behind a fill or snoop data that has waited two cycles at the line-buffer port let it go first (``55320ce``). The port is still taken by the fills, evictions and write-back reads of the lines ahead, so the bound is not met in every case (``signoff/pending``).
     - ``+test=workload`` with ``+seed=1`` to ``+seed=4`` (``snoop_to_response_cycles``)
   * - 26
     - The engine never takes all 64 line-buffer slots, although the specification has a new line wait only for a free slot among 64. No new line is allocated while 16 fills are outstanding or wait behind write-backs, so the table's 32 lines, one write-back and 16 fills take at most 49 slots (counted from the RTL, not measured). The ordering run's slot-exhaustion case reaches 33 and the snoop run's late-fill case 43. Seen by bench probes of the slot-exhaustion case, which takes one further line above 16 pending and 16 retired lines.
     - medium
     - The specification is changed to what the design does. A retiring line keeps its table entry until its write-back read, so at most N + 17 of the 64 slots are in use (41 at N = 24), and a new line waits for a table entry and read-queue room, never for a slot. The free-slot flag, which could not fall, is replaced by an assertion of the bound.
     - RTL assertion of the N + 17 bound in every run of a build with assertions on. ``+test=ordering +all_slots`` no longer matches the specification and is not run
   * - 27
     - The first-response interval started at the latest of the last snoop response, the line data and the first operand, each of which the engine can delay itself. A fill taken five cycles late behind other first operations, or a data-array read held behind 40 older write-backs, showed 9 cycles where the requester saw 17 to 24.
     - high
     - The interval starts at the last snoop response, and later only at the cycle in which the data array or the mesh stop offered the data or the operand, where the engine's read, DBIDResp or DAT credit left in time. A late request starts the interval when it should have left.
     - ``+test=ordering`` (fill offered during a burst of first operations, read behind 20 held write-backs), bound checked on every line of every run. The bench takes a DBIDResp as due in the cycle in which an idle engine sends it, 8 cycles after the REQ flit or 5 after a hand-off that comes later, and moves that cycle only by the cycles in which RSP had no credit, so a hold in P3 for the queue limit, a table entry, the read queue, slots or operand storage makes it late. A line whose DBIDResp waited for an RSP credit is not judged. A read is due 2 cycles after P3 took its request, or should have, later by the cycles in which the data array refused an access, and no earlier than the cycle after the read ahead of it was accepted. It also waits 2 cycles after an older write-back is accepted, where a write-back counts as older only if its line could have retired before the read's line was allocated. An operand or dirty half that waited for a DAT credit starts later by every cycle in which the engine held no credit back. Each run prints its misses by cause.
   * - 28
     - The interval ended at the first response of the line, which a DBIDResp satisfies, so a hot line whose first operation was starved showed 3 cycles. Lines that became complete in the same cycle got no allowance, so a correct engine failed at 11 and 13 cycles.
     - high
     - The interval ends at the response that carries the old value of the oldest operation (CompData, or Comp for an AtomicStore). Each first operation of another line that completed no later and issued after this line was complete takes two cycles off.
     - ``+test=ordering`` (hot line taken again by an AtomicStore during another line's run, three lines complete in one cycle by snoop response, fill and operand)
   * - 29
     - IR was judged at 1.25 times the power of the one-request-a-cycle mix only, while the spread traffic, with its decode, re-encode, fills and write-backs, may draw more, and a window could show 0.95 requests a cycle from a drained start while completing 0.68.
     - high
     - The sustained run prints a full-load window (runs on one hot line at a time, every type), a spread window and an interleaved window, each with its requests taken and operations completed a cycle and the same queue at both ends. The quarter-load run prints its own.
     - ``+test=workload`` and ``+test=quarter`` (window lines and their FIGURE bounds in ns). A window starts at the earliest cycle from which the queue is the same at both ends over at least half of its traffic. The interleaved window offers 1,440 requests, so that it starts once the per-line limit and the ingress queue hold the mesh stop back
   * - 30
     - A spread of 32-byte AtomicCompare needs two bank writes and two bank reads on both single-port banks, and the mixed spread group hid it. Three interleaved hot lines use the descriptor RAM for every request.
     - high
     - Run and spread figures are the largest over groups of one type and size (AtomicStore, AtomicLoad and AtomicSwap of 8 bytes, AtomicCompare of 8, 16 and 32 bytes). Interleaved hot lines have a window of their own.
     - ``+test=workload`` (twelve groups, each against its budget)
   * - 31
     - An operand buffer reserved at DBIDResp gives a run its entries divided by the round trip. A far requester on the 64-slice mesh is about 38 cycles away, so a buffer sized for the bench's 1 to 4 cycles gives about 0.4 operations a cycle.
     - high
     - The interface specification states operand delays of 6 to 38 cycles. The bench draws them over that range, near and far mixed, in the full-load window and in every group, and sends the first operand of a run group at the largest delay.
     - ``+test=workload`` (run and spread groups, full-load window)
   * - 32
     - A run of 64 32-byte AtomicCompare on a new line, offered one a cycle, with the first operand at 38 cycles and the others at 6. The first version of the operand store took an operand only for slots marked as streaming, and the line streams only once its first operation issues, so operations 21 to 36 went to the banks at two cycles each at I, about 125 cycles per 100.
     - high
     - Storage is chosen per line in P3. The first operation takes the head pair of its table entry, and every other operation a pair of a shared pool of 49 (the per-line queue limit of 48 and one operation at I), so the whole backlog of one line fits. No per-slot stream bit is kept.
     - ``+test=workload`` (run group of 32-byte AtomicCompare, 100 cycles per 100 operations, 508 with the RTL before the change)
   * - 33
     - The store kept 40 entries free for the streaming line, its mean need, and head operands ignored the limit. Twenty lines with 32-byte heads at 38 cycles filled the store, and a 32-byte run then went at one operation every four cycles.
     - high
     - The threshold is removed. Heads have pairs of their own. The run budget is claimed only while no other line has an operation outstanding other than its first, and the rates outside that condition are stated in the interface specification.
     - none yet (no case fills the pool from other lines during a run)
   * - 34
     - A first operation whose 32-byte operand found the store full went to the banks, spent two cycles at I behind two bank writes, and was answered 11 or more cycles after its operand.
     - high
     - The first operation of a line always takes the head pair of its table entry, which is free whenever the entry is, so it never reads the banks.
     - none yet (no case fills the pool before a first operand arrives)
   * - 35
     - The store size assumed a run that never pauses, but first operations of other lines go ahead of it and a two-cycle bank operation holds I, so the single pair of margin overflowed. The margin of 48 + 2 was a count, not a time.
     - high
     - The pool is sized from the queue limit (L + 1 pairs), a count of operations, so a paused run still fits.
     - none yet (the run groups do not pause)
   * - 36
     - The dirty second half of a line waited in the DAT-in flit buffer behind operands bound for the banks while the single snoop-data register was taken. The line was held about 6 cycles late and answered after about 12.
     - medium-high
     - Two snoop-data registers, so both halves of a line wait in registers. Only a third snoop-data flit joins the flit buffer.
     - ``+test=random`` takes flits through the second register (450 cycles with seed 1, counted with a temporary probe), checked against the reference model. No case measures the wait of the second half itself
   * - 37
     - A sustained spread of 32-byte AtomicCompare with 96 queued holds store entries for about 165 cycles, and the store and banks together serve 0.49 operations a cycle. The 144-of-190 figure held only when the operands arrived before the group.
     - medium
     - The spread budget is stated for the spread group, whose operands arrive before it starts (94 of 190 bank cycles). A spread whose 32-byte operands arrive while it runs is stated to fall toward one every four cycles for the operations in the banks.
     - ``+test=workload`` (spread group of 32-byte AtomicCompare, 149 cycles per 100 operations, 534 before)
   * - 38
     - Heads took store entries, so the same-line throughput depended on N, against the requirements.
     - medium
     - Head pairs are one per table entry. The pool, the queue limit, the stream buffer and the records do not depend on N.
     - none yet (built and run at N = 24 only)
   * - 39
     - The specification still described the reserved operand buffer beside the new store, and the ordering run expected 16 DBIDs for loads and 8 for 32-byte AtomicCompare on a withheld streaming line.
     - medium
     - The operand buffer is removed from the specification. The ordering run is specified to stop at 48 queued operations for every type.
     - ``+test=ordering`` (a listed miss: the run still expects 16 DBIDs and stops there, so its later cases do not run)
   * - 40
     - Store entries were offered a cycle ahead without leaving out the entry just taken, so one entry could be given twice, and 16-byte operands in odd entries left no free pair.
     - medium
     - Every operand takes a whole pair. The offer is chosen a cycle ahead, leaves out the pair on offer to P3 whether or not P3 moves on, and counts in the pairs freed in that cycle. An assertion checks that a reserved pair is never reserved again.
     - RTL assertions, which fire only in a build with assertions on. Such a build of eight runs raised none
   * - 41
     - The first-response bound and the operand delay were defined partly by internal events (P3, issue), and a delay measured at ``mesh_dat_in`` included the waits for DAT-in credits that the engine itself caused.
     - medium
     - The DBIDResp reference is the engine's idle latency from the REQ flit and its hand-off. The operand delay leaves out the cycles in which the mesh stop held the flit for want of a credit.
     - Every run checks the first response of each line by these rules. Ten of the twelve runs miss the bound, as eleven did with the RTL before the change, mostly through requests that the engine held in P3
   * - 42
     - The operand delay range of 6 to 38 cycles was asserted from an assumed 8 x 8 layout, one cycle a hop and 4 cycles of queueing, and SnpRespData flits take DAT-in cycles from the operands.
     - medium
     - The range is marked as an assumption for the top-level owner. The queue limit is L = D\ :sub:`max` + 10 and the storage is given as formulas of it. The cost of snoop data on DAT in is stated.
     - none (an assumption for the top-level owner)
   * - 43
     - The run claim held only once the lag was set: a first operand at 6 cycles and a second at 38 gives about 150 cycles per 100 over 64 operations, and the bench favoured the claim by sending the first operand at the largest delay.
     - low-medium
     - The run budget is stated from the first response of the run, for operands no later after their DBIDResp than the first one, with the pause of a later operand stated. The figure is defined to include the start of the run.
     - ``+test=workload`` run groups, which send the first operand at the largest delay. None sends a later operand second
   * - 44
     - A run of AtomicStore on a new line answers about 46 operations with DBIDResp and Comp, about 110 RSP flits for 64 operations, and the figure did not say which response it counted.
     - low-medium
     - The response counted is defined for each type, and the RSP condition for AtomicStore runs is stated.
     - ``+test=workload`` (run group of AtomicStore, 133 cycles per 100 operations, a listed budget miss)
   * - 45
     - Unstated: whether 32-byte bank writes keep the three-cycle intake bound, in which cycle a two-cycle operation at I reads the line buffer, and what becomes of stream-buffer entries and stream bits when the streaming line changes.
     - low
     - An operand bound for the banks waits at most five cycles, or six for a 32-byte one, since issue holds its picks once the operand has waited two. A two-cycle operation is shown to the pipeline in its second cycle at I and reads the line buffer then. The stream moves to another line only when the stream buffer is empty, and no stream bits are kept.
     - none yet
   * - 46
     - Stale totals (62,000 cells, and 84,000 with the store), a utilization of 56.5% on the frozen die, bump counts of 8 and 7 against 11 and 10, and low flop counts in the estimate.
     - low
     - The totals start from the synthesis (106,603 cells at N = 32, 102,977 at 24) plus about 41,000 estimated for the operand path, 41,819 synthesized (144,796 in all). The die is estimated again at 48% (about 371 x 186 um core), and the bump and flop counts are corrected.
     - Flat synthesis at N = 24 before and after the change
   * - 47
     - A line whose two halves both arrive as dirty snoop data is held without its fill. It can run, retire and be written back while its own data-array read still waits in the read queue behind older write-backs, and the read then reaches the data array after the release, at a location that the slice may have handed on. The ordering run's slot-exhaustion case of the bench with 32 pending lines, on the RTL with 24, read location 5974 at cycle 17071 after its write-back was accepted at 17066 and released at 17067, and location 5999 one cycle later. The hazard does not depend on N. Waiting for the read to return before the write-back instead held the late-fill case of ``+test=snoop`` at N = 32, since that case holds the fills until the lines have retired.
     - high
     - A write-back starts only once the data array has accepted the read of its own line. ``data_array_port`` keeps a bit per table entry, set at allocation and cleared when the read is accepted, and an assertion checks that no write-back read is taken while its bit is set. The wait ends without any later write-back, because a read waits only for write-backs ahead of its own.
     - ``+test=ordering`` (slot-exhaustion case) of the bench as it stood with 32 pending lines, which reads after the release without the fix and not with it. The bench with 24 pending lines does not reach the race with ``+seed=1`` to ``+seed=4``, so only the assertion watches it there. ``+test=snoop`` (late-fill cases)
   * - 48
     - The answer bit of an operation slot was written each time a DBIDResp left and read by slot number when the result reached W. The slot is given back at the pick, while the operation can still wait at I for the line-buffer port, so a new request can take the slot and rewrite the bit first. A store answered with CompDBIDResp then also got a Comp, and a plain store whose slot went to a store of a checked line lost its Comp and never completed. A unit bench of ``response_queue`` showed both sequences, and a probe in the testbench saw a slot reused between pick and result one or two times a run, so far only with harmless types.
     - high
     - The bit is read in the operation's first cycle at I and travels to W in the descriptor as ``early_comp``, and the slot is given back only as the operation leaves I. An assertion fails if a slot issues while its own DBIDResp is still queued. The same race failed random seeds 6 to 8 of a private build of the testbench with a Comp that matched no open request.
     - ``+test=ordering`` (an AtomicStore held at I by a burst of dirty snoop data while all operation slots are taken, its slot reused by a store to a held, checked line, at gaps 2 to 5), which leaves the store without its Comp on ``0867321`` at gaps 3 and 4 and passes with the fix. Since ``7c71539`` the run also drives the sequence with two completions (a store answered with CompDBIDResp as its DBIDResp leaves a held queue, its slot then reused by a plain store before its result, at gaps 2 to 5), and each watched store must get exactly one completion. On ``0867321`` it fails at gaps 2 and 3 with a second completion and a Comp that matches no open request, and it passes on ``b57ad33``. Assertion in ``response_queue``
   * - 49
     - The throughput condition of an AtomicStore run said only that no DBIDResp of another request shares RSP with the run. A run answered with Comp while stores to another checked line get CompDBIDResp drops to one response every two cycles, and a store to a bad word still gets DBIDResp and a Comp with DERR.
     - low
     - The interface specification (Throughput) and the specification (Rates) name DBIDResp and CompDBIDResp of other requests, and the stores to a bad word.
     - Document only
   * - 50
     - A request that joins the next line waits in P3 while the stream buffer is full, which the Back-pressure list did not name. With 46 entries of the streaming line waiting for operands, the next line's third request waits with no DBIDResp, and every request behind it waits too.
     - low
     - The Back-pressure list names the wait and when it ends (an operation of the streaming line issues).
     - Document only
   * - 51
     - A line L has its data and the operand of its first operation and waits only for its snoop answer, which brings both halves as dirty data. Sixteen other lines, whose snoops answer later, have their data-array reads outstanding, and the data array returns them one a cycle from a few cycles before L's last SnpRespData flit. Since ``269d753`` the capture register takes the next line in each cycle in which the captured one is written, and a fill goes ahead of snoop data at the line-buffer port, so L's halves wait for the whole burst. A directed case in a scratch copy of the testbench answered L 20 to 23 cycles after its last snoop response at 8 of 11 offsets between the burst and the answer, and in 7 cycles at the others. On ``97f67aa``, before the change, the same case took 7 to 9 cycles at every offset, because the register took one line every two cycles and snoop data had the cycles between.
     - high
     - Open. ``fill_sure`` in ``data_array_port`` takes no account of waiting snoop data. A trial in a scratch build also kept the register from taking a line while a snoop-data flit waits (``snoop_in_valid``). The case then took 7 to 10 cycles, but the first responses later than 10 cycles in the nine failing runs of the same private build rose from 427 to 457 (``snoop`` 84 to 92, ``ordering`` 30 to 42, ``random`` 214 to 224), since the fills that it delays are the last input of other lines. The balance between the two kinds of line is not settled.
     - None in the testbench, which times no data-array burst against a dirty answer, although its runs meet the wait. A probe in a scratch build found a snoop-data flit behind 16 fills in a row in ``+test=ordering``, 7 in ``+test=snoop`` and 4 in ``+test=random``, and 5, 12 and 4 flits behind three fills or more. The scratch case (not committed) holds 16 reads at the data array and returns them one a cycle, starting from 4 cycles before to 6 cycles after the first dirty flit of L is due, with L's first operand at the shortest operand delay
   * - 52
     - Since ``830d538`` the issue read goes ahead of a fill and of snoop data in a cycle after a line was ready, and that term takes ``read_valid``, which comes from the compares of the issue slot with R, X and the working line. It gates ``fill_ready`` and ``sdat_ready``, and through them the line-buffer address, the check bits written to the store, the fill and snoop-data grants that the table counts and the consume of the data-array port. The placement of the frozen RTL (record "Placement of the frozen RTL") reads -216.5 ps of setup (TNS -260.0 ns) against -106.3 ps for the RTL of ``4ab3068``, worst at the line buffer's ``read_check`` from ``iss_stream`` through 29 cells.
     - high
     - Fixed in ``fc57342``: the issue read goes first on the registered ready bit and the issue register's own valid flop (``iss_held``), without ``read_valid``. The twelve bench runs give the same logs as before, cycle for cycle, and the placement of that commit no longer has ``read_check`` or the line-buffer address among its worst paths (record "RTL timing at placement after the freeze"). Before the fix, this review suggested letting the issue read go first on the registered ready bit and the held issue register alone, without ``read_valid``. The port then stays idle for a cycle when the operation at I forwards or waits for an eviction, and the capture rule of ``269d753`` still holds, because it already takes no line after a cycle with a ready line. A scratch build that takes the term from the issue register's ``iss_valid`` in place of ``read_valid`` ran the twelve runs with the same misses and end cycles as ``b57ad33`` and no assertion. Its timing was not measured.
     - The placement run of that record. No run after a change
   * - 53
     - The port order in the specification says that each first operation that passes a fill, snoop data or write-back read is one for which the latency bound allows two cycles. Since ``830d538`` a spread operation that waited at I passes them as well in a cycle after a line was ready, and the bound allows nothing for it. Spread operation X waits at I in cycle 0 while the first dirty half of line L is written, and line F becomes ready in that cycle. X reads ahead of L's last half in cycle 1, and F's first operation reads ahead of it in cycle 2, so the half is written at least two cycles later than before the change, and X's cycle has no allowance. F's cycle has none either when F's last snoop response came after L's, since the bound allows only for lines that were complete no later than L. A probe in a scratch build counted 298 to 338 cycles a run in which a read other than a first operation passed a fill or snoop data in ``+test=random`` (seeds 1 to 15), 47 in ``+test=snoop`` and 29 in ``+test=ordering``.
     - low
     - Fixed in ``92d2534``: the port order in the specification names both costs, which count against the 10 cycles like the evictions of spread issues.
     - Document only. No case measures the cycles that L loses
   * - 54
     - Since ``c70470f`` the operation slot goes back as the operation leaves I. The table of operation-queue events in the specification still has the slot of an issued operation back in the free vector two cycles after its issue and offered again three cycles after it at the earliest, and the comment above the answer bit in ``response_queue`` says that the slot goes back at the pick. An operation can wait at I for many cycles, and a probe counted 395 to 428 operations a run of ``+test=random`` that waited four cycles or more.
     - low
     - Fixed in ``92d2534``: the table and the comment name the cycle in which the operation leaves I.
     - Document only

The review of rows 51 to 54 read in full the RTL changes of ``269d753``, ``830d538``, ``c70470f`` and ``cc36986`` and of ``514f89e``, which reached main in the same merge, together with ``line_buffer``, ``data_array_port`` and ``issue_scheduler`` as they stand on ``b57ad33``. It read the parts of ``execution_pipeline``, ``response_queue``, ``snoop_sequencer``, ``operation_queue`` and ``atomic_engine`` that these changes meet, and of ``pending_line_table`` only its fill and snoop-data events. It did not read the receiver or the rest of ``pending_line_table`` and ``operation_queue``. These cases were worked through and showed no fault. A line is never taken over one not yet written, because each term that keeps a fill off the port (an eviction, a waiting first operation, an issue read after a ready cycle) is known from flops a cycle ahead and is part of ``fill_sure``. An issue read that passes a fill or snoop data never reads the slot being written, because a line becomes held only after its own writes. No fill, snoop data or write-back read waits for good, because issue reads pass them only after a ready cycle and every pick while a line is ready is a first operation. An operation slot is neither given back nor answered again while its operation waits at I, and its answer bit is also read in the first cycle at I. A build of the testbench with assertions on ran the twelve runs, and ``+test=random`` from seeds 2 to 15, on ``b57ad33`` with no scoreboard or assertion error. They failed only on the first-response bound and the full-load budgets, with the same first-response misses, run for run, as the record "Fill capture, port order and slot return" gives for ``cc36986``. The assertion that no line is taken over one not yet written fired in ``+test=snoop``, ``+test=ordering`` and ``+test=random`` when either term of ``fill_sure`` was removed, and when the line buffer took the ready cycle unregistered. The pipeline model was not rerun for the new port order (row 19).

The stream switch (``15d3d6a``, ``f8f8b8a``) and the arbitration of each line-buffer half (``b5d3542``) were reviewed on the same terms as they stand on ``e363151``, and no fault was found, so they add no row. The review read both changes in full with the parts of ``issue_scheduler``, ``operation_queue``, ``pending_line_table``, ``line_buffer``, ``execution_pipeline`` and ``data_array_port`` that they meet. It did not read ``snoop_sequencer``, ``response_queue``, ``request_ingress``, the rest of the table's P3 stage or the write-back and release parts of ``data_array_port``. A scratch monitor bound into the testbench kept a copy of every half-line macro write and its check bits, compared each half read and each pending bypass with it, and checked at every eviction that each word of a half left unwritten already held the working line's data and check bits, so that a SEC-DED correction reaches the macro. Ten runs under the monitor (``ecc``, ``stream``, ``random`` seeds 1 and 2, ``snoop``, ``workload``, ``ordering``, ``reset_core``, ``bist``, ``reset_both``) compared 69,272 half reads and 83,334 unwritten words with no error, and reached 764 stream switches (67 of them walking the RAM, 48 with joins during the walk), 796 drops (208 lines taken again), 1,114 fills split over two cycles and 7,017 evictions of one half. No run reached a reset during a split fill, which was worked through by reading only. Two weaknesses showed no failing case: a partial fill clears both of a slot's wanted bits in the data-array port, which are read only at capture, and the scheduler counts a fill of one half as taken, so the two-cycle wait starts again for the other half.
