Far atomic engine interface
===========================

The engine is one flat block, ``atomic_engine``. This document gives what is seen at its ports and in its registers, so that you can drive and check the block without its RTL. Every output is driven from a flip-flop, and every input is captured in a flip-flop before it is used, so no path runs from an input to an output within one cycle.

An outbound data bus (``mesh_snp_out_flit``, ``mesh_rsp_out_flit``, ``mesh_dat_out_flit``, ``da_rd_addr``, ``da_wr_addr``, ``da_wdata``, ``tag_release_addr`` and ``tag_release_count``) carries a transfer only in a cycle in which its valid is high, and you must not use its value in any other cycle. It is never unknown after a core reset of at least the minimum length, though. It reads 0 at the end of that reset and keeps 0 until the engine first loads it, and afterwards it changes only when the engine loads it for a transfer. A flit bus is loaded only in the cycles in which its ``flitv`` is high, so between flits it holds the last flit sent, which after a link shutdown is an LCrdReturn flit of all zeros. ``da_rd_addr`` and ``da_wdata`` also change only as their valid rises or stays high, while ``da_wr_addr`` and the release fields can be loaded while their valid is low.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.111 ns (900 MHz) in function, 10 ns in scan shift. Every port except APB and test is sampled on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously and released through a two-stage synchronizer on ``clk``.
   * - ``pclk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, released through a two-stage synchronizer on ``pclk``.

Each reset must be held low for at least 40 ns. That is 36 ``clk`` cycles and 4 ``pclk`` cycles, which covers the synchronizer of the other domain (two cycles) and one more cycle of the handshake between the domains. The engine resets correctly with either reset alone, with both together and with overlapping resets.

Core reset
~~~~~~~~~~

The core reset is the slice reset, so the link layer of the mesh stop, the tag pipeline and the data array are reset with it, and the data array drops the reads that it owes. While ``rst_n`` is low, and until the third rising edge of ``clk`` after ``rst_n`` rises, the engine:

- drives ``mesh_rx_linkactiveack`` and ``mesh_tx_linkactivereq`` low, so both CHI links are in STOP,
- asserts no ``*_lcrdv`` output and no ``*_flitv`` output,
- drives ``tag_ready``, ``da_rdata_ready`` low and ``da_rd_valid``, ``da_wr_valid``, ``tag_release_valid`` low,
- forgets every pending line, queued operation, granted and held credit and unsent response.

An APB access to a core register (address 0x020 and above) while the core is in reset completes in its access phase with ``apb_pslverr`` high and ``apb_prdata`` zero, and a write has no effect. ``STATUS.CORE_RESET`` reads 1. APB control registers in the ``pclk`` domain keep their values through a core reset.

After the core reset, the engine raises ``mesh_tx_linkactivereq`` at the third rising edge of ``clk`` after ``rst_n`` rises if ``CTRL.LINK_UP`` is 1, and acknowledges ``mesh_rx_linkactivereq`` as described under link activation. Credits are granted afresh.

APB reset
~~~~~~~~~

``presetn`` resets the APB registers to their reset values and abandons a core register access in flight. It does not disturb the core: traffic continues, counters keep counting and a running BIST continues. ``CTRL`` returns to its reset value: ``LINK_UP`` becomes 1, so a link that software had taken down comes up again, and ``NODE_ID`` and ``CORE_BASE`` read 0. The core keeps the identifiers that its traffic uses and takes the new values only once the receive link is in STOP again (see Registers). Software that uses other values must write them again before the receive link next comes up. While ``presetn`` is low ``apb_pready`` is low.

Mesh stop (CHI)
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``mesh_req_in_flit``, ``mesh_req_in_flitv``, ``mesh_req_in_lcrdv``
     - in, in, out
     - 128, 1, 1
   * - ``mesh_rsp_in_flit``, ``mesh_rsp_in_flitv``, ``mesh_rsp_in_lcrdv``
     - in, in, out
     - 64, 1, 1
   * - ``mesh_dat_in_flit``, ``mesh_dat_in_flitv``, ``mesh_dat_in_lcrdv``
     - in, in, out
     - 360, 1, 1
   * - ``mesh_snp_out_flit``, ``mesh_snp_out_flitv``, ``mesh_snp_out_lcrdv``
     - out, out, in
     - 96, 1, 1
   * - ``mesh_rsp_out_flit``, ``mesh_rsp_out_flitv``, ``mesh_rsp_out_lcrdv``
     - out, out, in
     - 64, 1, 1
   * - ``mesh_dat_out_flit``, ``mesh_dat_out_flitv``, ``mesh_dat_out_lcrdv``
     - out, out, in
     - 360, 1, 1
   * - ``mesh_rx_linkactivereq``, ``mesh_rx_linkactiveack``
     - in, out
     - 1, 1
   * - ``mesh_tx_linkactivereq``, ``mesh_tx_linkactiveack``
     - out, in
     - 1, 1

