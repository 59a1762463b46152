full_16: first full pass of the recovered design
================================================

One ``make signoff NUM_CORES=8`` from a clean clone of commit 395b0b5, which holds the RTL frozen at f2e158d (the
shared front end and output stage) and the outline fixed from it, with an empty build folder, ``env -i`` and an empty
HOME. It ran from 16:31 to 17:53 and took the design through synthesis, placement, the clock tree, routing, the GDS,
the ECO stage, the sign-off command and every check of the project's own. The verdict is SIGNOFF FAIL, on setup at
the slow corner and on the locked die area goal, and three own checks fail besides the listed utilisation check.

Results
-------

::

   FAIL  slack        41 of 42 items passed, 108 s
           fail setup/func/slow_1p08V_125C: -0.60116 ns (at least 0), gradient/motion/select[8]$_DFFE_PN0P_/Q to
           gradient/motion/overflow$_DFF_P_/D; 20 of 14429 endpoints miss, by 3.296 ns in all
   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2/min: 2.2531e+06 (at least 2.457e+06)
   SIGNOFF FAIL neuquen_tdp (not signed off): 26 passed; failed: slack, goals

   FAIL clk insertion 2.717 ns at slow, over 2.7 ns
   FAIL clk skew 0.676 ns at slow, over 0.6 ns
   gds: FAIL top cell spans (0,0;1838.4,1225.6) against the die [0.0, 0.0, 1838.4, 1225.6]

Every other check of the sign-off command passes, among them ``rtl`` (with the new ``[[retimed]]`` entries),
``equiv``, ``gatesim`` (24 of 24), ``bench``, ``mutants``, ``coverage``, ``crossings``, ``electrical``, ``ir``, DRC
(the kit's main rules, density not checked) and LVS. The own checks ``scan_shift`` (chains of 891 x 7 and 884),
``reset_x``, ``rtl_registers`` and ``constant_bits`` pass. ``utilisation`` fails only on the locked die area, as
``signoff/pending`` lists. ``views`` stopped at the GDS check, so ``two_instance_timing`` and ``insertion`` had no
models and did not run.

Causes
------

All 20 setup misses lie in one cycle of the motion estimator, t16, where the joined product num r is added and
shifted, and the overflow of the shifted product is found from the shifter's upper bits. The worst path starts at
the select flop of the third adder row (num T << 8), then runs through the 3:2 row, the 45-bit prefix adder, the
shifter and a 24-input OR. The plan had named this cycle as the front end's longest. The ECO stage took the slack
from -1.071 ns (64 endpoints, on the base extraction) to -0.625 ns by sizing and could do no more, since the path is
logic depth. Commit d853d58 moves num T << 8 into the multiplier's tree with num c at t15, so that t16 holds only the
adder and the shifter, and finds the overflow with a mask of the sum made from the shift register. A trial placement
of that RTL on the same outline took the path from -0.31 ns to -0.01 ns on placement estimates.

The GDS check compared the top cell's box in microns as floats with the die, and 1,838.4 um did not come back as the
same float. It now compares database units (d853d58); the fixed check passes on this GDS and fails on a die one
database unit wider.

The clock tree's latest sinks are the upper memory of subframe 1 and the capture registers beside its pins (2.717
ns), and its earliest the window's east column registers (2.041 ns). Nine tenths of the sinks lie between 2.269 and
2.507 ns. The tree was not examined further in this pass.

Against release 1.2
-------------------

=========================================  ======================  ======================
figure                                     full_15 (release 1.2)   full_16
=========================================  ======================  ======================
logic cells (sign-off ``logic_cells``)     56,389                  45,906
outline (um)                               1,920 x 1,280           1,838.4 x 1,225.6
die area (um2)                             2,457,600               2,253,143
utilisation at placement                   55.68%                  54.12%
utilisation final (reported)               61.80%                  60.69%
placed cells                               74,414                  62,753
setup before the ECO stage (slow)          -0.874 ns               -1.071 ns
setup at sign-off (slow)                   +0.111 ns               -0.601 ns, 20 endpoints
hold at sign-off (fast)                    +0.056 ns               +0.029 ns (shift)
clk insertion, slow (min to max)           2.073 to 2.501 ns       2.041 to 2.717 ns
clk skew, slow / typical / fast            0.429 / 0.270 / 0.180   0.676 / 0.432 / 0.313
clock pin slew (typical)                   130.4 ps                110.1 ps
static IR drop                             0.10% VDD               0.09%
power                                      48.94 mW                46.85 mW
two-instance agreement                     38.2 / 34.7 ps          not run (no models)
models' insertion delay against routed     within 1.1 ps           not run (no models)
=========================================  ======================  ======================

The hold margin fell to 29 ps in shift at the fast corner, which is met but thin. The workload run of the sign-off
command's bench measured ``lane_cycles_per_pixel`` 36.0.

Not run or not checked: the kit's extra DRC rules and density, the two-instance timing and the models' insertion
delay (no models), and the layout picture, which was not taken of this pass.
