full_21: release 2.2
====================

One ``make signoff NUM_CORES=8`` from a clean clone of commit 1be18b0, empty build folder, ``env -i`` and an empty
HOME, from 16:24 to 17:47. The commit changes the halo links after release 2.1. A side that holds a row-0 record drops
it when a restart word is offered in any state, and pixel (0, 0) after a core reset no longer waits for the restart
word (design review R10). The verdict is SIGNOFF PASS, and every check of the project's own passes.

Cause and fix
-------------

After a lone core reset of instance B just after its pixel (0, 0) of a frame F, a neighbour that had taken B's
row-0 record of F before starting F held it in the normal state, and was not ready until its own row 0 end of F. B's
restart word waited behind that record, and the pixel input held B's pixel (0, 0) while the restart word waited, so
the neighbour never reached the row end and the pair stopped. With more slack the neighbour took the restart word
at its row 0 end, paired B's frame F with its own F+1, and the pair stopped a row later.

The fix is in ``tdp_halo`` and ``tdp_pixel_in``. A held row-0 record is dropped when a restart word is offered, so
the restart word is taken before B's new row-0 record arrives. The pixel input's column-0 hold no longer reads the
west output's busy flag, so pixel (0, 0) is taken and pixel (0, 1) waits in the window until both restart words are
taken. Four restart runs of ``tests/restart`` repeat the case on the west and east sides and with three instances.
With a new check that ``pixel_in_ready`` rises at the fourth edge after every release, all 14 restart runs fail on
the RTL of release 2.1, and all pass on 1be18b0, at ``LANES`` 3 and at ``LANES`` 4. Without that check the ten
earlier runs pass on release 2.1's RTL and the four new ones still fail::

   held_record_west: BENCH FAIL cycle 29128: stop: no transfer for 20000 cycles, next frame:row:column
                     A pixel 2:0:80 result 1:238; B pixel 2:0:0 result 2:0;
   held_record_trio: BENCH FAIL cycle 28552: stop: no transfer for 20000 cycles, next frame:row:column
                     W pixel 2:0:20 result 1:178; M pixel 2:0:0 result 2:0; E pixel 2:0:20 result 1:178;

The locked bench, the 57 hazard runs, the two-instance simulation and the unit testbenches pass unchanged on
1be18b0.

Results
-------

::

   SIGNOFF PASS neuquen_tdp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   signoff pass               SIGNOFF PASS
   scan_shift pass            8 chains of 912 (seven) and 909 flops, 0 mismatches at 40 ns
   reset_x pass               every valid and ready output known and low through each reset
   rtl_registers pass         flops differing 0 of 406
   constant_bits pass         seed[9] and sums[2][19:17] proved
   clock_tree pass            clk 1.867 to 2.344 ns at slow (skew 0.477), 1.175 to 1.479 at typical (0.304),
                              0.793 to 1.014 at fast (0.221)
   utilisation pass           54.36% at placement (judged), 60.46% final (reported), die area 2,253,143 um2
   views pass                 13 views, manifest runs/views_manifest.txt
   two_instance_timing pass   models less flat at most 3.2 ps (setup) and 2.4 ps (hold), slow corner, 67 paths
   insertion pass             models equal routed to 0.0 ps (clk) and 1.4 ps (ring_clk) at every corner

The base database read -0.109 ns (TNS -0.441 ns) on 10 endpoints before the ECO stage, against -0.729 ns in full_20.
The ECO stage gave four inputs a buffer beside their pin, 15 long wires a drive buffer and resized 22 cells::

   eco: halo_east_in_valid drove its nearest load 1377.9 um away, now a buffer beside its pin
   eco: halo_east_out_ready drove its nearest load 915.4 um away, now a buffer beside its pin
   eco: ring_in_data[5] drove its nearest load 109.9 um away, now a buffer beside its pin
   eco: ring_in_data[1] drove its nearest load 107.4 um away, now a buffer beside its pin
   eco: 22 cells resized and 84 added, 212 nets changed (0 cleared here)

Sign-off then read setup +0.031 ns at the slow corner, from ``result_stage/lane_select[1]`` to
``result_stage/rotation[0].y[22]``, the endpoint of full_20's worst path (``runs/full_21_paths.txt``). The ECO stage's
own timing had read +0.068 ns on that database. Hold is +0.045 ns in ``shift`` and +0.046 ns in ``func``, both at the
fast corner and both from a scan input into a register's scan data pin.

Against the last pass
---------------------

=========================================  ======================  ======================
figure                                     full_20 (release 2.1)   full_21 (release 2.2)
=========================================  ======================  ======================
logic cells (sign-off ``logic_cells``)     45,547                  45,630
utilisation at placement                   54.34%                  54.36%
utilisation final (reported)               60.30%                  60.46%
placed cells                               61,836                  62,075
setup before the ECO stage (slow)          -0.729 ns               -0.109 ns
setup at sign-off (slow)                   +0.104 ns               +0.031 ns
hold at sign-off (fast)                    +0.041 ns               +0.045 ns
clk insertion, slow                        1.834 to 2.373 ns       1.867 to 2.344 ns
clk skew, slow / typical / fast            0.539 / 0.371 / 0.274   0.477 / 0.304 / 0.221
clock pin slew (typical)                   132.9 ps                113.4 ps
static IR drop, VDD / VSS                  0.09% / 0.06%           0.06% / 0.07%
power                                      47.39 mW                47.63 mW
two-instance agreement (setup / hold)      3.3 / 2.7 ps            3.2 / 2.4 ps
models' insertion delay against routed     within 1.0 ps           within 1.4 ps
scan chains                                912 x 7 and 909         912 x 7 and 909
=========================================  ======================  ======================

The change adds 83 logic cells. Setup at sign-off is thinner than in full_20 (31 ps), while the skew, the clock pin
slew and the setup before the ECO stage are better. The mutants check leaves survivors 101 and 106, the mutants of
design review C5 and C4, which their own tests cover. The four-state reset simulation lists ``scan_out`` as unknown
in reset, as in full_20, and here also as changing between clock edges 4 times during the power-up reset. It is not
a control output, so the simulation does not judge it.