The inbound channels (REQ in, RSP in, DAT in) form the engine's receive link and the outbound channels form its transmit link. A flit is transferred in a cycle in which its ``flitv`` is high. A flit may be sent only with a credit: the receiver grants one credit per cycle in which it asserts ``lcrdv``, and each flit uses one. A channel never holds more than 15 credits.

Link activation
~~~~~~~~~~~~~~~

Both links follow the CHI link handshake, with the states STOP (req 0, ack 0), ACTIVATE (1, 0), RUN (1, 1) and DEACTIVATE (0, 1).

Receive link: when ``mesh_rx_linkactivereq`` rises, the engine raises ``mesh_rx_linkactiveack`` one to three cycles later and then grants credits on REQ in, RSP in and DAT in up to the space of its receive buffer, which holds four flits on each channel. While a memory BIST runs, the engine holds the link in ACTIVATE and raises ``mesh_rx_linkactiveack`` one to three cycles after the BIST has ended. When ``mesh_rx_linkactivereq`` falls, the engine grants no more credits and continues to accept flits. The mesh stop returns every credit that it still holds, with flits whose opcode is the channel's LCrdReturn (REQ opcode 0x00, RSP 0x0, DAT 0x0). Once every granted credit has been used or returned, the engine lowers ``mesh_rx_linkactiveack``. A flit that arrives without a credit is an error of the sender, and its effect is undefined.

Transmit link: the engine raises ``mesh_tx_linkactivereq`` when ``CTRL.LINK_UP`` is 1 and it is out of reset. It counts credits on ``mesh_*_out_lcrdv`` from then on, and sends flits only while ``mesh_tx_linkactiveack`` is high and ``mesh_tx_linkactivereq`` is high. When software clears ``CTRL.LINK_UP``, the engine finishes every response that it owes, then lowers ``mesh_tx_linkactivereq`` and sends one LCrdReturn flit for each credit that it still holds (SNP opcode 0x00, RSP 0x0, DAT 0x0), one per channel per cycle. The mesh stop then lowers ``mesh_tx_linkactiveack``. Software must only clear ``CTRL.LINK_UP`` after the receive link is in STOP.

Flit layouts
~~~~~~~~~~~~

Fields follow CHI Issue B in its order, from bit 0 upwards, with 7-bit node IDs, 8-bit TxnID and DBID and 48-bit addresses. The engine ignores QoS and TraceTag on input and drives them as 0. Unlisted upper bits are driven 0 and ignored on input.

REQ flit, 128 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 3:0
     - QoS
     - ignored
   * - 10:4
     - TgtID
     - ignored (the mesh stop routes by it)
   * - 17:11
     - SrcID
     - requester; every response goes to it
   * - 25:18
     - TxnID
     - returned in every response
   * - 32:26
     - ReturnNID
     - ignored
   * - 33
     - StashNIDValid / Endian
     - must be 0; operands are little-endian
   * - 41:34
     - ReturnTxnID
     - ignored
   * - 47:42
     - Opcode
     - 0x28 to 0x2F AtomicStore, 0x30 to 0x37 AtomicLoad, 0x38 AtomicSwap, 0x39 AtomicCompare
   * - 50:48
     - Size
     - outbound data is 2 to the power Size bytes
   * - 98:51
     - Addr
     - byte address; the line is Addr[47:6]
   * - 99
     - NS
     - ignored
   * - 100
     - LikelyShared
     - ignored
   * - 101
     - AllowRetry
     - ignored; the engine never retries
   * - 103:102
     - Order
     - ignored
   * - 107:104
     - PCrdType
     - ignored
   * - 111:108
     - MemAttr
     - ignored
   * - 112
     - SnpAttr
     - ignored
   * - 117:113
     - LPID
     - ignored
   * - 118
     - Excl / SnoopMe
     - ignored
   * - 119
     - ExpCompAck
     - must be 0
   * - 120
     - TraceTag
     - ignored
   * - 127:121
     - reserved
     - 0

