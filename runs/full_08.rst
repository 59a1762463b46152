full_08: make signoff from a clean checkout of 5c5c3a5
======================================================

Commit 5c5c3a5 (the ECO stage of ae9d423, the views manifest of 6d7a44a, and records since) cloned into an empty
folder with an empty build folder on a new machine, then ``make signoff NUM_CORES=8`` under ``env -i`` with an empty
HOME (PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set). It started at 19:28 UTC, ran alone for its first 78 minutes and
then beside run full_09, and ended with exit status 0 after 1 hour 56 minutes.

========================  ============
stage                     elapsed
========================  ============
synthesis                 1 min 34 s
floorplan                 16 s
global placement          3 min 3 s
placement repair, detail  4 min 23 s
clock tree                3 min 41 s
global routing            10 min 31 s
detailed routing          28 min 9 s
final report, GDS         2 min 50 s
base extraction           1 min 41 s
ECO stage, report, GDS    20 min 9 s
sign-off command          12 min 34 s (LVS 753 s, the longest check)
own checks and views      26 min
========================  ============

Sign-off
--------

::

   SIGNOFF OPEN neuquen_tdp (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, rebuilt, levels,
   faults, record

   OPEN  rtl          5 of 6 items passed, 614 s
         fail registers: 267 of 8274 registers' next states differ from the RTL
   PASS  drc          3 of 3 items passed, 700 s
   PASS  lvs          10 of 10 items passed, 753 s
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed

Figures from the sign-off command's report: setup slack +0.101 ns (``func``, slow corner), hold slack +0.046 ns
(``shift`` and ``func``, fast corner), clock pin slew at most 136.9 ps, power 48.74 mW, IR drop 0.079%, 42,012 timed
endpoints, 9 exceptions on 424 endpoints, 3,327,644 um of wire, cell area 1,189,172 um2. The kit's extra DRC rules
were not run (``decks.extra_rules`` is false).

Own checks
----------

::

   signoff pass               SIGNOFF OPEN, every failure listed in signoff/pending
   scan_shift pass            8 chains of 986 (seven) and 980 flops, 0 mismatches at 40 ns
   reset_x pass               every valid and ready output known and low through each reset
   rtl_registers pass         flops differing 0 of 402
   clock_tree pass            clk 2.023 to 2.614 ns at slow (skew 0.591), 1.295 to 1.680 at typical (0.385),
                              0.884 to 1.181 at fast (0.298)
   utilisation pass           55.62% at placement (judged), 61.73% final (reported)
   views pass
   two_instance_timing pass   models less flat at most 45.8 ps (setup) and 41.4 ps (hold), slow corner, 67 paths
   insertion pass             models equal routed to 1.8 ps at every corner (derated figures)

This is the first whole run from a clean checkout in which the ECO stage's clock pin buffers and the shift removal
repair of ae9d423 took part: the removal miss and the clock pin slew of full_07 are met, and only the ``rtl`` check,
then a ``tool:`` row in ``signoff/pending``, stayed open. Run synth_01 then found its cause in synthesis.
