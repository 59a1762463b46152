full_19: the halo restart rules, first pass
===========================================

One ``make signoff NUM_CORES=8`` from a clean clone of commit c474530 (the halo receiver rewritten on four link
states, the port's frame position from the pixel input and the start record of the first frame after a core reset),
empty build folder, ``env -i`` and an empty HOME, from 11:12 to 12:59. The sign-off command gives SIGNOFF PASS, and
every check of the project's own passes but the timing of two abutted instances, which misses its 50 ps on one input.

Results
-------

::

   SIGNOFF PASS neuquen_tdp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   signoff pass               SIGNOFF PASS
   scan_shift pass            8 chains of 912 (seven) and 909 flops, 0 mismatches at 40 ns
   reset_x pass               every valid and ready output known and low through each reset
   rtl_registers pass         flops differing 0 of 406
   constant_bits pass         seed[9] and sums[2][19:17] proved
   clock_tree pass            clk 1.834 to 2.374 ns at slow (skew 0.540), 1.168 to 1.539 at typical (0.372),
                              0.788 to 1.062 at fast (0.274)
   utilisation pass           54.34% at placement (judged), 60.30% final (reported), die area 2,253,143 um2
   views pass                 13 views, manifest runs/views_manifest.txt
   two_instance_timing fail   west/halo_east_in_valid: models less flat -63.4 ps (setup) and +61.3 ps (hold) at
                              slow, -53.6 and +59.0 ps at typical, -53.2 ps (setup) at fast; every other path
                              within 1 ps
   insertion pass             models equal routed to 0.0 ps (clk) and 1.0 ps (ring_clk) at every corner

Sign-off read setup +0.104 ns at the slow corner and hold +0.041 ns in ``shift`` at the fast corner (``func``
+0.081 ns). The routed database read -0.729 ns (TNS -1.430 ns) on 8 endpoints before the ECO stage, against -0.136 ns
in run full_18. The worst were ``window/window_west[58]`` and the new ``window/halo/east_good[0]``, and the ECO
stage's sizing of 20 cells took them to +0.105 ns on its own reading. 45,547 logic cells, 61,831 placed, 47.38 mW,
IR drop 0.09%, clock pin slew at most 132.9 ps at typical.

The two-instance miss
---------------------

::

   FAIL west/halo_east_in_valid max: model slack 3.386 ns, flat 3.449 ns, -63.4 ps apart
   FAIL west/halo_east_in_valid min: model slack 2.393 ns, flat 2.332 ns, +61.3 ps apart

In flat timing the setup path of the west instance's ``halo_east_in_valid`` ends at ``window/halo/in_valid[1]`` and
the hold path at the new ``window/halo/in_offered[1]``, which registers the port's valid so that a restart word
offered behind a held pairing record is seen. Placement pulled both registers and the flow's input buffer of the
port toward the halo logic that they feed, 1,408 um from the pin on the east edge, so the pin drove that wire
itself and loaded the neighbour's output with 0.32 pF (``halo_east_in_valid`` capacitance 0.3194 pF in the slow
model, against 0.0035 pF for ``halo_west_in_valid``). The model's input checks are scalars and do not depend on the
edge at the pin, while flat timing sees the slow edge that the neighbour's output gives on that wire, and the two
drift apart by about 60 ps. In run full_18 the same effect gave the worst agreement, 33.4 ps on
``halo_east_out_ready``, whose first load lies 872 um from its pin.

The fix is in the ECO stage (commits 63733a3 and c334993). A halo or ring input whose nearest load lies more than 100 um from its
pin gets a drive buffer beside the pin that takes over the wire, so that the pin's load and the models' input checks
no longer depend on it. On this database that is ``halo_east_in_valid``, ``halo_east_out_ready`` (872 um),
``halo_west_out_ready`` (168 um) and ``ring_in_data[5]`` and ``[6]`` (151 and 133 um). Run full_20 rebuilds the
design with it.

Tests of the change
-------------------

The directed restart runs (``tests/restart/run.sh``) on the RTL before this change (commit e5f587d, release 2.0) and
on that of this run:

===================  ===============================================================================  ========
run                  release 2.0's RTL                                                                c474530
===================  ===============================================================================  ========
``held_pixel``       stop with A at pixel (1, 0) of frame 6 and B at pixel (0, 0) of frame 7          pass
``row_zero_cut``     M's result of frame 3, row 0, column 0 uses W's pixel of another frame           pass
``row_zero_lag``     the same                                                                         pass
``early_release``    stop with W at pixel (1, 0) of frame 3 and M at pixel (0, 0) of frame 4          pass
``resume_phase``     pass                                                                             pass
``edge_join``        A's results of column 159 in frame 5 (3 cycles apart) flagged as missing         pass
``edge_reset_pair``  stop with A at pixel (0, 0) of frame 5 and B at pixel (1, 0) of frame 4          pass
``edge_reset_trio``  stop with W and E at pixel (0, 0) of frame 5 and M at pixel (1, 0) of frame 4    pass
``stray_unknown``    stop at pixel (1, 0) of frame 0                                                  pass
``stray_index``      the same                                                                         pass
===================  ===============================================================================  ========

``resume_phase`` fails on this run's RTL with the row-0 end of the previous frame still counted in the cycle of the
frame start (A's results of column 159 in frame 10 flagged), the fault that the review of the new rules found
(design review R7), and passes with the fix. The bench cases, the window unit runs, the hazard runs and the
two-instance simulation were regenerated or changed for the new rules and pass (commit c474530). The mutants check
of this run leaves survivors 101 and 106, the window's ``settled`` constant and the lane's normalise enable, which
are the mutants of design review C5 and C4 under new numbers.