For AtomicStore and AtomicLoad the low three opcode bits select the operation: 0 ADD, 1 CLR, 2 EOR, 3 SET, 4 SMAX, 5 SMIN, 6 UMAX, 7 UMIN. A request with any other opcode is outside this interface. The sizes are:

.. list-table::
   :header-rows: 1

   * - Request
     - Size (bytes)
     - Alignment of Addr
   * - AtomicStore, AtomicLoad
     - 1, 2, 4, 8
     - to the size
   * - AtomicSwap
     - 1, 2, 4, 8
     - to the size
   * - AtomicCompare
     - 2, 4, 8, 16, 32 (compare and swap values together)
     - to half the size

A request with another size or alignment is outside this interface.

SNP flit, 96 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 3:0
     - QoS
     - 0
   * - 10:4
     - SrcID
     - ``CTRL.NODE_ID``
   * - 18:11
     - TxnID
     - the pending-line entry (0 to N - 1), upper bits 0
   * - 25:19
     - FwdNID
     - 0
   * - 33:26
     - FwdTxnID
     - 0
   * - 38:34
     - Opcode
     - 0x07 SnpUnique
   * - 83:39
     - Addr
     - line address Addr[47:6] followed by three zero bits, so this field is Addr[47:3]
   * - 84
     - NS
     - 0
   * - 85
     - DoNotGoToSD
     - 1
   * - 86
     - RetToSrc
     - 0
   * - 87
     - TraceTag
     - 0
   * - 94:88
     - TgtID
     - node of the snooped core, ``CTRL.CORE_BASE`` + core number, modulo 128
   * - 95
     - reserved
     - 0

CHI Issue B has no TgtID in a SNP flit, so the engine places it in the padding at bits 94:88 for the mesh stop to route by.

RSP flit, 64 bits (both directions):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 3:0
     - QoS
     - 0 out, ignored in
   * - 10:4
     - TgtID
     - the requester's SrcID out, ignored in
   * - 17:11
     - SrcID
     - ``CTRL.NODE_ID`` out; the snooped core in
   * - 25:18
     - TxnID
     - the request's TxnID out; the snoop's TxnID in
   * - 29:26
     - Opcode
     - out: 0x4 Comp, 0x5 CompDBIDResp, 0x6 DBIDResp; in: 0x1 SnpResp
   * - 31:30
     - RespErr
     - out: 0b00 OK, 0b10 DERR; in: ignored
   * - 34:32
     - Resp
     - out 0; in: ignored
   * - 37:35
     - FwdState
     - 0
   * - 45:38
     - DBID
     - out: the operation slot; in: ignored
   * - 49:46
     - PCrdType
     - 0
   * - 50
     - TraceTag
     - 0
   * - 63:51
     - reserved
     - 0

DAT flit, 360 bits (both directions):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 3:0
     - QoS
     - 0 out, ignored in
   * - 10:4
     - TgtID
     - the requester's SrcID out, ignored in
   * - 17:11
     - SrcID
     - ``CTRL.NODE_ID`` out; the sender in
   * - 25:18
     - TxnID
     - out: the request's TxnID; in: the DBID for write data, the snoop's TxnID for snoop data
   * - 32:26
     - HomeNID
     - ``CTRL.NODE_ID`` out, ignored in
   * - 35:33
     - Opcode
     - out: 0x4 CompData; in: 0x1 SnpRespData, 0x3 NonCopyBackWrData
   * - 37:36
     - RespErr
     - out: 0b00 OK, 0b10 DERR; in: ignored
   * - 40:38
     - Resp
     - 0 out, ignored in
   * - 43:41
     - FwdState / DataPull
     - 0
   * - 51:44
     - DBID
     - out: the operation slot; ignored in
   * - 53:52
     - CCID
     - out: Addr[5:4] of the request; ignored in
   * - 55:54
     - DataID
     - 0b00 for bytes 0 to 31 of the line, 0b10 for bytes 32 to 63
   * - 56
     - TraceTag
     - 0
   * - 88:57
     - BE
     - byte enables of the 32 data bytes
   * - 344:89
     - Data
     - 32 bytes, byte k of the beat at bits 96 + 8k : 89 + 8k
   * - 352:345
     - DataParity
     - bit j is the even parity of data bytes 4j to 4j + 3
   * - 353
     - HeaderParity
     - even parity of bits 56:0
   * - 357:354
     - Poison
     - 0 out, ignored in
   * - 359:358
     - reserved
     - 0

