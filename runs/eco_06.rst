eco_06: register clock pins and the shift mode's reset removal in the ECO stage
===============================================================================

Two steps were added to ``flow/eco.tcl`` after run eco_05 left two misses on the ECO database of full_05:

* Register clock pins whose edge is over ``ECO_CLOCK_PIN_SLEW`` (0.18 ns at the slow corner, about 142 ps at the
  typical corner, where the limit is 150 ps) get a buffer of their own (``sg13g2_buf_4``) beside them, one for each
  group of such pins on a net, ahead of the setup repair. On full_05 these were ``gradient/centre_in[34]``, the only
  register on a trunk net of the gradient unit's gated clock (0.208 ns at the slow corner), and the two stages of the
  ring reset synchroniser, 300 um south of the leaf buffer that drives them (0.203 ns).
* For the hold repair only, the false hold path from ``rst_n`` is lifted. The shift mode drives every reset from
  ``rst_n`` and times its release against ``clk`` with the func mode's input budget, so the repair then sees the
  removal check of the core reset synchroniser. The constraints written with the database are the source's.

The stage ran as the flow variant ``eco2`` on the database of full_05 with the sign-off command's parasitics of
that database, at 4 threads beside two other runs (74 minutes, 63 of them detailed routing), and
``signoff run -D variant=eco2 --only parasitics,slack,clocks,electrical`` judged it::

   eco: 1 clock pins on clknet_3_3_0_gradient/clock_window over 0.18 ns given a buffer at 510.24 506.52
   eco: 2 clock pins on clknet_4_9__leaf_ring_clock over 0.18 ns given a buffer at 684.0 24.57
   eco: 12 long wires on failing paths given a drive buffer
   [INFO RSZ-0051] Resized 49 instances: 49 up, 0 up match, 0 down, 0 VT
   eco: 3 long wires on failing paths given a drive buffer
   [INFO RSZ-0032] Inserted 53 hold buffers.
   eco: 0 setup and 0 hold endpoints fail, 0 slew and 0 capacitance pins over
   eco: 46 cells resized and 75 added, 239 nets changed (0 cleared here)

   PASS  electrical   19 of 19 items passed
   FAIL  slack        42 of 43 items passed
         fail pending/removal/shift/*: nothing fails under the pending row ...
   FAIL  clocks       13 of 14 items passed
         fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row ...
   figures: period_ns=7.27 setup_slack_ns=0.10059 hold_slack_ns=0.046437

==========================================  ============  ============  ============
figure (sign-off, database of full_05)      base          eco_05        eco_06
==========================================  ============  ============  ============
setup WNS, func, slow                       -1.286 ns     +0.107 ns     +0.101 ns
hold, func and shift, worst                 -0.044 ns     met           +0.046 ns
removal, shift, fast                        -0.0044 ns    -0.0015 ns    met
clock pin slew, typical                     161.4 ps      162.0 ps      met
slew, capacitance, fanout misses            0             0             0
==========================================  ============  ============  ============

The two pending rows that nothing fails under were removed with this change, so ``signoff/pending`` now holds only
the ``rtl`` row. A whole sign-off then ran on the eco_06 database with commit ae9d423 (``VARIANT=eco
scripts/signoff.sh NUM_CORES=4`` on the finished build, not from a clean checkout, the kit's extra DRC rules left
out as that commit's configuration says)::

   SIGNOFF OPEN neuquen_tdp (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, rebuilt, levels,
   faults, record

DRC (main rules, 1,411 s, density not checked), LVS, IR drop, power and the function group passed. Of the
project's own checks that followed, scan shift, four-state reset, RTL registers, clock tree, utilisation, the two
abutted instances and the insertion delay passed; the views step failed only at its manifest, on the ECO
database's stage stamp, which commit 6d7a44a mends. The clock buffers moved the ``clk`` skew at the slow corner to
0.591 ns (2.023 to 2.614 ns, 9 ps under the limit) and the ring reset synchroniser's ``ring_clk`` arrival to
1.383 ns, the latest of that tree (0.219 ns over its earliest sink at the slow corner); the sign-off command's clocks check passed. A whole ``make
signoff`` from a clean checkout of a commit that carries these steps has not been made.
