Write-ring stalls at full load
==============================

The full-load draws of ``089274f`` complete 0.8395 to 0.8567 operations a cycle, and draws 5 and 6 stay under 0.84. A cycle trace of the draws was taken to find what keeps RSP idle in the 3% to 4% of window cycles in which it sends nothing. Two scheduling trials followed, and neither is kept. The RTL is unchanged, and the slow-run stream case of ``+test=ordering`` was not worked on.

Cause
-----

The trace ran in a scratch copy of the testbench (not committed). It printed the RSP flit valid, the P3 stall terms of the table and the descriptor RAM port of the queue in every cycle of each draw's window, cycles 3,000 to 9,000. Its draws gave the figures that the record of the stream count lists for ``+test=full_load``.

Every cycle in which RSP sent nothing lies in a P3 stall on the full write ring, or within three cycles after one, which is the time a DBIDResp takes from P3 to the link. P3 waits for the ring in about 6% of the window's cycles, in stretches of up to ten cycles, and the DBID queue of eight entries empties in most of them.

.. list-table:: Trace of the window, cycles 3,000 to 9,000
   :header-rows: 1

   * - Draw (seed)
     - Completed a cycle
     - RSP busy
     - P3 waits for the write ring
     - RSP idle cycles, all in or after such a wait
   * - 3
     - 0.8567
     - 96.95%
     - 5.9%
     - 183
   * - 5
     - 0.8395
     - 96.62%
     - 5.9%
     - 203
   * - 6
     - 0.8398
     - 96.12%
     - 6.4%
     - 233

The ring fills because about every second run goes through the descriptor RAM. In draw 5, 2,149 of about 5,000 joins went to the RAM while no next line existed, and 308 while one did. The pattern repeats with each run. A run's line allocates while the line before it is still the next line, so its second request joins through the RAM. That line then takes the stream with entries in the buffer, and the waiting line is no longer allowed to become the next line, since its queue holds more than its head. Its whole run is written to the RAM, and when it takes the stream later, the walker reads the run back at one word a cycle. The run after it arrives in those cycles and its joins go to the RAM as well, while a line ahead of it is the next line. The walker has the port, so the ring stays full until the walk ends or the walker yields after ten cycles.

Trials
------

Both trials were built in scratch copies and measured with ``+test=full_load`` alone (eight draws). Neither reached 0.84 in any draw, so the whole bench was not run on them.

- Trial A let a line with more than its head become the next line while the streaming line had entries in the buffer, as long as P3's previous join was not one of the streaming line. Joins to the RAM with no next line fell from 2,149 to 17 in draw 5, but those with a next line rose from 308 to 1,849. The lines behind the next line then fell behind, P3 waited for the per-line queue limit in 4% of the cycles and for the stream buffer in 1%, and RSP was busy in 93% of them.
- Trial B had the walker yield to a full write ring whenever the DBID queue held two entries or fewer, from a flop of the response queue, beside the yield after ten cycles. The streaming line then lost its rate, and full load fell as it did when the walker yielded to a full ring at once.

.. list-table:: Full-load draws, operations completed a cycle (``+test=full_load``, N = 24)
   :header-rows: 1

   * - Seed
     - ``089274f``
     - Trial A
     - Trial B
   * - 1
     - 0.8443
     - 0.8107
     - 0.6943
   * - 2
     - 0.8437
     - 0.7997
     - 0.6910
   * - 3
     - 0.8567
     - 0.8067
     - 0.6353
   * - 4
     - 0.8418
     - 0.7975
     - 0.6970
   * - 5
     - 0.8395
     - 0.8132
     - 0.7220
   * - 6
     - 0.8398
     - 0.8117
     - 0.6983
   * - 7
     - 0.8533
     - 0.8070
     - 0.6343
   * - 8
     - 0.8422
     - 0.8045
     - 0.6988

The walker has to keep its priority for the rate to hold, and P3 has to stop less often on the ring. A mend therefore has to take RAM traffic away rather than move it. The trace suggests the line that allocates while the next line is still set, whose second join is the one that shuts it out of the buffer.

What was not checked
--------------------

The slow-run stream case was not traced, and N = 40 was not run. ``signoff run --only lock,design,bench`` was run only on ``089274f``, where it passes 3 of 12 runs as before.