Issue B's byte parity (DataCheck, 32 bits) does not fit in the 15 spare bits of the 360-bit channel, so the engine carries one parity bit for every 32 data bits and one for the header. The engine drives both on every DAT flit that it sends and does not check them on input, so that a mesh stop that checks no parity can be joined. Parity checking on input is left to the mesh stop.

Transactions
~~~~~~~~~~~~

Each request is answered as follows. The operation slot (0 to 255) is given as DBID.

.. list-table::
   :header-rows: 1

   * - Request
     - Responses, in order
   * - AtomicLoad, AtomicSwap, AtomicCompare
     - DBIDResp on RSP; the requester then sends the operand as one NonCopyBackWrData flit with TxnID equal to the DBID; CompData on DAT with the old value
   * - AtomicStore, when its line has been read and checked in the engine and the target word has no uncorrectable error by the time this response leaves
     - CompDBIDResp on RSP; then the operand as above
   * - AtomicStore, otherwise
     - DBIDResp on RSP; then the operand; then Comp on RSP after the operation is executed

The operand flit carries the outbound data in the bytes of its beat that the address names (DataID from Addr[5]), with BE set on those bytes. For AtomicCompare the outbound data is 2 to the power Size bytes at the address aligned down to that size. The compare value occupies the half at Addr and the swap value the other half. A NonCopyBackWrData flit whose TxnID names no slot waiting for data is outside this interface.

CompData is one flit, on the beat that holds the target bytes, with BE set on the inbound bytes. The inbound size is the outbound size for AtomicLoad and AtomicSwap, and half of it for AtomicCompare, whose old value is returned at Addr. Data bytes without BE are driven 0.

A response carries RespErr DERR when the 64-bit word (or, for a 16-byte compare, either word) that the operation reads has an uncorrectable error. The operation then changes nothing: the stored data and check bits stay as they were. CompData still carries the raw stored bytes.

Operation semantics
~~~~~~~~~~~~~~~~~~~

Let ``old`` be the target bytes before the operation and ``op`` the operand, both as little-endian integers of the request's size. The new value is:

.. list-table::
   :header-rows: 1

   * - Operation
     - New value
   * - ADD
     - ``old + op``, modulo 2 to the power of the size in bits
   * - CLR
     - ``old & ~op``
   * - EOR
     - ``old ^ op``
   * - SET
     - ``old | op``
   * - SMAX, SMIN
     - the greater or smaller of ``old`` and ``op`` as signed integers
   * - UMAX, UMIN
     - the greater or smaller as unsigned integers
   * - Swap
     - ``op``
   * - Compare
     - the swap value if ``old`` equals the compare value, else ``old``

The old value returned is ``old``, and an AtomicStore returns no value.

Ordering
~~~~~~~~

Requests to one line execute in the order in which their REQ flits arrived, whatever order their operands arrive in. Requests to different lines execute in any order. Each line is read from the data array once when it is first allocated, and written back once when its queue empties, with every operation that joined it applied. A request for a line that is still being written back waits until the write-back has been accepted by the data array, and then reads the new data. An operation is never lost or applied twice.

Responses of one request come in the order given above. Responses of different requests may pass each other, and the first response of a line that has just become held may pass queued responses.

Credits and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~

The engine never drops an inbound flit that was sent with a credit. It holds outbound flits while it has no credit, and stops granting REQ credits when its ingress queue or its operation slots are full. Each request takes one operation slot, or two for a 32-byte AtomicCompare, and each pending line keeps one more for the link to its next operation, so requests can hold 256 slots less one for each pending line.

Operand delay
~~~~~~~~~~~~~

