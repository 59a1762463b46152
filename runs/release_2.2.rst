Release 2.2
===========

Release 2.2 of ``neuquen_tdp`` is commit 1be18b0 on main. The block is signed off: the sign-off command's verdict on
it is SIGNOFF PASS and every check of the project's own passes. ``signoff/pending`` is empty at that commit. It is
release 2.1 with one more change to the halo links (design review R10), on the same outline of 1,838.4 x 1,225.6 um.
Commit e76d529 adds the restart runs of R10 to ``tests/restart``, and the commits after it are records and documents.

The run it rests on
-------------------

Run full_21 (record ``runs/full_21.rst``): commit 1be18b0 cloned into an empty folder with an empty build folder,
then one ``make signoff NUM_CORES=8`` under ``env -i`` with an empty HOME. It built the RTL to the GDS at the flow's
pinned thread counts, extracted the base database with the sign-off command, ran the ECO stage, ran the sign-off
command with ``--record`` on the ECO database and then the project's own checks and the views. It took 1 hour 23
minutes and ended with every check passing.

::

   SIGNOFF PASS neuquen_tdp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   signoff pass  scan_shift pass  reset_x pass  rtl_registers pass  constant_bits pass  clock_tree pass
   utilisation pass  views pass  two_instance_timing pass  insertion pass

Setup in ``func`` at the slow corner is +0.031 ns, hold +0.045 ns at the fast corner (``shift``; +0.046 ns in
``func``), clock pin slew at most 113.4 ps at the typical corner, ``clk`` insertion 1.867 to 2.344 ns at the slow
corner with a skew of 0.477 ns, static IR drop 0.06% on ``VDD`` and 0.07% on ``VSS``, and power 47.63 mW on the
workload at the typical corner.

The release check
-----------------

``signoff run signoff/neuquen_tdp.toml -D variant=eco --release -j 8 --out build/signoff/release`` ran on the same
build after the run, in the run's clone, for 9 minutes 41 seconds::

   SIGNOFF PASS neuquen_tdp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   PASS  record       18 of 18 items passed
   PASS  drc          3 of 3 items passed     (the kit's extra rules left out: a release of over 10,000 cells)

The clone lay outside the folder that holds the locked limits, so ``lock`` had nothing to compare there.
``signoff lock`` in the project's own checkout of the same limits file gave LOCK PASS.

Extra DRC rules
---------------

``drc`` alone ran with the kit's extra rules switched on in a scratch copy of the configuration (``--only drc``, its
own output folder) on run full_21's GDS, in the run's clone, after the release check had started::

   PASS  drc          3 of 3 items passed, 2943 s

Density was not checked.

The test command
----------------

``bash .ci/run`` on a clean clone of commit 8d2c027, which holds the RTL of this release, the restart runs of R10
and the run record, under ``env -i`` with an empty HOME, ended with exit status 0 after 7 minutes 56 seconds: the
lock, the design checks, the testbench, mutants, coverage, the two-instance simulation, the unit testbenches with the
lane proofs and the directed halo runs, the 57 hazard runs, the 14 restart runs, the proof of the constant sum bits,
the insertion check's self-test, placement, the early sign-off and the floorplan check.

Views
-----

The views of full_21 are listed with their sizes and hashes in ``runs/views_manifest.txt``, written by the run from
its views folder and the ECO database. The pin order in the document titled "Pin order" was generated from the same
database, and every pin keeps release 2.1's offset. The models' insertion delay equals the routed figure within
0.1 ps for ``clk`` and 1.4 ps for ``ring_clk``, and two abutted instances timed with the models read within 3.2 ps
of flat timing at every corner.

Changes since release 2.1
-------------------------

* A side that holds a row-0 record drops it when a restart word is offered, in every state outside tracking, and
  pixel (0, 0) after a core reset is taken without waiting for the restart word (the document titled "Interface",
  sections Pixel link and Restart of a neighbour; commit 1be18b0).
* ``tests/restart`` has four more runs, ``held_record_west``, ``held_record_east``, ``held_record_slack`` and
  ``held_record_trio``, and checks in every run that ``pixel_in_ready`` rises at the fourth clock edge after each
  release of ``rst_n`` (commit e76d529).

Open margins
------------

Setup at the slow corner is +0.031 ns and hold at the fast corner +0.045 ns, from the scan inputs into scan data
pins. Both are met and named in ``runs/full_21.rst``.
