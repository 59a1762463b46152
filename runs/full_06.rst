full_06: make signoff from a clean checkout of f7e3c1d, with the ECO stage
============================================================================

The first ``make signoff`` from a clean checkout: commit f7e3c1d cloned into an empty folder with an empty build
folder, then ``make signoff NUM_CORES=8`` under ``env -i`` with an empty HOME (PATH, PDK_ROOT, FLOW_HOME and
PYTHON_EXE set). The flow ran at its pinned thread counts (4 through the clock tree, 8 from global routing on), then
the sign-off command's extraction of the base database (``--only parasitics``), the ECO stage, and the sign-off
command with ``--record`` on the ECO database, with the kit's extra DRC rules, followed by the project's own checks.

Repeatability
-------------

Every stage database of full_06 up to the final one equals that of run full_05 byte for byte (``cmp`` on
``3_place.odb``, ``4_cts.odb``, ``5_route.odb``, ``6_final.odb`` and ``6_final.v``), and so do the ECO stage's
``6_1_fill.odb``, ``6_final.odb`` and ``6_final.v`` with those of run eco_05, the stage run by hand on full_05's
database. The GDS files differ only where they are written (their time stamps were not compared field by field).

========================  ============
stage                     elapsed
========================  ============
synthesis                 2 min 34 s
floorplan                 20 s
global placement          4 min 25 s
placement repair, detail  6 min 15 s
clock tree                7 min 18 s
global routing            17 min
detailed routing          50 min 27 s
final report, GDS         6 min 30 s
base extraction           about 5 min
ECO stage                 about 40 min (31 of them detailed routing)
ECO report and GDS        7 min 25 s
========================  ============

The ECO stage's log is that of eco_05 (see its record): 12 and then 3 drive buffers on long wires, 53 and 7 cells
sized up, 53 hold buffers, 50 cells resized and 73 added in all, 243 nets rerouted.

Sign-off
--------

DRC with the kit's main and extra rules was the sign-off command's long pole (7,683 s). The command ended::

   SIGNOFF FAIL neuquen_tdp (not signed off): 25 passed; failed: slack; open: rtl, clocks; not applicable: lock,
   frozen, rebuilt, levels, faults, record

   FAIL  slack        41 of 45 items passed
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
         fail pending/hold/func/fast_1p32V_m40C: nothing fails under the pending row ...: remove the row
         fail pending/hold/shift/*: nothing fails under the pending row ...: remove the row
         fail removal/shift/fast_1p32V_m40C: -0.001454 ns (at least 0), rst_n to
              core_reset_sync/synced$_DFF_PN0_/RESET_B; 2 of 953 endpoints miss   [listed]
   OPEN  clocks       11 of 13 items passed
         fail slew/func/typ_1p20V_25C: 162.04 ps (at most 150), gradient/centre_in[34]$_DFF_P_/CLK; 3 of 7882 pins
   OPEN  rtl          5 of 6 items passed
         fail registers: 267 of 8274 registers' next states differ from the RTL   [listed, tool]
   PASS  drc          3 of 3 items passed, 7683 s
   PASS  lvs          10 of 10 items passed, 1385 s
   PASS  ir           2 of 2 items passed, 1348 s
   PASS  electrical   19 of 19 items passed

The failure is that of the pending list of f7e3c1d, not of the design: the ECO stage closed setup and hold, and
the three rows that listed them were still in the file. Commit 8779247 removed them and left the kit's extra DRC
rules out of the configuration, and run full_07 is its clean ``make signoff``. This run is the one whose DRC read
the extra rules on the ECO database that full_07 rebuilds byte for byte.

Own checks
----------

``scripts/signoff.sh`` went on to the project's own checks on the ECO database and ended with ``make`` exit status
2, for the sign-off verdict above and for the views step::

   signoff fail
   scan_shift pass            8 chains of 986 (seven) and 980 flops, 0 mismatches at 40 ns
   reset_x pass               every valid and ready output known and low through each reset
   rtl_registers pass         flops differing 0 of 402
   clock_tree pass            clk 2.024 to 2.614 ns at slow (skew 0.590), 1.295 to 1.691 at typical (0.396),
                              0.884 to 1.194 at fast (0.310); ring_clk 1.163 to 1.277 at slow
   utilisation pass           55.62% at placement (judged), 61.73% final (reported)
   views fail                 manifest: build/flow/results/ihp-sg13g2/neuquen_tdp/eco has no stage stamp
   two_instance_timing pass   models less flat at most 45.8 ps (setup) and 41.4 ps (hold) at slow, 67 paths
   insertion pass             models equal routed to 1.7 ps at every corner (derated figures)

All 13 views were built and passed their own checks (pins, stub, GDS, LEF, SPEF, SDC, Liberty at three corners);
only the manifest step failed, because ``scripts/views/manifest.sh`` looked for the base database's stage stamp
only. Commit 6d7a44a mends it.
