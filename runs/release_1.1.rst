Release 1.1
===========

Release 1.1 of ``neuquen_tdp`` is commit 9a4fdae on main. The block is signed off: the sign-off
command's verdict on it is SIGNOFF PASS, every check of the project's own passes, and nothing is listed in
``signoff/pending``.

The run it rests on
-------------------

Run full_13 (record ``runs/full_13.rst``): commit 9a4fdae cloned into an empty folder with an empty build folder,
then one ``make signoff NUM_CORES=8`` under ``env -i`` with an empty HOME. It built the RTL to the GDS at the flow's
pinned thread counts, extracted the base database with the sign-off command, ran the ECO stage, ran the sign-off
command with ``--record`` on the ECO database and then the project's own checks and the views. It ended with exit
status 0 after 1 hour 43 minutes.

::

   SIGNOFF PASS neuquen_tdp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   signoff pass               SIGNOFF PASS
   scan_shift pass            8 chains of 991 (seven) and 987 flops, 0 mismatches at 40 ns
   reset_x pass               every valid and ready output known and low through each reset
   rtl_registers pass         flops differing 0 of 406
   constant_bits pass         scaled_sum[44:40] have the next state 1
   clock_tree pass            clk 1.931 to 2.502 ns at slow (skew 0.572), 1.234 to 1.615 at typical (0.380),
                              0.833 to 1.106 at fast (0.272)
   utilisation pass           55.69% at placement (judged), 61.89% final (reported)
   views pass                 13 views, manifest runs/views_manifest.txt
   two_instance_timing pass   models less flat at most 37.5 ps (setup) and 34.1 ps (hold), slow corner, 67 paths
   insertion pass             models equal routed to 1.9 ps at every corner (derated figures)

Setup in ``func`` at the slow corner is +0.029 ns, hold +0.046 ns at the fast corner, clock pin slew at most 125.9 ps
at the typical corner, static IR drop 0.30% on ``VSS`` and 0.12% on ``VDD``, and power 48.35 mW on the workload at
the typical corner.

The release check
-----------------

``signoff run signoff/neuquen_tdp.toml --release -j 8`` ran on the same build after the run, in the run's clone::

   SIGNOFF PASS neuquen_tdp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   PASS  record       18 of 18 items passed
   PASS  drc          3 of 3 items passed     (the kit's extra rules left out: a release of over 10,000 cells)

The clone lay outside the folder that holds the locked limits, so ``lock`` had nothing to compare there.
``signoff lock`` in the project's own checkout of the same limits file gave LOCK PASS.

Views
-----

The views of full_13 are listed with their sizes and hashes in ``runs/views_manifest.txt``, written by the run from
its views folder and the ECO database: GDS, LEF, Liberty at the slow, typical and fast corners (one corner a
session), netlist and black-box stub, SPEF at each corner, SDC for ``func`` and ``shift``, and the pin table. The pin
order in the document titled "Pin order" was generated from the same database.

Changes since release 1.0
-------------------------

* The halo receiver judges each word by the frame of the last pixel taken with it and drops a held record in edge
  mode (commit 6412944), found by the directed runs ``edge_switch`` and ``edge_record`` (commit b18ed1c). This is the
  one change to the design after the RTL freeze.
* Synthesis keeps a flop for every RTL register, so that the ``rtl`` check pairs them (commit f47d6fd).
* The ECO stage buffers slow register clock pins, moves late clock gates to an earlier clock net and takes out the
  branches left empty, and takes out long buffer chains on failing paths (commits ae9d423 to ee48228).
* Global routing takes the tree builder's non-default rule off the clock nets (commit 9a4fdae).

Open items
----------

None is listed. What the sign-off leaves out (the kit's extra DRC rules, density, the inside of the memories, glitch
power, 196 compare points of the ``rtl`` check resting on random cycles) is named in the integration notes, section
Sign-off status.

After the release
-----------------

A third directed run of the halo link, ``edge_restart`` (commit 2b530f5), fails on the RTL of release 1.1. A restart
word from a neighbour reset alone, taken in the cycle after pixel (0, 0) of a frame at which the side leaves edge
mode, is counted as taken before that frame's start, so the side waits at the end of row 0 for a row that the
neighbour sends only a frame later, and the pixel stream stops (watchdog at pixel 640). Commit 9445cad changes the
halo receiver and passes the run. It is not part of release 1.1, and its ``make signoff`` from a clean checkout (run
full_14) stopped in the ECO stage, so release 1.1 remains the last signed-off database.

After the release, ``drc`` alone ran on the release's GDS with the kit's extra rules switched on and passed
(``runs/full_13.rst``).

Release 1.2 (commit 78c4cf8, ``runs/release_1.2.rst``) carries commit 9445cad and is signed off (run full_15).
