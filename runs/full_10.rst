full_10: make signoff of 9e990c1 (clone laid from a1966ff)
==========================================================

Commit a1966ff cloned into an empty folder with an empty build folder, then ``make signoff NUM_CORES=8`` under
``env -i`` with an empty HOME (PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set), started at 22:43 UTC. At 23:11, while
the flow was in detailed routing and before the ECO stage began, the clone was fast-forwarded to commit 9e990c1,
whose changes lie only in the ECO stage's inputs (``flow/eco.tcl``, ``flow/eco.mk``), and the ECO stage's stamp in
the build folder was rewritten to 9e990c1's by ``scripts/stage_stamps.sh`` run on an empty folder; the stamps of
stages 1 to 6 computed from 9e990c1 equal those that the run had written. The stages before the ECO are therefore
those that a clean checkout of 9e990c1 builds, and the ECO stage and all after it ran from 9e990c1's files. The run
is not a clean checkout of one commit in the strict sense, and this record says so.

Its routed base database ``6_final.odb`` equals that of run full_09 byte for byte, and its ECO database equals that
of run eco_09 byte for byte (``cmp``), so the sign-off figures below are those of eco_09.

========================  ============
stage                     elapsed
========================  ============
synthesis                 1 min 15 s
global placement          2 min 44 s
placement repair, detail  4 min 46 s
clock tree                3 min 30 s
global routing            7 min 15 s
detailed routing          31 min 20 s
final report, GDS         3 min 9 s
base extraction           1 min 43 s
ECO stage, report, GDS    21 min 17 s
sign-off command          12 min 15 s
own checks and views      10 min
========================  ============

Sign-off
--------

::

   SIGNOFF FAIL neuquen_tdp (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt,
   levels, faults, record

   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.078176 ns (at least 0), window/row[7]$_DFF_PN0_/Q to
              window/halo/gen_side[1].offset$_DFFE_PN0P_/D; 2 of 16013 endpoints miss, by 0.1482 ns in all
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed (main rules, density not checked)
   PASS  lvs          10 of 10 items passed

The sign-off command took 12 minutes from 00:02 UTC, and ``make signoff`` ended with exit status 2 at 00:25, after
1 hour 41 minutes. Figures: setup -0.078 ns, hold +0.048 ns, clock pin slew at most 131.5 ps, IR drop 0.15%,
power 48.99 mW.

Own checks
----------

::

   signoff fail               SIGNOFF FAIL (setup)
   scan_shift pass            8 chains of 991 (seven) and 988 flops, 0 mismatches at 40 ns
   reset_x pass               every valid and ready output known and low through each reset
   rtl_registers pass         flops differing 0 of 406
   constant_bits pass         scaled_sum[44:40] have the next state 1
   clock_tree pass            clk 1.981 to 2.500 ns at slow (skew 0.519), 1.270 to 1.606 at typical (0.336),
                              0.870 to 1.115 at fast (0.245)
   utilisation pass           55.69% at placement (judged), 61.99% final (reported)
   views fail                 spef: FAIL 1 drivers on nets without parasitics, first delaybuf_98_clk/X
   two_instance_timing fail   no readable model (the views step wrote none)
   insertion fail             no routed figures or model

The views step built and checked the pins, netlist, stub, GDS and LEF, then stopped at the SPEF check: the ECO
stage's clock gate move took out the buffer of the emptied leaf ``clknet_leaf_1_clk`` and left the buffer above it,
``delaybuf_98_clk``, driving a net without loads. The flat halves of the two-instance check ran (worst boundary slack
2.818 ns setup and 0.942 ns hold at the slow corner, 0.343 ns hold at the fast corner), but without models there was
nothing to compare them with.

Run eco_10 repeated the ECO stage on the same routed database with a setup margin of 0.25 ns (commit cf1980b) and
met setup at sign-off.
