full_03: frozen RTL to GDS and the first whole sign-off
=========================================================

The frozen RTL (cc796f9) was synthesised afresh and taken through every stage with the flow of commit c4bf41a:
``make cts``, then ``make route`` with ``NUM_CORES=8``, then ``make finish``, then ``make signoff``, which ran the
sign-off command and the project's own checks on the result. Synthesis, floorplan and placement took 18 minutes, the
clock tree 4, global routing with repair 12, detailed routing with antenna repair 47 and the finish 5.

::

   synthesis        56,522 logic cells, 59,531 cells, 7,882 flops
   3_5 placement    worst slack max -0.07, tns max -0.48 (placement parasitics, ideal clock)
   4_1 clock tree   worst slack max -0.17, worst slack min 0.05, tns max -0.58 (placement parasitics)
   5_1 global route worst slack max -0.23, worst slack min -0.13 (global route parasitics, after repair)
                    no overflow, Metal2 55%, Metal3 55%, Metal4 15%, Metal5 19%; 96 antenna diodes
   5_2 detailed     [INFO DRT-0199]   Number of violations = 0.   9 more diodes, no antenna violation
                    Design area 1461141 um^2 61% utilization.

The motion estimator's adders, which set every violation of run cts_02, no longer appear among the worst paths.

Sign-off, extracted, slow corner with maximum RC:

::

   FAIL  slack  setup/func/slow_1p08V_125C: -1.3506 ns, gradient/centre_in[80]$_DFF_P_/Q to gradient/rotation[27]$_DFF_P_/D;
                153 of 15927 endpoints miss, by 48.58 ns in all
   FAIL  slack  hold/func/fast_1p32V_m40C: -0.043491 ns, ... to ...gen_subframe[0].sram/memory/A_ADDR[6]; 10 endpoints
   FAIL  electrical  slew/func/slow_1p08V_125C: 82 pins over; worst gradient/_24064_/B1 3.637 ns (at most 2.507)

The worst setup paths end in weak cells driving long nets: ``gradient/_24063_`` (``nand4_1``) drives 205 fF with a
3.6 ns slew and ``window/_5171_`` (``nor4_1``) drives 135 fF. These nets run from the channel to the logic north of
the memories, and detailed routing lengthened them beyond their global routes, where the repair had seen them
within limits. The slow corner's extraction also adds 12% to every capacitance. The next run repairs at global
routing with 30% slew and capacitance margins and 0.15 ns of setup margin.

In ``shift`` the ring registers are clocked from ``clk`` through the clock multiplexer, whose ``clk`` input hangs
on the clock gates' tree, so they see the clock at 4.59 ns against a mean of 2.21 ns. That gives the shift mode's
port skew miss (2.38 ns against 1.2 ns), hold at the ring inputs (-2.14 ns) and removal at ``ring_rst_n``
(-2.38 ns). The flow never times this case, because its constraints hold ``scan_mode`` low.

==========================================  ===========  =========
figure                                      full_03      target
==========================================  ===========  =========
setup WNS, func, slow                       -1.35 ns     0
hold WNS, func, fast                        -0.043 ns    0
hold WNS, shift, slow                       -2.14 ns     0
clock pin slew, typical                     234 ps       150 ps
clock buffers over 8 loads                  10           0
static IR drop, VDD                         0.06%        2.0%
utilisation after routing                   61.3%        54%
==========================================  ===========  =========

The whole sign-off run took 2 hours 20 minutes, most of it in ``drc`` (8,362 s, the kit's extra rule sets in
particular), and ended ``SIGNOFF FAIL``: 23 checks passed, and rtl, structure, crossings, slack, clocks, electrical
and record failed. ``drc`` passed with density not checked, ``lvs`` passed with the memories as black boxes, and
``ir`` gave 0.06% on VDD and 0.07% on VSS with the workload's activity. The record check failed because
``runs/signoff.csv`` was never written with ``--record``.

The ``rtl`` check found 239 registers of the MAC's carry-save stage and two of the motion estimator whose next states
differ from the RTL from its random start states, while ``equiv`` (final against synthesised netlist) passes and the
testbench passes on both netlists. The cause is not analysed. The crossings and structure checks failed for want of
entries in the configuration; with the entries now listed they pass on this netlist (``--only
crossings,structure``).

The project's own checks on the same database:

::

   SCAN PASS: 8 chains of 986/986/986/986/986/986/986/980 flops, mismatches 0/0/0/0/0/0/0/0, 219 s
   outputs: 7 passed, 0 failed        (four-state reset simulation, scan_out reported and not judged)
   slow     clk         7802     1.971     2.241     2.534     0.562   (min, mean, max insertion, skew in ns)
   fast     clk         7802     0.905     1.032     1.226     0.321
   FAIL utilisation 61.25%, not within 3 points of 54%

The clock figures use the flow's own nominal extraction at both corners. The script fails on the sign-off
command's parasitics files, where 1,806 clock drivers are left unannotated by its reading of the names, so the
corners' maximum and minimum RC are not applied to these figures. The flow has no repair for the shift mode, whose
constraints it does not read.
