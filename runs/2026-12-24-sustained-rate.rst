Request rate of the sustained run
=================================

The sustained run (``+test=workload``) offers one request per cycle, but over its whole length the engine took about 0.54 requests a cycle, and the power estimate of ``bf86a33`` put quarter load at 47.7% of full load. This record finds where the requests wait. It was made on the RTL of ``fc53a47`` with a copy of the testbench that counts, in each cycle of the full-load mix, why the mesh stop model did or did not send the next REQ flit, and samples the receive link, the ingress queue, the pending-line table and the issue stage at the same edge. The copy leaves the stimulus unchanged. The mix drains at the same cycles as in the committed testbench, and the three figures stay 100, 100 and 39.

Where the requests wait
-----------------------

The measured part of each seed starts with the first request of the full-load mix and ends when its last request is sent (1,200 requests and the rest of the last segment). In every cycle of it the next request was either sent, not yet offered by the bench, or held back for want of a REQ credit:

.. list-table::
   :header-rows: 1

   * - Seed
     - Cycles
     - Requests
     - Requests a cycle
     - No REQ credit
     - Bench not offering
     - No DAT credit with an operand due
   * - 1
     - 1,710
     - 1,221
     - 0.714
     - 487
     - 2
     - 43
   * - 2
     - 1,702
     - 1,219
     - 0.716
     - 481
     - 2
     - 116
   * - 3
     - 1,882
     - 1,206
     - 0.641
     - 674
     - 2
     - 107
   * - 4
     - 1,805
     - 1,232
     - 0.683
     - 571
     - 2
     - 74
   * - all
     - 7,099
     - 4,878
     - 0.687
     - 2,213
     - 8
     - 340

In each of the 2,213 cycles without a REQ credit, the REQ channel had all four credits reserved and held three or four flits, and the ingress queue held 63 or 64 of its 64 requests. The credit loop itself is three cycles (grant, flit from the mesh stop, capture and pass to the ingress queue), so four credits cover it, and the probe saw 295 REQ flits accepted back to back. The receive link is therefore not the limit, and deeper receive buffers or more credits would only lengthen the queue in front of the table. The DAT channel ran out of credits with an operand due in 340 cycles. Of these, 158 came while it passed one flit a cycle after a burst of operands, 117 while the operation queue's intake was full, and 65 while a snoop-data flit at its head waited for the snoop-data register. In all but two of them the channel held three or four flits.

The ingress queue stays full because the pending-line table's last stage (P3) stalls. Over the four measured parts it moved a pair in 4,596 cycles and stalled in 2,469, for these reasons (a cycle may count under two):

.. list-table::
   :header-rows: 1

   * - Stall
     - Cycles
   * - no free pair in the operand buffer for a 32-byte AtomicCompare
     - 1,138
   * - descriptor write ring full, for a line that is not streaming
     - 784
   * - no free operand-buffer entry on the streaming line
     - 335
   * - data-array read queue full, for a new line
     - 185
   * - DBIDResp queue full
     - 43

An operand-buffer entry is held for about 20 cycles: 4.6 cycles from the reservation to DBIDResp at the port, 4.4 to the operand flit at the port (the mesh stop's operand delay is 1 to 4 cycles), 3.2 until the entry is written, and 7.5 more until issue frees it. A 32-byte AtomicCompare holds two of the 16 entries for 21.7 cycles, so a stretch of them can take at most about 0.37 a cycle. The issue stage took an operation in 4,495 of the 7,099 cycles (0.63 a cycle). It held work but offered nothing in 925 cycles and was refused by the pipeline in 1,390.

Two variations of the bench copy show how the stalls move. With 16-byte compares in place of the 32-byte ones, the measured rate rose to 0.748, and the operand-buffer pair stalls gave way to descriptor write-ring and streaming-line operand stalls. With the operand delay fixed at one cycle, the rate rose only to 0.713, because the entries then waited longer for issue (9.8 cycles instead of 7.5).

Power share
-----------

The specification's power budget gives the quarter-load share as i + (1 - i) x 0.25 / x. With i = 7.5%:

.. list-table::
   :header-rows: 1

   * - Rate taken as x
     - x
     - Quarter-load share
   * - measured parts of the mix, seeds 1 to 4
     - 0.687
     - 41.2%
   * - measured part, seed 1
     - 0.714
     - 39.9%
   * - whole run, 5,774 requests in 10,657 cycles
     - 0.542
     - 50.2%
   * - whole run with every mix request taken at once
     - 0.684
     - 41.3%

The power estimate averages over the whole traced run, whose drains, held spread-group operands and link shutdowns take 3,558 of the 10,657 cycles. The 47.7% measured on ``bf86a33`` matches x = 0.575 in the formula. The quarter-load run itself averages 700 requests in 3,150 cycles (0.222 a cycle), not 0.25.

What was not run
----------------

No RTL was changed, so the sign-off bench run of ``fc53a47`` (12 of 12, figures 100, 100 and 39) stands for both before and after. The probe ran only on RTL with Verilator, with seeds 1 to 4 of the sustained run. Power was not estimated again.