The operand delay is the number of ``clk`` cycles from the cycle in which DBIDResp or CompDBIDResp is valid on ``mesh_rsp_out`` to the cycle in which the requester's operand flit is valid on ``mesh_dat_in``, less the cycles in which the mesh stop held the flit for want of a DAT-in credit from the engine. The engine is built for delays from D\ :sub:`min` = 6 to D\ :sub:`max` = 38 cycles, mixed in any order between requesters.

The range is an assumption of this block, and the top-level owner must confirm it for the slice. It takes the mesh of 64 slices as eight by eight, with one requesting core at each mesh stop and dimension-ordered routing at one cycle a hop on the ``clk`` clock, so that the farthest core of a corner slice is 7 + 7 = 14 hops away. Each transfer spends one cycle from the engine to its mesh stop and one from the requester's mesh stop to the requester, and the same on the way back, and the requester takes two cycles to answer. A requester on the engine's own mesh stop therefore answers in 4 + 2 = 6 cycles, and the farthest in 6 + 2 x 14 = 34 cycles, with 4 cycles allowed for queueing on the far path, so 38. Another layout gives another D\ :sub:`max` (a mesh of four by sixteen gives about 46). The engine's per-line limit is L = D\ :sub:`max` + 10 operations, and its operand storage and stream buffer are sized from L, so a longer range needs a larger engine. Delays outside the range execute correctly, at a lower rate.

A line holds at most L = 48 operations that have had their DBIDResp and have not yet executed, so while its operands are withheld, at most 48 of its operations have a DBIDResp without a response. A further request for that line waits in the ingress queue without DBIDResp, and the requests behind it wait with it, until one of the line's operations executes.

Throughput
~~~~~~~~~~

Throughput is counted in responses: CompData, or for an AtomicStore Comp or CompDBIDResp, whichever completes the operation. A DBIDResp is never counted. With operand delays within the range and outbound credits held, the engine answers:

- A run of operations on one line at one a cycle, for every type and size, once its first operation has been answered, provided that no other line has an operation outstanding other than its first (DBIDResp sent, response not yet sent), that no operand arrives later after its DBIDResp than the first operand of the run did, and, for AtomicStore, that no DBIDResp or CompDBIDResp of another request shares RSP with the run. A run of AtomicStore answers with Comp the operations whose DBIDResp left before the line was checked and with CompDBIDResp the others whose target word has no uncorrectable error, and both count. A store to a word with an uncorrectable error gets DBIDResp and later Comp with RespErr DERR, and its DBIDResp can cost the run one cycle. An operand that arrives later than that pauses the run once by the difference. While other lines have such operations outstanding, a run of operations up to 8 bytes keeps the rate, a run of 16-byte AtomicCompare can fall to one every two cycles, and one of 32-byte AtomicCompare to one every four.
- Operations spread over held lines, each with a head operation of up to 16 bytes and at least four more queued, over N lines for operations of up to 16 bytes and over 24 lines for 32-byte AtomicCompare, at one every two cycles for every type and size, when their operands arrived before the first of them executes. A spread of 32-byte AtomicCompare whose operands arrive while it runs can fall to one every four cycles once more than 49 such operations are outstanding.

Each SnpRespData flit takes a DAT-in cycle from the operands, so a run receiving snoop data for other lines loses one cycle for each flit. An operation of another line that issues during a run evicts the run's line, which is read again after that eviction, the eviction of the other line and any fill, snoop data or write-back read that waits for the line-buffer port, so the run loses four cycles and one more for each such port cycle.

Snoops
------

When a request allocates a new pending line, the engine sends one SnpUnique for each core named in the hand-off's sharer vector, in rising core order at up to one flit a cycle. Each snooped core must answer either with one SnpResp on RSP, or with SnpRespData on DAT: two flits, one for each half of the line (DataID 0b00 and 0b10), in either order, with all BE bits set. The response of a core is counted when its SnpResp arrives or when its second SnpRespData flit arrives. The TxnID of a response must be the snoop's. A half that a core returns is taken as the newest copy of that half, and the data array's copy of it is discarded.

The line is held when every response is counted and both halves are present. Its oldest operation then executes. The response that carries its old value (CompData, or Comp for an AtomicStore) leaves on RSP or DAT at most 10 ``clk`` cycles after the last snoop response flit of the line, provided an outbound credit is held. For a line with no sharers the interval starts at the later of its data and its first operand. A DBIDResp or CompDBIDResp never ends this interval.

