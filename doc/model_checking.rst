Model checking
==============

Two Murphi models check the engine's part in the slice's coherence and the pipeline's read-modify-write of line state. The message model follows one line through hand-off, snoops, data-array read, execution, write-back and release, with the cores and the slice around it. The pipeline model follows the same work cycle by cycle through the stages I, R, X and W and the single-port line buffer. Both are sized at the smallest point at which requests collide, and both are checked with rumur.

Each model holds a small set of switches, one for each design rule that it checks. In the design every switch is true. With a switch set false the same model must find the error that the rule prevents, which shows that the checks can see that error.

Running the models
------------------

You run both models with ``make model``, which calls ``model/run.sh``. The script needs rumur (Debian package ``rumur``) and a C compiler. For each model it generates the verifier, compiles it with ``cc -O2 -mcx16``, runs it with a limit of five minutes and prints its verdict and state count. It then runs every switch variant and expects each to find an error. The script exits non-zero when a model finds an error, when a variant finds none, or when a run does not finish. Generated files and logs are placed in ``build/model`` (set ``MODEL_BUILD`` to move them, and ``MODEL_TIME_LIMIT`` to change the limit).

Results
-------

The figures below are from rumur 2025.02.02 on a machine with 15 hardware threads that other jobs shared. The verifier uses every thread, so the time depends on the load and on the machine.

.. list-table::
   :header-rows: 1

   * - Model
     - Result
     - States
     - State size
     - Time
   * - message
     - no error, liveness proved
     - 1,051,340
     - 28 bytes
     - 12 to 14 s
   * - pipeline
     - no error, no deadlock
     - 15,870,306
     - 61 bytes
     - 40 to 80 s

Every switch variant finds its error within 3 s and 2 million states. Their exact state counts vary from run to run, because the verifier's threads reach the error in a different order.

Message model
-------------

The model (``model/message.m``) has two cores, one line and two atomic requests. A core holds the line invalid, shared clean, unique clean or unique dirty, and it can write its unique copy (two writes in a run). While no hand-off of the line is unreleased, the slice can grant a shared or a unique copy and take a dirty write-back, and a core can drop a clean copy without telling the slice. Each request is an AtomicStore or an AtomicLoad that adds one to either half of the line. The requests reach REQ in in order, and the tag pipeline hands each one off in the same order. A hand-off carries the directory's sharer vector at its acceptance, or an empty vector when an earlier hand-off of the line is still unreleased.

The engine has two pending-line entries. It pairs the k-th request with the k-th hand-off, joins the line's open entry or allocates a new one, and answers with DBIDResp or CompDBIDResp. A new entry sends SnpUnique to each core in its hand-off's vector and reads the data array. A snooped core answers with SnpResp, or with SnpRespData in two halves that can arrive in either order. The line is held when every core is counted and both halves are present. Each operation executes once it is at the head and its operand has arrived, and it is answered with CompData or, for a store that got DBIDResp, Comp. When the queue is empty the line is evicted, written back, and released to the tag pipeline with its count. Read data returns in order. Every message waits in its own channel until its receiver takes it, so messages from different senders pass each other.

The checks are:

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - No core holds a copy while a line is held or an atomic executes. The slice never grants the line while a hand-off is unreleased. CompDBIDResp is sent only when no core holds a copy. The directory names every core with a copy, and a unique copy is the only copy.
   * - data
     - An atomic reads the newest value of the line. Every copy in a core is the newest. A write-back has every update, and an idle line's data-array value is the newest.
   * - order
     - Atomics execute in REQ order.
   * - messages
     - A response, snoop response, operand or read data that its receiver does not expect is an error.
   * - deadlock
     - No state is stuck, and from every state a state is reachable in which both atomics are answered and released (a rumur liveness property).

Reachability checks (rumur ``cover``) confirm that the runs include a release while the next request waits in the ingress queue, a release that covers two hand-offs, a fill discarded after dirty data, a line held before its fill, a fill that returns after its line has retired, CompDBIDResp, a Comp that arrives after its line has been released, and a new grant to a core after a release.

The model leaves out the pipeline (an atomic executes in one step), ECC and DERR, the operation kinds other than an add, other lines, credits and the link layer, and the directory state field. The slice's own transactions with a core complete in one step, so a grant, CompAck included, is finished before the slice accepts a hand-off.

Pipeline model
--------------

