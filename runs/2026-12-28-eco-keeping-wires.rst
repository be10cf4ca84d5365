ECO that keeps the wires of untouched nets
==========================================

The ECO of the layout of ``089274f`` repaired setup on the extracted detailed route and then routed every signal net again. The flow's extraction read -4.8 ps of setup on the detailed route, the repair ended at +11.6 ps by its own timing, and the new route of all 175,522 nets ended at -33.2 ps (sign-off read -33.25 ps on the final database). The new route of the untouched nets cost about 45 ps. This run keeps their wires and routes only the nets that the repair touched.

What changed
------------

``flow/eco.tcl`` now frees the wires of every net that a new, resized or moved cell touched, before or after the repair (1,870 nets for 971 cells), routes them globally again and writes ``5_2_eco_placed.odb``. ``flow/eco_route.tcl`` then runs the detailed route over the kept wires. ``make eco`` starts that route again, up to four rounds, with the nets of every pin that stopped the previous round with ``DRT-1231`` freed as well.

First run (``aef64c2``)
-----------------------

The ECO extracted the route in its own session, as before. The extraction orders the wires and drops the router's patches, which the full new route used to put back. With the untouched nets kept, the router found their broken wires:

::

    Completing 30% with 3998251 violations.
    Completing 80% with 8853781 violations.

The run was stopped at 80% of its first iteration. ``33dd56d`` moves the extraction into a session of its own (``flow/eco_extract.tcl``, which writes ``5_2_droute.spef``), and the ECO reads that file for each corner.

Second run (``33dd56d``)
------------------------

The repair was the same as before: 296 buffers on 273 nets for slew, 114 cells swapped to a faster threshold for setup, and 29 hold buffers. The route round stopped at the start of pin access:

::

    [INFO DRT-0165] Start pin access.
    Signal 11 received

The same round started by hand on the same database without jemalloc preloaded passed pin access and track assignment. ``915b8a5`` runs the rounds on the C library's allocator. That round stopped at the start of its third iteration on two scan flops of the operation queue:

::

    [ERROR DRT-1231] Pin u_operation_queue.pair_low\[47\]\[46\]$_DFFE_PP_/D does not have access point
    [ERROR DRT-1231] Pin u_operation_queue.pair_low\[22\]\[53\]$_DFFE_PP_/D does not have access point

The retry round found no net in these lines, since the router escapes the brackets. ``4bd6fda`` looks each word up unescaped as well. A second round, started by hand as the recipe would, freed the two nets and ended with no violation after its route of 17 min 46 s (29.9 GB peak). Its extraction reads:

::

    Figures: stage 5_2_eco
    Figures: setup_wns_slow_ps -43.3
    Figures: setup_tns_slow_ps -349
    Figures: hold_wns_slow_ps 13.0
    Figures: hold_wns_fast_ps 3.8

The worst endpoints are the same ``r_operand`` registers as before (``r_operand[160]`` -43.3 ps, ``r_operand[154]`` -39.8 ps). Keeping the other wires made setup 10 ps worse than the full new route, so the loss does not come from routing the untouched nets again. The repair had timed its new nets with wire-load models (``EST-0027``) and believed setup met by 11.6 ps.

.. list-table:: First iterations of the detailed route
   :header-rows: 1

   * - Iteration
     - Full route of ``089274f``
     - ECO route of the changed nets
   * - 0
     - 90,223 violations
     - 22,013 violations (7 min 56 s, 29.8 GB peak)
   * - 1
     - 15,815
     - 1,478
   * - Last
     - 0 after 7 iterations (44.2 min)
     - 0 after 7 iterations in the second round (17.8 min)
   * - Setup at SS, after the route
     - -33.2 ps (TNS -215 ps)
     - -43.3 ps (TNS -349 ps)
   * - Hold, slow and fast
     - 7.4 and 2.8 ps
     - 13.0 and 3.8 ps

Not done
--------

The rounds were started by hand on the database of ``make eco`` at ``33dd56d``, so ``make eco`` itself has not run through on these scripts, and neither the fill, the GDS nor sign-off has run on the result. The final database of the layout of ``089274f`` is still that of the full new route (setup -33.25 ps at SS in ``func`` by sign-off).

The repair times the new nets with wire-load models (``EST-0027``), since no parasitics are estimated for them after the extracted ones are read. Estimating them from the incremental global route, so that the repair sees their wires, is the next change to this script. Sign-off has not run on a database of this ECO.
