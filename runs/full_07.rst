full_07: make signoff from a clean checkout of 8779247 (release 1.0)
=====================================================================

Commit 8779247 cloned into an empty folder with an empty build folder, then ``make signoff NUM_CORES=8`` under
``env -i`` with an empty HOME (PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set), started at 14:59 UTC beside run
full_06's sign-off and two other runs. It differs from full_06 (commit f7e3c1d) only in ``signoff/pending`` and in
leaving the kit's extra DRC rules out of the sign-off configuration, so its flow and ECO stage are those of full_06:
the ECO stage's ``6_final.odb`` and ``6_final.v`` equal those of runs full_06 and eco_05 byte for byte (``cmp``).

========================  ============
stage                     elapsed
========================  ============
synthesis                 2 min 45 s
floorplan                 28 s
global placement          5 min 41 s
placement repair, detail  8 min 46 s
clock tree                7 min 26 s
global routing            24 min
detailed routing          59 min
final report, GDS         5 min 50 s
ECO stage, report, GDS    about 45 min
sign-off command          about 25 min (DRC 1,570 s, the longest check)
========================  ============

Sign-off
--------

::

   SIGNOFF OPEN neuquen_tdp (not signed off): 25 passed; open: rtl, slack, clocks; not applicable: lock, frozen,
   rebuilt, levels, faults, record

   OPEN  slack        41 of 42 items passed
         fail removal/shift/fast_1p32V_m40C: -0.001454 ns (at least 0), rst_n to
              core_reset_sync/synced$_DFF_PN0_/RESET_B; 2 of 953 endpoints miss, by 0.002389 ns in all
   OPEN  clocks       11 of 13 items passed
         fail slew/func/typ_1p20V_25C: 162.04 ps (at most 150), gradient/centre_in[34]$_DFF_P_/CLK; 3 of 7882 pins over
         fail slew/shift/typ_1p20V_25C: the same pins
   OPEN  rtl          5 of 6 items passed
         fail registers: 267 of 8274 registers' next states differ from the RTL
   PASS  drc          3 of 3 items passed, 1570 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
         note: density was not checked
   PASS  lvs          10 of 10 items passed, 1311 s
   PASS  ir           2 of 2 items passed, 1368 s
   PASS  electrical, crossings, power, routing, antenna, sdc, constrained, exceptions, equiv, gatesim, bench,
         coverage, mutants, grid, macros, placement, structure, size, design, corners, parasitics, goals

Figures (``runs/signoff.csv``, written by this run with ``--record``): setup slack +0.107 ns, hold slack -0.0015 ns
(the removal miss above; hold alone +0.045 ns at the fast corner), power 48.74 mW, 42,012 timed endpoints, 9
exceptions on 424 endpoints, 3,328,511 um of wire, cell area 1,189,150 um2.

The worst setup path of the final database at the slow corner is in ``runs/full_07_paths.txt``.

Own checks
----------

``scripts/signoff.sh`` then ran the project's own checks on the ECO database, and ``make signoff`` ended with exit
status 2 after 3 hours 55 minutes, because the views step failed at its manifest::

   signoff pass               SIGNOFF OPEN, every failure listed in signoff/pending
   scan_shift pass            8 chains of 986 (seven) and 980 flops, 0 mismatches at 40 ns
   reset_x pass               every valid and ready output known and low through each reset
   rtl_registers pass         flops differing 0 of 402
   clock_tree pass            clk 2.024 to 2.614 ns at slow (skew 0.590), 1.295 to 1.691 at typical (0.396),
                              0.884 to 1.194 at fast (0.310)
   utilisation pass           55.62% at placement (judged), 61.73% final (reported)
   views fail                 manifest: build/flow/results/ihp-sg13g2/neuquen_tdp/eco has no stage stamp
   two_instance_timing pass   models less flat at most 45.8 ps (setup) and 41.4 ps (hold), slow corner, 67 paths
   insertion pass             models equal routed to 1.7 ps at every corner (derated figures)

The 13 views were built and each passed its own check before the manifest step, which looked for the base
database's stage stamp only (mended in commit 6d7a44a).
