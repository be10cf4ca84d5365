Full-load draws beyond the chosen seeds
=======================================

The stream rule's bound of eight operations was chosen from the full-load draws of seeds 1 to 100, which ``make full-load-draws`` runs, so those draws cannot show whether the slow state is gone. ``make full-load-draws-wide`` runs the 1,000 draws of seeds 1,001 to 2,000 with the same traffic and the same 0.838 floor, in five runs of 200 seeds for each table size. The bench at N = 40 sets the table's ``LINES`` and the bench's ``PENDING_LINES`` to 40. On the RTL of ``db4b0b7`` it fails at N = 24 and at N = 40 alike, with the same figure in every draw.

.. code-block:: text

   N = 24: 1000 draws, lowest 0.6270, 24 under 0.838
     seed 1883: 0.6270
     seed 1753: 0.6360
     seed 1845: 0.6890
     seed 1205: 0.6918
     ...
   N = 40: 1000 draws, lowest 0.6270, 24 under 0.838
   full_load_draws: FAIL

.. list-table:: Full-load draws of seeds 1,001 to 2,000, operations completed a cycle (identical at N = 24 and N = 40)
   :header-rows: 1

   * - Figure
     - Value
   * - Lowest
     - 0.6270 (seed 1883)
   * - Draws in the slow state
     - 15 (1.5%), 0.6270 to 0.8163
   * - Other draws under 0.838
     - 9, 0.8320 to 0.8378
   * - Median
     - 0.8472
   * - Highest
     - 0.8680

No run printed a failure other than the rate and first-response budgets.

Cause
-----

Two ways into the slow state remain, both in the choice of the line that streams next. The next-line place goes only to the line of a request that P3 handles while the place is free (``target_new_next`` in ``pending_line_table``), so a line whose whole run joined while the place was taken gets no further request and cannot take it, and runs that join later take it first. The drop for another held line with a ready head and a queue (``stream_wanted`` in ``issue_scheduler``) gives the stream up whatever the streaming line has left, since only the next-line term is bounded by ``stream_short``. In both cases the line's rest issues only from its head while other lines stream, is still queued when the line's next run joins, and the engine stays a run behind.

A trace of the slow state
-------------------------

A scratch copy of the scheduler (not committed) printed each stream start, next-line join, switch and drop. In seed 1,278 (run of seeds 1,241 to 1,278, N = 24, 0.7050) the four hot lines first stream in turn, each line's entry retiring and being allocated again for its next run. From a drop at cycle 2,663 of the draw, with the dropped line's queue still partly in the RAM, the pattern changes for good: three entries keep a queued rest at every step and take the stream in rotation by a start from the head, whose walker reads the queue from the RAM, while the fourth line is allocated fresh for each arriving run, takes the next-line place and switches in as the starting line's entries run out. By the RTL, a streaming line's joins go to the RAM and the walker stops following them once the next line can issue, so each stream of the three ends at the switch with part of its line's run still queued. The drop is the second of the two ways named above, and the rotation that follows keeps the engine a run behind.

Trials
------

All trials ran on the RTL of ``db4b0b7``, first over the 400 draws of seeds 1,001 to 1,400 for each size, in five runs of 80 seeds (six for trial 2). They are not merged.

Trial 1 (``2026-12-29-next-line-place-for-queued-runs.patch``) offers a free next-line place to the lowest held line with a queued run (head in the table, more than one operation, neither streaming nor next) while a request for another line than the streaming one is in P3, ahead of that request. The line's whole rest lies in the descriptor RAM up to its tail, which the switch walks. A cycle print in a scratch copy, over the ten draws of seeds 1,001 to 1,010 at N = 24, showed 718 cycles with an offer, 716 of them to a line holding 39 or 40 operations, a whole run that had joined while the place was taken. The slow state went, but every other draw lost about 0.015, because a run that arrives while a queued line holds the place is now written to the RAM whole and is offered the place only after it has joined.

Trial 2 offered the place only to a line that stayed queued while the place freed twice. Its count started again whenever the line's head left the table for a refill, so no offer was made, and every draw gave the figure of ``db4b0b7``. Trial 3 counts while the line holds more than its head, whether or not the head is in the table. It made 8 offers in the 400 draws at N = 24. Trial 4 also counts the loss of the stream with a queue left as a pass, and gave the figures of trial 3 in every one of the 400 draws. Trial 5 offers the place, as trial 1 does, but only to a line that lost the stream with a queue left. It gave the figures of ``db4b0b7`` in every one of the 400 draws (in four runs of 100), and in the bench runs it moved late first responses both ways (``snoop`` 232 to 222, ``reset_core`` 12 to 8, ``random`` 1,807 to 1,818). Trial 6 let the walker follow the streaming line's joins in the RAM while the next line can issue, so that a stream would end only with its line's run. It left both slow draws of the 400 as they were, and eight bench runs failed on CompData that matched no open request or came out of order, so the switch to the next line relies on the walker leaving those joins. Trial 3 also ran ``make full-load-draws-wide`` (seeds 1,001 to 2,000 in five runs) and the twelve bench runs.

.. list-table:: Trials against the RTL of ``db4b0b7``
   :header-rows: 1

   * - Figure
     - ``db4b0b7``
     - Trial 1
     - Trial 3
   * - Lowest of 400 draws (1,001 to 1,400)
     - 0.6918
     - 0.8127
     - 0.7050
   * - Draws under 0.838 of those 400
     - 6
     - 374
     - 5
   * - Slow draws of 1,000 (1,001 to 2,000)
     - 15
     - not run
     - 11 (1,205, 1,309, 1,429 and 1,495 lifted)
   * - ``+test=workload`` full-load window
     - 0.838
     - 0.764
     - 0.838
   * - ``+test=workload`` spread window
     - 0.502
     - 0.502
     - 0.462
   * - ``+test=workload`` interleaved window
     - 0.488
     - 0.471
     - 0.459
   * - Lowest of the eight draws of ``+test=random``
     - 0.8395
     - 0.8223
     - 0.8395
   * - Late first responses in ``+test=credits``
     - 21
     - 34
     - 23
   * - Late first responses in ``+test=ordering``
     - 15
     - 23
     - 23

Trial 3 also changed the late first responses of other runs both ways (``snoop`` 232 to 215, ``random`` 1,807 to 1,856, ``reset_apb`` 11 to 3, ``reset_both`` 5 to 12). Its bench build held a print statement under a define, so sign-off's design check failed on it. The bench runs themselves were built without the define.

Result
------

The slow state could not be removed here without a loss elsewhere, so the README, the specification (Back-pressure) and ``signoff/pending`` give the figure that every draw meets, 0.627, and the share of slow draws, 1.5%, as a miss. No trial was laid out.