The model (``model/pipeline.m``) is clocked. One rule is one cycle of I, R, X, W and the line-buffer port, and the other rules are inputs that arrive between two clock edges: a request, an operand, the snoop responses, the data array's accepting a read or a write-back and its read data. It has two pending lines, three line-buffer slots (two active lines and one retiring), four operation slots and three line addresses. The addresses are a rumur scalarset, so rumur treats them as interchangeable. Each half of a line holds a line address and a version. Every operation adds one to the version of its line, so a check sees both data of another line and stale data of the right line.

In I the scheduler may pick any held line whose head operation has its operand, or none. The operation takes the working-line register if the youngest stage ahead of it (R, then X, then the register itself) holds its line. Otherwise it takes the fill register if it is the line's first operation, or reads its slot. If the youngest stage ahead holds another line, the operation carries that line's eviction. In a cycle that issues nothing, if the line in the working-line register has an empty queue, an eviction is issued alone. X executes from the register or from R's data, loads the result into the register and hands an evicted line to W. W writes the evicted line to its slot and answers the operation.

The port gives W's eviction write the first place, then one of a fill write, a dirty snoop half and a write-back read, in any order, and issue reads last. An operation that forwards or takes the fill register needs no port cycle. The data array accepts a read only when no write-back is waiting, returns read data in order into the fill register and accepts write-backs in order. A snoop round is either clean or dirty, and dirty data arrives as two halves that each need a port write.

The checks are that every operation reads the newest value of its line, that operations of a line execute in REQ order, that a write-back carries the newest value of its line, that the working-line register always holds the newest value of its line, and that after the last request the engine drains with every update in the data array. Reachability checks confirm forwarding at issue gaps of one, two, three and more cycles, the order A, B, A, a slot read waiting for its eviction, a first operation taking the fill register, fill halves discarded by dirty bits, a line held before its fill, and a late fill discarded after its line has retired.

Deadlock is checked with rumur's stuttering check: a state from which only idle clock cycles lead on is a deadlock, and a drained engine toggles a flag so that it does not count as one. A livelock would need a cycle of distinct states. None exists, because every rule other than an idle clock consumes a request, an operand, a snoop response, a read or a write-back, or moves work down the pipeline, and none of these comes back.

The model leaves out the following, and you should not expect it to find faults there:

- The stream buffer, the operand buffer and the operand banks. They hold descriptors and operands in queue order and do not change which operation issues or which line data it sees. Any operand latency is covered by the operand input.
- The descriptor RAM, ECC and bad words, the response queues and credits, the operation kinds, and the second slot of a 32-byte AtomicCompare.
- First-operation priority at issue. The scheduler may pick any ready line, which includes that priority.
- More than four requests in a run. The four operation slots therefore never run out, and REQ back-pressure on full slots is not exercised.

Four requests is a cut. A rumur liveness property on the pipeline took about four minutes for three requests (5.4 million states without the scalarset), and for four requests without the scalarset (95 million states) it did not finish in fifteen minutes, so the pipeline uses the stuttering check, and the scalarset keeps four requests well inside the limit.

Rules for the specification
---------------------------

Each rule below was a choice made in writing the models, and each is checked by them.

#. ``tag_release_count`` counts the requests that joined the line before its eviction. A hand-off whose request is still in the ingress queue when the line is written back is released later, with the write-back of the line that its request joins.
#. A request joins the pending line of its address while that line is gathering or held. After the line's eviction, a request for the same address allocates a new entry. Its snoops come from its own hand-off, whose vector is empty while the slice still blocks the line.
#. A data-array read is issued only when no write-back is waiting for the data array, including a line that is retiring and whose slot has not been read yet.
#. A dirty bit per half is set by SnpRespData and discards the data-array fill of that half, whether the fill arrives before the line is held or after it has executed.
#. CompDBIDResp is sent only to an AtomicStore that joins a line that has already executed an operation. Every other store gets DBIDResp and then Comp after it executes.
#. A Comp or CompData can leave after the write-back and release of its line, because its response waits for an outbound credit. This is correct, since the update is in the data array before the release.
#. A pending-line entry and its line-buffer slot are not reused while their data-array read is outstanding. Read data for a line that has retired, or for a slot whose halves are both dirty, is discarded without a line-buffer write.
#. The slice finishes a grant to a core, CompAck included, before it accepts a hand-off of that line, so the sharer vector is current.
#. An eviction is decided in I and travels through R, X and W, either with the operation that displaces the working line or alone when the working line's queue is empty. A read of a slot, for issue or for write-back, waits while an eviction of that slot is in R, X or W.
#. An operation forwards from the working-line register exactly when the youngest stage ahead of it (R, then X, then the register) holds its line. Otherwise it reads its slot and carries the eviction of the line ahead.
#. A line retires when its eviction leaves W only if no operation joined it meanwhile. An operation that joins during the eviction keeps the line active and reads the slot after the eviction's write.
#. The line-buffer port serves W's eviction write first, then a fill, a dirty snoop half or a write-back read, and issue reads last.
#. A line's first operation takes the fill register only if the register holds that slot's fill, the fill has already been written to the slot and neither half is dirty. Otherwise it reads the slot.
#. A slot is freed by its write-back read, and becomes usable once its data-array read has returned.

