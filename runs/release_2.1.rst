Release 2.1
===========

Release 2.1 of ``neuquen_tdp`` is commit c334993 on main. The block is signed off: the sign-off command's verdict on
it is SIGNOFF PASS and every check of the project's own passes. ``signoff/pending`` is empty at that commit. It is
release 2.0 with the halo links' restart rules rewritten and buffers beside the halo and ring input pins whose loads
lie far away, on the same outline of 1,838.4 x 1,225.6 um.

The run it rests on
-------------------

Run full_20 (record ``runs/full_20.rst``): commit c334993 cloned into an empty folder with an empty build folder,
then one ``make signoff NUM_CORES=8`` under ``env -i`` with an empty HOME. It built the RTL to the GDS at the flow's
pinned thread counts, extracted the base database with the sign-off command, ran the ECO stage, ran the sign-off
command with ``--record`` on the ECO database and then the project's own checks and the views. It took 1 hour 28 minutes
and ended with every check passing.

::

   SIGNOFF PASS neuquen_tdp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   signoff pass  scan_shift pass  reset_x pass  rtl_registers pass  constant_bits pass  clock_tree pass
   utilisation pass  views pass  two_instance_timing pass  insertion pass

Setup in ``func`` at the slow corner is +0.104 ns, hold +0.041 ns at the fast corner (``shift``; +0.077 ns in
``func``), clock pin slew at most 132.9 ps at the typical corner, ``clk`` insertion 1.834 to 2.373 ns at the slow
corner with a skew of 0.539 ns, static IR drop 0.09% on ``VDD`` and 0.06% on ``VSS``, and power 47.39 mW on the
workload at the typical corner.

The release check
-----------------

``signoff run signoff/neuquen_tdp.toml -D variant=eco --release -j 8 --out build/signoff/release`` ran on the same
build after the run, in the run's clone, for 10 minutes 28 seconds::

   SIGNOFF PASS neuquen_tdp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   PASS  record       18 of 18 items passed
   PASS  drc          3 of 3 items passed     (the kit's extra rules left out: a release of over 10,000 cells)

The clone lay outside the folder that holds the locked limits, so ``lock`` had nothing to compare there.
``signoff lock`` in the project's own checkout of the same limits file gave LOCK PASS.

Extra DRC rules
---------------

``drc`` alone ran with the kit's extra rules switched on in a scratch copy of the configuration (``--only drc``, its
own output folder) on the GDS that the ECO stage of commit c334993 made from run full_19's routed database before
this run. That GDS and run full_20's have the same stamp-free hash in ``runs/views_manifest.txt`` (``744cda0f...``),
so they differ only in their write dates::

   PASS  drc          3 of 3 items passed, 3359 s

Density was not checked.

The test command
----------------

``bash .ci/run`` on a clean clone of commit ba7098c, which holds the RTL, the restart testbench and the model cases
of this release, under ``env -i`` with an empty HOME, ended with exit status 0 after 9 minutes 55 seconds: the lock,
the design checks, the testbench, mutants, coverage, the two-instance simulation, the unit testbenches with the lane
proofs and the directed halo runs, the 57 hazard runs, the 10 restart runs, the proof of the constant sum bits, the
insertion check's self-test, placement, the early sign-off and the floorplan check. The same command on a clean
clone of commit 48700a6, which adds this release's records and documents, ended with exit status 0 after 8 minutes
40 seconds.

Views
-----

The views of full_20 are listed with their sizes and hashes in ``runs/views_manifest.txt``, written by the run from
its views folder and the ECO database. The pin order in the document titled "Pin order" was generated from the same
database, and every pin keeps release 2.0's offset. The models' insertion delay equals the routed figure within
0.1 ps for ``clk`` and 1.0 ps for ``ring_clk``, and two abutted instances timed with the models read within 3.3 ps
of flat timing at every corner.

Changes since release 2.0
-------------------------

* The halo links pair two instances' frames again after a lone core reset, resets of two neighbours in quick
  succession and an edge-to-halo change by the nearest frame starts, with no restart word answered, a start record
  on the east link in the first frame after a core reset, and a readout rule stated at the pixel links (the document
  titled "Interface", section Restart of a neighbour; commit c474530). Only a header or a restart word ends a record.
* The directed restart testbench (``tests/restart``) runs the cases of design review R1 to R7 on two and three
  abutted instances.
* The ECO stage gives every halo and ring input whose first load lies more than 100 um from its pin a buffer beside
  the pin (commits 63733a3 and c334993).
* The insertion check judges ``ring_clk`` as it does ``clk`` (commit 8c1f616).

Open margins
------------

Hold in ``shift`` is +0.041 ns on paths from the ring registers into the configuration, which the ECO stage does not
repair, the ``clk`` skew of 0.539 ns at the slow corner is 61 ps under its limit, and the clock pin slew of 132.9 ps
is 17 ps under its limit. All are met and named in ``runs/full_20.rst``.