The interval starts later only where the line's data or its first operand is offered later: at the cycle in which ``da_rdata_valid`` first carries the line's data, or in which ``mesh_dat_in_flitv`` first carries that operand, whether or not the engine takes it in that cycle. This applies only when the engine's own request left in time: the data-array read as soon as the read port takes it after every older write-back has been accepted, and the DBIDResp no later after the REQ flit and its tag hand-off (whichever came later) than it leaves when the engine is idle. A request that the engine held longer starts the interval at the cycle in which that request should have left. When several lines become held together, each first operation of another line that completed earlier or in the same cycle and issued between this line's completion and its own first operation adds two cycles to the bound.

Tag pipeline
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``tag_handoff``
     - in
     - 128
     - the hand-off of one atomic request
   * - ``tag_valid``, ``tag_ready``
     - in, out
     - 1, 1
     - transfer in a cycle in which both are high
   * - ``tag_release_addr``
     - out
     - 42
     - line address of a finished line
   * - ``tag_release_count``
     - out
     - 9
     - number of hand-offs that this release completes, 1 to 256
   * - ``tag_release_valid``, ``tag_release_ready``
     - out, in
     - 1, 1
     - transfer in a cycle in which both are high

Once raised, a valid stays high with its data unchanged until the cycle in which its ready is high.

Hand-off layout:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 41:0
     - line address, Addr[47:6]
   * - 57:42
     - data-array location of the line
   * - 121:58
     - sharer vector, bit i for core i
   * - 123:122
     - directory state: 0 invalid, 1 shared clean, 2 unique clean, 3 unique dirty
   * - 127:124
     - reserved, 0

The tag pipeline sends exactly one hand-off for each atomic request, in the order in which the requests arrive on REQ in. The engine pairs the k-th REQ flit with the k-th hand-off and compares the hand-off's line address with Addr[47:6] of the request. Either the request or the hand-off may come first. The directory state is recorded and not otherwise used.

Mis-paired hand-off
~~~~~~~~~~~~~~~~~~~

A pair whose line addresses differ means that a request or a hand-off was lost or duplicated on its way to the engine, so every later pair is wrong as well. The engine stops taking requests at that pair, because executing it would read, snoop and write back the line at the wrong data-array location or with the wrong sharers:

- The mis-paired request is not executed and gets no response. It takes no operation slot, and no DBIDResp, snoop, data-array read or release is issued for it. Every later request and hand-off waits behind it in the same way, so REQ credits stop once the ingress queue is full, and ``tag_ready`` stays low once four later hand-offs wait.
- Every request accepted before the mis-paired one completes as usual, with its responses, its line's write-back and its release.
- ``STATUS.PAIR_ERROR`` becomes 1 and keeps that value until software clears it (see APB). A core reset does not clear it, so you can read it after the reset that ends the error.
- ``STATUS.IDLE`` stays 0, so a BIST start is refused. Responses are still owed, so the transmit link stays in RUN even when ``CTRL.LINK_UP`` is cleared.

Only a core reset ends this state. It is the slice reset, so the tag pipeline and the mesh stop start pairing again from their first request. When no earlier request is waiting in the engine, ``STATUS.PAIR_ERROR`` reads 1 at most 12 ``clk`` cycles and 4 ``pclk`` cycles after the later of the REQ flit and the hand-off has been accepted at the ports.

What the slice guarantees
~~~~~~~~~~~~~~~~~~~~~~~~~

From the acceptance of a hand-off until a release that completes it, the slice sends no request, snoop or grant for that line to any core, changes no directory entry of the line and neither reads nor writes the line in the data array. The sharer vector of a hand-off is current when it is accepted. A hand-off for a line that already has an accepted and unreleased hand-off carries an empty sharer vector and its directory state is invalid, since the slice has kept the line since the first one.

A release is sent when the write-back of a line has been accepted by the data array. Its count is the number of hand-offs whose requests the write-back covers. The slice keeps a line blocked until every accepted hand-off of it has been released, and then records the line as held by no core, since the engine invalidated every sharer. A line can be released more than once while hand-offs keep arriving, with each hand-off counted in exactly one release.