Counterexamples and bench cases
-------------------------------

Only one counterexample came from the design as modelled. The first version of the message model checked early completion when the requester received Comp, and rumur found a run in which the store executed, the line was written back and released, and a core was granted a copy before the requester took its Comp. That run is correct (rule 6), so the check was moved to the point where CompDBIDResp is sent.

The other counterexamples come from the switch variants. Each shows the failure that one rule prevents, and each should become a bench case.

.. list-table::
   :header-rows: 1

   * - Rule removed
     - Counterexample
     - Bench case
   * - release counts the requests that joined (rule 1)
     - The first request's line is written back while the second hand-off has been accepted and its REQ flit waits in the ingress queue. A release with count 2 frees the line, and the slice grants it to a core before the second atomic executes.
     - ``release_count_split``: two atomics to one line, the second REQ flit held back until the first line's write-back is accepted while its hand-off goes through at once. Expect two releases with ``tag_release_count`` 1 each, the second after the second write-back, and a second old value equal to the first's result.
   * - read waits for write-back (rule 3)
     - The second request allocates a new entry after the first line's eviction, and its read is accepted before the first write-back, so it reads the value from before the first atomic.
     - ``read_after_writeback``: two atomics to one line, the second arriving after the first line's eviction, with ``da_wr_ready`` held low for 50 cycles. Expect no read of that location until the write is accepted, and a second old value equal to the first's result.
   * - dirty bits (rule 4)
     - A core returns both halves dirty before the data array's read data, and the fill overwrites a dirty half. The next atomic reads the data array's older value. The pipeline model finds the same case at the line-buffer port.
     - ``dirty_before_fill``: a line with a dirty sharer, ``da_rdata_valid`` held back until both SnpRespData flits have arrived, and a second run with one half before and one after the fill. Expect the old value from the snoop data.
   * - CompDBIDResp only on a checked line (rule 5)
     - An AtomicStore is the first request to a line with a sharer and gets CompDBIDResp while the sharer still holds its copy.
     - ``store_completion_with_sharer``: AtomicStore as the first request to a line with a sharer. Expect DBIDResp and, after the SnpResp, Comp. A second AtomicStore to the held line after its first operation expects CompDBIDResp.
   * - none (rule 6)
     - Comp leaves after the line's release and a new grant to a core.
     - ``comp_after_release``: AtomicStore answered with Comp while RSP out credits are withheld after it executes. The write-back and the release can come before Comp, and the bench must accept that order.
   * - slot not reused with its read outstanding (rule 7, the pipeline switch ``SLOT_REUSE_RULE``)
     - Line A takes slot 0, and its read is accepted but its data held back. The core returns both halves dirty, so A is held without its fill, executes, evicts, retires and has its slot read for write-back. Line C then takes slot 0, and A's late read data lands in slot 0 as C's fill. C's first operation takes it from the fill register and reads line A's data. Another run shows the same with A itself allocated again in place of C, so the stale data even carries the right line address.
     - ``late_fill_slot_reuse``: line A with a dirty sharer and ``da_rdata_valid`` held back, every other line-buffer slot kept busy so that the next allocation can only take A's slot, then a request to line C, and A's read data released only after C's allocation. Expect C's old value from C's own read. Repeat with a second request to A in place of C and expect the value from A's write-back.
   * - interlock on R, X and W (rule 9, the pipeline switch ``EVICTION_INTERLOCK``)
     - An operation empties its line's queue, so an eviction of the line is issued. A new request joins the line while the eviction is in R, and its operation reads the slot before the eviction's write.
     - ``join_during_eviction``: an AtomicLoad ADD on a held line, a second AtomicLoad ADD to the line whose operand arrives one, two and three cycles after the first issues, and the order A, B, A with B one cycle behind the first A. Expect every old value to include all earlier adds.
