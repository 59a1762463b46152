full_13: make signoff of 9a4fdae, SIGNOFF PASS
==============================================

Commit 9a4fdae cloned into an empty folder with an empty build folder, then ``make signoff NUM_CORES=8`` under
``env -i`` with an empty HOME (PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set), started at 01:38 UTC. It built the RTL
with the halo receiver change of commit 6412944 to the GDS, with the clock nets on the default rule from global
routing on (commit 9a4fdae, run full_12), extracted the base database with the sign-off command, ran the ECO stage
with the clock branch removal of commit ee48228, ran the sign-off command with ``--record`` on the ECO database and
then every own check. ``make signoff`` ended with exit status 0 at 03:21 UTC, after 1 hour 43 minutes.

========================  ============
stage                     elapsed
========================  ============
synthesis                 1 min
global placement          2 min 22 s
placement repair, detail  4 min 13 s
clock tree, shift hold    3 min 15 s
global routing            6 min 29 s
detailed routing          26 min 17 s
final report, GDS         3 min 15 s
base extraction           1 min 45 s
ECO stage, report, GDS    16 min 32 s
sign-off command          13 min
own checks and views      24 min
========================  ============

Global routing
--------------

With the non-default rule off the clock nets, the first global route reached zero overflow after 4 extra
iterations, against 11 in run full_12, and the incremental routing after each repair step ended without overflow.
Global routing's own repair left setup at -0.29 ns on its estimates.

ECO stage
---------

The sign-off extraction of the routed database read setup at -0.759 ns (TNS -11.3 ns) at the slow corner and one
hold miss. The stage's lines::

   eco: 3 clock buffers added
   eco: clock gate gradient/phase_2_gate/gate moved from clknet_leaf_3_clk (1.407 ns) to clknet_leaf_5_clk (1.033 ns), 339 um away
   eco: registers behind gradient/phase_2_gate/gate reached at 2.212 ns, from 2.565 ns
   eco: 47 chain buffers after gradient/step[10]$_DFFE_PN0N_/Q taken out, its 1 loads such as gradient/_23758_ within 15.2 um
   eco: 27 long wires on failing paths given a drive buffer
   eco: 0 setup and 0 hold endpoints fail, 0 slew and 0 capacitance pins over
   eco: 95 cells resized and 55 added, 333 nets changed (0 cleared here)
   eco: detailed routing and 1 antenna rounds took 11 minutes

The stage's own timing read +0.251 ns at its end, on placement estimates for the nets that it changed. Sign-off read
+0.029 ns on the same database, so the stage's setup margin of 0.25 ns was nearly all used. No clock net was left
without loads.

Sign-off
--------

::

   SIGNOFF PASS neuquen_tdp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 196 of 25166 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
         drop/VSS 0.30125 % (at most 2), 3.62 mV at clkbuf_6_8_0_clk_regs (944.88, 199.95)

After the run, ``drc`` alone ran again on the same GDS with the kit's extra rules switched on in a scratch copy of the
configuration (``--only drc``, its own output folder)::

   PASS  drc          3 of 3 items passed, 4291 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
         note: density was not checked

The worst setup path runs from ``gradient/centre_in[94]`` to ``gradient/weight_zero[3]`` (``runs/full_13_paths.txt``
holds the five worst paths of ``clk``).

Own checks
----------

::

   signoff pass               SIGNOFF PASS
   scan_shift pass            8 chains of 991 (seven) and 987 flops, 0 mismatches at 40 ns
   reset_x pass               every valid and ready output known and low through each reset
   rtl_registers pass         flops differing 0 of 406
   constant_bits pass         scaled_sum[44:40] have the next state 1
   clock_tree pass            clk 1.931 to 2.502 ns at slow (skew 0.572), 1.234 to 1.615 at typical (0.380),
                              0.833 to 1.106 at fast (0.272)
   utilisation pass           55.69% at placement (judged), 61.89% final (reported)
   views pass                 13 views, manifest runs/views_manifest.txt
   two_instance_timing pass   models less flat at most 37.5 ps (setup) and 34.1 ps (hold), slow corner, 67 paths
   insertion pass             models equal routed to 1.9 ps at every corner (derated figures)

Before and after
----------------

==================================  ===============  ===============
figure                              eco_11           full_13
==================================  ===============  ===============
RTL                                 frozen (cc796f9) halo change (6412944)
setup, func, slow (ns)              +0.181           +0.029
hold, fast (ns)                     +0.049           +0.046
clock pin slew, typical (ps)        131.5            125.9
clk skew, slow (ns)                 0.519            0.572
IR drop, worst rail                 0.15%            0.30%
power, typical, workload (mW)       48.92            48.35
placed cells                        74,680           74,612
two instances, setup, slow (ps)     -23.1            -37.5
==================================  ===============  ===============

Noticed and not changed
-----------------------

Setup at the slow corner keeps 29 ps, the slow corner's ``clk`` skew 28 ps and the two-instance agreement 12.5 ps
of their limits. The ECO stage hung the moved clock gate on a net 339 um away, and its clock pin slew stayed within
the limit. The flow's own static IR report, made with its default sources and activity, reads a worst drop of
47.7% on ``VDD`` at the west edge (x 10 to 60 um, y 574 to 627 um), west of the first ``VDD`` stripe, with an average
of 1.1 mV. The sign-off analysis, with the TopMetal1 pins as ideal supplies and the workload's power, finds its worst
``VDD`` node at the same place (``gradient/product_g[13]``, 18.4, 589.6 um) at 1.41 mV. The flow's source model was
not examined further.