Data array
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``da_rd_addr``, ``da_rd_valid``, ``da_rd_ready``
     - out, out, in
     - 16, 1, 1
   * - ``da_rdata``, ``da_rdata_valid``, ``da_rdata_ready``
     - in, in, out
     - 576, 1, 1
   * - ``da_wr_addr``, ``da_wdata``, ``da_wr_valid``, ``da_wr_ready``
     - out, out, out, in
     - 16, 576, 1, 1

Each is a valid/ready transfer. Once raised, a valid stays high with its data unchanged until the cycle in which its ready is high. The location is the hand-off's. Read data returns in the order of the read requests, any number of cycles later. The engine has at most 16 reads outstanding. A line of 576 bits is eight codewords of 72 bits. Codeword w occupies bits 72w + 71 : 72w, with data bytes 8w to 8w + 7 of the line in bits 72w + 63 : 72w (little-endian) and check bits in 72w + 71 : 72w + 64.

The data array must complete a write before any later read of the same location, counting from the cycles in which each was accepted. The engine issues a read only after every older write-back has been accepted.

Check bits
~~~~~~~~~~

Each 64-bit data word d has eight check bits c, an extended Hamming code. Data bit i (0 to 63) is placed at the i-th codeword position in the ascending list of positions 3 to 71 that are not powers of two. For j from 0 to 6, c[j] is the XOR of the data bits whose position has bit j set. c[7] is the XOR of all 64 data bits and c[6:0].

On a read the engine computes the syndrome s, the recomputed c[6:0] XOR the stored c[6:0], and the parity p of all 72 stored bits. Then:

.. list-table::
   :header-rows: 1

   * - s, p
     - Meaning
     - Action
   * - 0, 0
     - no error
     - none
   * - any, 1, with s at most 71
     - single error at position s (0 is c[7], a power of two is a check bit)
     - corrected, counted in ``ECC_CORRECTED``
   * - non-zero, 0; or s above 71 with p 1
     - uncorrectable
     - word marked bad, counted in ``ECC_UNCORRECTED``

A corrected word is written back with new check bits. A bad word is written back exactly as it was read. Check bits of snoop data are computed by the engine.

APB
---

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``apb_paddr``
     - in
     - 12
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
   * - ``apb_pwdata``, ``apb_pstrb``
     - in
     - 32, 4
   * - ``apb_prdata``
     - out
     - 32
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each

The slave follows APB4 on ``pclk``. Registers in the ``pclk`` domain (below 0x020) answer in the first access-phase cycle. Core registers (0x020 and above) are read or written through a handshake with the ``clk`` domain and answer within 12 ``pclk`` cycles. An unmapped address answers with ``apb_pslverr``. An address that is not a multiple of 4 is unmapped. Writes to read-only registers are ignored without an error. ``apb_pstrb`` selects the bytes written.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x0AE0_0100
     - identification
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0001
     - bit 0 LINK_UP; bits 14:8 NODE_ID; bits 22:16 CORE_BASE
   * - 0x008
     - STATUS
     - RO, bit 4 W1C
     - see fields
     - bit 0 CORE_RESET; bit 1 IDLE; bit 2 RX_STOP; bit 3 TX_STOP; bit 4 PAIR_ERROR (write 1 to clear); bit 8 BIST_BUSY; bit 9 BIST_DONE; bit 10 BIST_REFUSED
   * - 0x00C
     - BIST_CTRL
     - WO
     - 0
     - bit 0 START: writing 1 starts the memory BIST
   * - 0x010
     - BIST_FAIL
     - RO
     - 0
     - bits 9:0 one fail bit per macro, in the order of the memory table below
   * - 0x020
     - ECC_CORRECTED
     - RO, core
     - 0
     - words corrected, saturating at 0xFFFF_FFFF
   * - 0x024
     - ECC_UNCORRECTED
     - RO, core
     - 0
     - words found bad, saturating
   * - 0x028
     - OPERATIONS
     - RO, core
     - 0
     - operations executed, wrapping
   * - 0x02C
     - COUNTER_CLEAR
     - WO, core
     - 0
     - writing 1 to bit 0 clears the three counters

