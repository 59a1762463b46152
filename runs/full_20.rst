full_20: release 2.1
====================

One ``make signoff NUM_CORES=8`` from a clean clone of commit c334993 (the halo restart rules of c474530, the
restart testbench, and the ECO stage's buffers beside halo and ring input pins of 63733a3 and c334993), empty build
folder, ``env -i`` and an empty HOME, from 13:13 to 14:41. The verdict is SIGNOFF PASS, and every check of the
project's own passes.

Results
-------

::

   SIGNOFF PASS neuquen_tdp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   signoff pass               SIGNOFF PASS
   scan_shift pass            8 chains of 912 (seven) and 909 flops, 0 mismatches at 40 ns
   reset_x pass               every valid and ready output known and low through each reset
   rtl_registers pass         flops differing 0 of 406
   constant_bits pass         seed[9] and sums[2][19:17] proved
   clock_tree pass            clk 1.834 to 2.373 ns at slow (skew 0.539), 1.168 to 1.539 at typical (0.371),
                              0.788 to 1.062 at fast (0.274)
   utilisation pass           54.34% at placement (judged), 60.30% final (reported), die area 2,253,143 um2
   views pass                 13 views, manifest runs/views_manifest.txt
   two_instance_timing pass   models less flat at most 3.3 ps (setup) and 2.7 ps (hold), slow corner, 67 paths
   insertion pass             models equal routed to 0.1 ps (clk) and 1.0 ps (ring_clk) at every corner

The base database repeats run full_19's, since the flow repeats at its pinned thread counts, and it read the same
-0.729 ns (TNS -1.430 ns) on 8 endpoints before the ECO stage. The ECO stage then gave five inputs a buffer
beside their pin before its repairs::

   eco: halo_east_in_valid drove its nearest load 1407.6 um away, now a buffer beside its pin
   eco: halo_east_out_ready drove its nearest load 872.2 um away, now a buffer beside its pin
   eco: halo_west_out_ready drove its nearest load 168.0 um away, now a buffer beside its pin
   eco: ring_in_data[6] drove its nearest load 132.7 um away, now a buffer beside its pin
   eco: ring_in_data[5] drove its nearest load 151.3 um away, now a buffer beside its pin

Setup and hold at sign-off are those of full_19 to the picosecond (+0.104 ns at slow, +0.041 ns in ``shift`` at
fast, ``func`` +0.077 ns), because the buffers sit on boundary paths with more than 3 ns of slack. The pins' loads
fell to that of the buffer, and the two-instance agreement went from 63.4 ps in full_19 and 33.4 ps in full_18 to
3.3 ps. The worst path is that of full_19 (``runs/full_20_paths.txt``).

The same command on the ECO stage alone of full_19's build, with this stage's script, gave the same figures before
this run. The kit's extra DRC rules ran in a run of ``drc`` alone on that build's GDS, which has the same stamp-free
hash as this run's (see the release record). Density was not checked.

Against the last passes
-----------------------

=========================================  ======================  ======================  ======================
figure                                     full_18 (release 2.0)   full_19                 full_20
=========================================  ======================  ======================  ======================
logic cells (sign-off ``logic_cells``)     45,438                  45,547                  45,547
utilisation at placement                   54.30%                  54.34%                  54.34%
utilisation final (reported)               60.46%                  60.30%                  60.30%
placed cells                               62,003                  61,831                  61,836
setup before the ECO stage (slow)          -0.136 ns               -0.729 ns               -0.729 ns
setup at sign-off (slow)                   +0.152 ns               +0.104 ns               +0.104 ns
hold at sign-off (fast)                    +0.026 ns               +0.041 ns               +0.041 ns
clk insertion, slow                        1.818 to 2.373 ns       1.834 to 2.374 ns       1.834 to 2.373 ns
clk skew, slow / typical / fast            0.555 / 0.387 / 0.298   0.540 / 0.372 / 0.274   0.539 / 0.371 / 0.274
clock pin slew (typical)                   115.0 ps                132.9 ps                132.9 ps
static IR drop                             0.08%                   0.09%                   0.09%
power                                      48.02 mW                47.38 mW                47.39 mW
two-instance agreement (setup / hold)      33.4 / 30.4 ps          63.4 / 61.3 ps          3.3 / 2.7 ps
models' insertion delay against routed     within 1.5 ps           within 1.0 ps           within 1.0 ps
scan chains                                912 x 7 and 907         912 x 7 and 909         912 x 7 and 909
=========================================  ======================  ======================  ======================

The halo link change adds 109 logic cells. The clock pin slew rose from 115.0 to 132.9 ps at the typical
corner against a limit of 150 ps, and the ``clk`` skew margin is 61 ps. The mutants check leaves survivors 101 and
106, the mutants of design review C5 and C4, which its own tests cover.
