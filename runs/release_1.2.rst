Release 1.2
===========

Release 1.2 of ``neuquen_tdp`` is commit 78c4cf8 on main. The block is signed off: the sign-off
command's verdict on it is SIGNOFF PASS and every check of the project's own passes. At commit 78c4cf8,
``signoff/pending`` still held one row of the project's own key ``eco_stage``, which named run full_14's stop in the
ECO stage and matches no check of the sign-off command; the commit that records this release removes it, so nothing
is listed there now.

The run it rests on
-------------------

Run full_15 (record ``runs/full_15.rst``): commit 78c4cf8 cloned into an empty folder with an empty build folder,
then one ``make signoff NUM_CORES=8`` under ``env -i`` with an empty HOME. It built the RTL to the GDS at the flow's
pinned thread counts, extracted the base database with the sign-off command, ran the ECO stage, ran the sign-off
command with ``--record`` on the ECO database and then the project's own checks and the views. It ended with exit
status 0 after 1 hour 33 minutes.

::

   SIGNOFF PASS neuquen_tdp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   signoff pass               SIGNOFF PASS
   scan_shift pass            8 chains of 991 (seven) and 989 flops, 0 mismatches at 40 ns
   reset_x pass               every valid and ready output known and low through each reset
   rtl_registers pass         flops differing 0 of 406
   constant_bits pass         scaled_sum[44:40] have the next state 1
   clock_tree pass            clk 2.073 to 2.501 ns at slow (skew 0.429), 1.325 to 1.594 at typical (0.270),
                              0.901 to 1.082 at fast (0.180)
   utilisation pass           55.68% at placement (judged), 61.80% final (reported)
   views pass                 13 views, manifest runs/views_manifest.txt
   two_instance_timing pass   models less flat at most 38.2 ps (setup) and 34.7 ps (hold), slow corner, 67 paths
   insertion pass             models equal routed to 1.1 ps at every corner (derated figures)

Setup in ``func`` at the slow corner is +0.111 ns, hold +0.056 ns at the fast corner (``shift``; +0.060 ns in
``func``), clock pin slew at most 130.4 ps at the typical corner, static IR drop 0.07% on ``VSS`` and 0.10% on
``VDD``, and power 48.94 mW on the workload at the typical corner.

The release check
-----------------

``signoff run signoff/neuquen_tdp.toml -D variant=eco --release -j 8 --out build/signoff/release`` ran on the same
build after the run, in the run's clone::

   SIGNOFF PASS neuquen_tdp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   PASS  record       18 of 18 items passed
   PASS  drc          3 of 3 items passed     (the kit's extra rules left out: a release of over 10,000 cells)

The clone lay outside the folder that holds the locked limits, so ``lock`` had nothing to compare there.
``signoff lock`` in the project's own checkout of the same limits file gave LOCK PASS.

The test command
----------------

``bash .ci/run`` on a clean clone of commit 78c4cf8, under ``env -i`` with an empty HOME, ended with exit status 0
after 6 minutes 16 seconds: the lock, the design checks, the testbench, mutants, coverage, the two-instance
simulation, the unit testbenches with the directed halo runs ``edge_switch``, ``edge_record`` and ``edge_restart``,
placement and the floorplan check. The same command on a clean clone of the commit that records this release
(4f0d1fb) also ended with exit status 0.

Views
-----

The views of full_15 are listed with their sizes and hashes in ``runs/views_manifest.txt``, written by the run from
its views folder and the ECO database: GDS, LEF, Liberty at the slow, typical and fast corners (one corner a
session), netlist and black-box stub, SPEF at each corner, SDC for ``func`` and ``shift``, and the pin table. The pin
order in the document titled "Pin order" was generated from the same database; no pin moved from release 1.1.

Changes since release 1.1
-------------------------

* The halo receiver counts a restart word taken in the cycle after pixel (0, 0) as taken after the frame start,
  except in the first frame after an own core reset, and notes the edge mode of every frame (commit 9445cad), found
  by the directed run ``edge_restart`` (commit 2b530f5). This is the second change to the design after the RTL
  freeze; the plan's RTL freeze section records both.
* The ECO stage sets up the parasitics estimator with a buffer inserted and taken out again before the parasitics are
  read (commit 05bc4ea), after the stage stopped on signal 11 in run full_14.
* The tree step clusters the clock gates within 250 um (commit 78c4cf8), after full_14's tree came out about 0.35 ns
  later than full_13's (run eco_14).

After the release, ``drc`` alone ran on the release's GDS with the kit's extra rules switched on and passed
(``runs/full_15.rst``).

Open items
----------

None is listed. What the sign-off leaves out (the kit's extra DRC rules, density, the inside of the memories, glitch
power, 195 compare points of the ``rtl`` check resting on random cycles) is named in the integration notes, section
Sign-off status.