The core uses its own copy of NODE_ID and CORE_BASE, so that they never change while traffic runs. It loads the copy from CTRL in every ``clk`` cycle in which the receive link is in STOP and either the transmit link is in STOP or the engine is idle, except while a CTRL write or an APB reset is under way, and holds it at all other times. A completed write reaches the copy within four ``clk`` cycles while these conditions hold. Write NODE_ID and CORE_BASE during the core reset, or at least two ``clk`` cycles before ``mesh_rx_linkactivereq`` rises while both links are in STOP or, after a core reset, while the receive link is still in STOP and the engine idle. A write at any other time changes CTRL at once, and the copy only when the conditions next hold. STATUS.CORE_RESET is 1 from within three ``pclk`` cycles of ``rst_n`` falling until three ``pclk`` cycles after the core reset ends. IDLE is 1 when no line is pending or retiring, the ingress queue and the response queues are empty, no hand-off is waiting and no data-array read is outstanding. RX_STOP is 1 when the receive link is in STOP and no flit is left in the capture registers and flit buffers of REQ, RSP and DAT in, so that a BIST start cannot overtake a flit that is still queued. TX_STOP is 1 when the transmit link is in STOP. PAIR_ERROR is 1 once the engine has found a mis-paired hand-off (see Tag pipeline). It is held in the ``pclk`` domain and cleared only by ``presetn`` or by a write to STATUS with ``apb_pwdata[4]`` and ``apb_pstrb[0]`` set, and such a write has no effect while the engine still holds the mis-paired request. The status bits other than the BIST bits pass through two-stage synchronizers and lag the core by up to three ``pclk`` cycles, and PAIR_ERROR by up to four.

Memory BIST
~~~~~~~~~~~

A write of 1 to BIST_CTRL.START starts the BIST only when RX_STOP, TX_STOP and IDLE are all 1 and no BIST is running. Otherwise the start is refused: BIST_REFUSED is set and BIST_DONE is not. A start that is taken clears BIST_DONE, BIST_REFUSED and BIST_FAIL and sets BIST_BUSY. From the write of START until the core has taken or refused the start, which takes at most 12 ``pclk`` cycles, STATUS reads BIST_BUSY 1 and BIST_DONE and BIST_REFUSED 0, so software polls STATUS until BIST_BUSY is 0 or BIST_DONE is 1. The BIST runs a March C- test on each macro in turn, with a solid and then a checkerboard background, through muxes at the macro inputs. When it ends, BIST_BUSY falls, BIST_DONE rises and BIST_FAIL holds a 1 for each macro that read a wrong value. A full run takes under 40,000 ``clk`` cycles. The contents of every macro are lost, which loses no work because the engine is idle when the BIST starts. From the taken start until the BIST ends, the receive link is held in ACTIVATE (see Link activation), so no flit arrives on REQ in, RSP in or DAT in and no credit is granted. Hand-offs are still accepted into registers outside the macros, and each pairs with its request once the link is in RUN. A core reset stops a running BIST with BIST_DONE low.

BIST_DONE rises up to two ``pclk`` cycles before BIST_BUSY falls, and BIST_FAIL is final once BIST_DONE reads 1. A refused start clears BIST_DONE.

.. list-table::
   :header-rows: 1

   * - Fail bit
     - Macro
     - Role
   * - 0, 1
     - ``fakeram7_64x256``
     - line buffer, bytes 0 to 31 and 32 to 63 of each line
   * - 2, 3
     - ``fakeram_256x64``
     - operand banks 0 and 1
   * - 4
     - ``fakeram_256x64``
     - descriptors and queue links
   * - 5
     - ``fakeregfile_64x64``
     - sharer vectors
   * - 6, 7
     - ``fakeregfile_64x64``
     - ingress queue, bits 63:0 and 127:64 of each REQ flit
   * - 8, 9
     - ``fakeregfile_64x64``
     - egress queue of old values, bits 63:0 and 127:64

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``test_mode``
     - in
     - 1
     - 1 in every test mode: the reset synchronizers are bypassed by their pins
   * - ``test_scan_en``
     - in
     - 1
     - shift enable; also opens every clock gate
   * - ``test_scan_in``
     - in
     - 17
     - chain inputs: 0 to 15 on ``clk``, 16 on ``pclk``
   * - ``test_scan_out``
     - out
     - 17
     - chain outputs

In function ``test_mode`` and ``test_scan_en`` are 0. The chains are stitched after placement. In the RTL ``test_scan_out`` is driven 0.
