full_17: the recovered design with the motion estimator's t16 change
====================================================================

One ``make signoff NUM_CORES=8`` from a clean clone of commit d853d58 (the RTL of f2e158d with the change to the
motion estimator's t16 cycle, and the views' GDS check in database units), empty build folder, ``env -i`` and an
empty HOME, from 18:05 to 19:45. The verdict is SIGNOFF FAIL on setup, on one clock domain crossing and on the locked
die area, and the clock tree check misses the insertion limit by 10 ps. Every other check passes, the views, the
two-instance timing and the models' insertion delay among them.

Results
-------

::

   FAIL  crossings    9 of 10 items passed, 88 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: ring.buffer_data[9] (ring_clk) to scan_out[0] (clk)
   FAIL  slack        41 of 42 items passed, 138 s
           fail setup/func/slow_1p08V_125C: -0.57145 ns (at least 0), window/state[2]$_DFF_PN0_/Q to
           window/window_east[44]$_DFF_P_/D; 24 of 14427 endpoints miss, by 4.32 ns in all
   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2/min: 2.2531e+06 (at least 2.457e+06)

   FAIL clk insertion 2.710 ns at slow, over 2.7 ns
   slow     clk         7040       2.176     2.450      2.710     0.534

The t16 change did what it was for: no path of the motion estimator is among the misses. The misses now lie in the
window unit, whose column sums (``window_east``, ``window_west``, ``kept_sum0``, ``kept_sum1``) are formed in one
cycle from the window's state, as in release 1.2, where they were repaired to met. Here the sign-off extraction of the
routed database read -1.911 ns on 162 endpoints before the ECO stage, which sizing and drive buffers took to -0.571
ns on 24. The worst path is in ``runs/full_17_paths.txt``. Splitting the column sum over two cycles of the interval
is the next change, because the window works at the pixel rate and has the cycles for it.

Stitching by location ended chain 0 on a ring register, ``ring.buffer_data[9]``, whose output then reaches
``scan_out[0]`` in ``func`` mode, where the port has no use. Release 1.2's chains did not end there. A
``[[crossing]]`` entry for ring registers at a chain tail, or a stitching rule that keeps them off the tails, is the
fix, and neither was made in this pass.

Against release 1.2 and the first pass
--------------------------------------

=========================================  ======================  ======================  ======================
figure                                     full_15 (release 1.2)   full_16                 full_17
=========================================  ======================  ======================  ======================
logic cells (sign-off ``logic_cells``)     56,389                  45,906                  45,176
outline (um)                               1,920 x 1,280           1,838.4 x 1,225.6       1,838.4 x 1,225.6
utilisation at placement                   55.68%                  54.12%                  53.79%
utilisation final (reported)               61.80%                  60.69%                  60.27%
placed cells                               74,414                  62,753                  61,997
setup before the ECO stage (slow)          -0.874 ns               -1.071 ns               -1.911 ns
setup at sign-off (slow)                   +0.111 ns               -0.601 ns, 20 ends      -0.571 ns, 24 ends
worst setup path                           met                     motion t16              window column sums
hold at sign-off (fast)                    +0.056 ns               +0.029 ns               +0.015 ns
clk insertion, slow                        2.073 to 2.501 ns       2.041 to 2.717 ns       2.176 to 2.710 ns
clk skew, slow / typical / fast            0.429 / 0.270 / 0.180   0.676 / 0.432 / 0.313   0.534 / 0.378 / 0.281
clock pin slew (typical)                   130.4 ps                110.1 ps                140.0 ps
static IR drop                             0.10%                   0.09%                   0.09%
power                                      48.94 mW                46.85 mW                46.26 mW
two-instance agreement (setup / hold)      38.2 / 34.7 ps          not run                 16.1 / 14.7 ps
models' insertion delay against routed     within 1.1 ps           not run                 within 0.1 ps
scan chains                                991 x 7 and 989         891 x 7 and 884         890 x 8
=========================================  ======================  ======================  ======================

The hold margin is 15 ps at the fast corner, met but thin, and the clock pin slew of 140.0 ps is within its 150 ps
bound by 10 ps. Both are listed for the next pass with the misses in ``signoff/pending``. The kit's extra DRC rules
and density were not run.
