Clock-tree trials on the re-pipelined placement
===============================================

These trials built clock trees on the placed database of commit ``6bef886`` (the re-pipelined placement) without any repair, to find why registers were clocked about 990 ps after the ``clk`` pin. Each trial ran the clock-tree preparation hook, the tree builder with its options, hung the SRAM clock pins on register leaves, read the SDC with the tree built and reported arrivals and slack with placement parasitics (the steps of ``make cts-trial``, ``flow/cts_trial.tcl``, which was written from them afterwards). Slack before repair is dominated by unbuffered enable nets, so the arrivals decided, not the slack.

.. list-table::
   :header-rows: 1

   * - Trial
     - Flop arrivals, 10th / 50th / 90th percentile (ps)
     - Gate arrivals, median (ps)
     - Hold WNS slow / fast (ps)
   * - stock options of the time (BUFx12 root, RVT buffers)
     - 921 / 965 / 998
     - 849
     - -220 / -154
   * - ``-no_insertion_delay``
     - 545 / 772 / 856
     - 649
     - -488 / -268
   * - ``-delay_buffer_derate 0.4``
     - identical to the stock options
     - 849
     - -220 / -154
   * - ``-macro_clustering_size 12 -macro_clustering_max_diameter 40 -balance_levels``
     - 860 / 934 / 977
     - 802
     - -239 / -166
   * - gates split to 64 loads
     - 836 / 862 / 937
     - 749
     - -275 / -159
   * - gates split to 32 loads
     - 859 / 892 / 948
     - 773
     - -310 / -193
   * - gates split to 16 loads
     - 918 / 951 / 1,034
     - 844
     - -290 / -178
   * - gates split to 16 loads, LVT buffers
     - 762 / 782 / 842
     - 692
     - -242 / -157

The expanded clock paths showed the cause. The tree builder puts the clock gates on a tree of their own and balances it, and the register tree, against the deepest gated branch. The unit gates of the pipeline stages drive 400 to 660 flops each, so their subtrees were three or four buffer levels deep, and every other branch got up to 20 delay buffers (about 30 ps each) to match. Gates split near their loads (``flow/pre_cts.tcl``) keep each subtree to one or two levels, and LVT buffers take about 100 ps off the whole tree. Splitting finer than 64 loads adds more gate sinks than it saves in depth. Building without insertion-delay balancing gives a 300 ps spread between gated and free flops, which the hold figures show.

The clock-tree settings were changed to LVT buffers and gates split to 64 loads, and logic is now mapped to RVT and LVT in synthesis (the ideal-wire worst slack of ``d8e68f6`` went from -243 ps to -74 ps). The run with these settings is recorded in ``2026-12-24-lvt-clock-tree.rst``.
