full_09: make signoff from a clean checkout of f47d6fd (a flop for every RTL register)
=====================================================================================

Commit f47d6fd (run synth_01's synthesis settings: no merged registers, the FSM pass kept off the bit length
register, five constant sum bits under ``[[retimed]]``) cloned into an empty folder with an empty build folder, then
``make signoff NUM_CORES=8`` under ``env -i`` with an empty HOME (PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set). It
started at 20:46 UTC beside run full_08 and ended at 22:46 with exit status 2, after 2 hours.

========================  ============
stage                     elapsed
========================  ============
synthesis                 1 min 2 s
global placement          2 min 38 s
placement repair, detail  4 min 20 s
clock tree                3 min 36 s
global routing            8 min 7 s
detailed routing          29 min 50 s
final report, GDS         3 min 7 s
base extraction           about 2 min
ECO stage, report, GDS    22 min 49 s
sign-off command          14 min 8 s
own checks and views      27 min
========================  ============

Synthesis gave 59,314 cells (56,351 logic cells) with 7,929 flops, against 59,531 and 7,882 in full_08. Global
routing's repair ended at -0.084 ns (full_08: -0.030 ns) on ``gradient/sum_b2[2]``, and the sign-off extraction of
the routed base database read -0.981 ns (full_05: -1.286 ns). The ECO stage's own estimate after its hold repair was
+0.066 ns.

Sign-off
--------

::

   SIGNOFF FAIL neuquen_tdp (not signed off): 25 passed; failed: crossings, slack, clocks; not applicable: lock,
   frozen, rebuilt, levels, faults, record

   FAIL  crossings    10 of 11 items passed
         fail other/ring.*: ring.*, scan_out: matches no crossing that an earlier entry has not taken
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.11359 ns (at least 0), gradient/step[24]$_DFFE_PN1N_/Q to
              gradient/sum_b2[2]$_DFF_P_/D; 1 of 16013 endpoints miss, by 0.1136 ns in all
   FAIL  clocks       11 of 13 items passed
         fail slew/func/typ_1p20V_25C: 233.64 ps (at most 150), gradient/change[35]$_DFF_P_/CLK; 5 of 7925 pins over
         fail slew/shift/typ_1p20V_25C: the same pins
   PASS  rtl          7 of 7 items passed, 721 s
         note: not a full proof: 195 of 25169 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 837 s
   PASS  lvs          10 of 10 items passed, 654 s
   PASS  ir           2 of 2 items passed, 711 s

The ``rtl`` check passed on the final netlist for the first time. Figures from the report: hold slack +0.050 ns, power
49.04 mW, IR drop 0.15%, 42,257 timed endpoints, cell area 1,196,297 um2, 3,336,162 um of wire. The kit's extra DRC
rules were not run.

Own checks
----------

::

   signoff fail               SIGNOFF FAIL
   scan_shift pass            8 chains of 991 (seven) and 988 flops, 0 mismatches at 40 ns
   reset_x pass
   rtl_registers pass         flops differing 0 of 406
   constant_bits pass         scaled_sum[44:40] have the next state 1
   clock_tree fail            clk skew 0.706 ns at slow, over 0.6 ns (1.981 to 2.687 ns); 0.438 at typical,
                              0.295 at fast
   utilisation pass           55.69% at placement (judged), 62.03% final (reported)
   views pass
   two_instance_timing pass   models less flat at most 23.2 ps (setup) and 22.6 ps (hold), slow corner, 67 paths
   insertion pass

Causes
------

Each miss was read from the sign-off reports and the ECO database:

- **Setup.** The failing path runs from ``gradient/_16900_`` through 44 ``rebuffer`` cells, 5.1 ns of buffers, to
  ``gradient/_17183_``, 7 um away: a chain that the flow's setup repair at global routing strung and then failed on.
  The ECO stage's sizing cannot shorten a chain.
- **Clock pin slew.** The ECO stage gave five slow clock pins of a trunk net (``clknet_4_10_0_gradient/clock_phase_2``)
  one buffer at their centre, but they lie up to 700 um apart, so its wire was as long as before.
- **Skew.** The latest registers are those of seven configuration clock gates that the tree builder hung on two
  leaves, ``clknet_leaf_1_clk`` (2.20 ns) and ``clknet_leaf_2_clk`` (2.11 ns), while the other configuration gates see
  1.91 to 1.93 ns. The earliest are the motion estimator's ``clock_load[0]`` branch (1.981 ns).
- **Crossings.** The entry for a ring register at a scan output was written for full_08's netlist, in which a chain
  ended on one; in this netlist none does, so the entry matched nothing.

Commits f4e0045, 1b5b0c1 and a1966ff answer each in the ECO stage (buffer chains taken out, clock pin buffers per
cluster of nearby pins, late clock gates moved to an earlier clock net) and in the sign-off configuration (the stale
crossing entry removed).
