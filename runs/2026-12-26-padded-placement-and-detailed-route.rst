Register names kept, padded placement and the first detailed-route iteration
============================================================================

The machine was replaced between sessions, so ``make global-route`` and ``make route`` ran on ``main`` from an empty build folder: synthesis of the frozen RTL with the register names kept (``d4147f3``), placement with one free site beside every cell, and detailed route at 12 threads on an otherwise idle machine (15 cores, 47 GB, 48 GB of swap files added).

Synthesis and the rtl check
---------------------------

The previous record's rtl failure came from synthesis renaming: the memory passes widened two register arrays into fewer words and moved read registers onto address flops, flops with equal inputs were merged, and a state machine was recoded. ``flow/synth.tcl`` now maps the arrays to flops before the memory passes, keeps every flop unmerged until mapping, and leaves state encodings alone (``57fd09a``, ``1f7bb69``). On that netlist the check left 7 registers unmatched (the stream buffer's bit 4, ``stream_head[4]``, flit bits 34 to 36, 85 and 353), all registers that the RTL only ever loads with a constant and that ``opt_dff`` had replaced by a tie, since their start value is undefined. ``d4147f3`` runs every optimization with ``-keepdc``:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - cells
     - rtl check
   * - ``cd2247f`` (stock passes)
     - 106,603
     - 11 outputs, 4,782 next states and 42 macro inputs unmatched
   * - names kept (``1f7bb69``)
     - 108,192
     - 7 next states unmatched, 8 macro inputs undecided
   * - names kept, ``-keepdc`` (``d4147f3``)
     - 108,632
     - passes in 500 s; 564 of 85,391 points rest on 20,000 random cycles

The 82 output bits that synthesis used to tie are now driven by their registers, so ``structure`` has no tied output to list. On the global-placement database of ``d4147f3`` ``structure``, ``equiv``, ``crossings`` and ``gatesim`` (24 of 24 items) pass, and the four-state reset check finds 0 of 15 control outputs unknown on the RTL and on the synthesized netlist.

Placement, tree and global route
--------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - setup at SS
     - hold at SS / FF
     - cells
   * - placement repair
     - 3,941 endpoints repaired in 345 s
     - -
     - 114,533
   * - tree, with hold repair (50.6 minutes)
     - -83.6 ps, TNS -16.7 ns
     - -9.7 / -46.5 ps (TNS -0.37 ns at FF)
     - 128,815
   * - global route (19.3 minutes), the same flow as ``ae11518`` with padding
     - -35.0 ps, TNS -4.1 ns
     - -0.4 / -39.2 ps (TNS -0.15 ns at FF)
     - 128,819

Detailed placement with the padding moved cells by 0.2 um on average and 21.6 um at most. Global route ended with no overflow and 1.67 m of wire; M2 and M3 are 55% and 54% used after their reserve. The worst setup endpoints are the working line's ``wl_data`` bits (-35.0 ps) and the enable of a clock gate that synthesis inserted (-32.4 ps).

.. image:: congestion_padded.png

First detailed-route iteration
------------------------------

Pin access took about a minute, against 14 without the padding (524 unique instance patterns). The first iteration took 59 minutes at 12 threads, against 89, peaked at 47.8 GB and wrote ``drt_iter0.odb`` (238 MB). It ended with 51,214 violations, against 52,888 without the padding:

::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    538      0    397      0    548      0    926      0
  EOL                  0   1758      0    313      0    362      0    132      0     90      0     36
  Metal Spacing      297    802      0   2655      0   1360      0    534      0   1253      0    563
  Recheck             59   8696      0   5293      0   1655      0    825      0    442      0     85
  Short                0   1975    112    621     21    954    105    415    129   1607     68    669
  eolKeepOut           0  10965      0   1098      0   1700      0    591      0    435      0    129

The padding made pin access and the first iteration faster but did not move the M2 violations (end-of-line keep-out 10,965 against 11,424, recheck 8,696 against 8,773), so they do not come from the pins of neighbouring cells. Their cause is not yet found. Wire length was 1.40 m with 1.70 million vias.
