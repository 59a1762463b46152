Release 1.0
===========

Release 1.0 of ``neuquen_tdp`` is commit 8779247 on main. **The block is not signed off**: the
sign-off command's verdict on it is SIGNOFF OPEN, with the three items below still listed in that commit's
``signoff/pending``.

The run it rests on
-------------------

Run full_07 (record ``runs/full_07.rst``): commit 8779247 cloned into an empty folder with an empty build folder,
then one ``make signoff NUM_CORES=8`` under ``env -i`` with an empty HOME. It built the frozen RTL (cc796f9) to the
GDS at the flow's pinned thread counts, extracted the base database with the sign-off command, ran the ECO stage,
and ran the sign-off command with ``--record`` on the ECO database and then the project's own checks.

::

   SIGNOFF OPEN neuquen_tdp (not signed off): 25 passed; open: rtl, slack, clocks; not applicable: lock, frozen,
   rebuilt, levels, faults, record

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

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Item
     - Figure
     - Cause
   * - ``slack``: removal, ``shift``, fast corner
     - -0.0015 ns from ``rst_n`` to ``core_reset_sync/synced`` and ``meta``, 2 of 953 endpoints
     - the flow's repair steps do not time ``rst_n``'s release in ``shift``
   * - ``clocks``: clock pin slew, typical corner
     - 162.04 ps on 3 of 7,882 register clock pins (``gradient/centre_in[34]``, the ring reset synchroniser)
       against 150 ps
     - the tree builder sizes leaves by fanout, not by wire length
   * - ``rtl``: registers against the RTL
     - 267 of 8,274 registers' next states differ from the RTL from random start states
     - ``tool:`` the check lets the RTL copies of registers that synthesis merged start apart;
       ``tests/rtl_registers`` stands in and passes (0 of 402 flops of lane 0 differ)

Met: setup in ``func`` at the slow corner (+0.107 ns), hold (+0.045 ns at the fast corner), slew, capacitance and
fanout, the shift mode's setup, hold and port skew, the crossings, IR drop (0.08% per rail), DRC with the kit's main
rules (the extra rules passed on the same database in run full_06; density not checked), LVS with the memories as
black boxes, and the function group (bench, gate-level runs, mutants, coverage, equivalence).

The release check
-----------------

``signoff run signoff/neuquen_tdp.toml --release -j 4`` ran on the same build of full_07, beside its own
checks (46 minutes), and failed the release bars, as it must while items are listed: at a release nothing may be
open, so the three pending items fail rather than stay open::

   SIGNOFF FAIL neuquen_tdp (not signed off): 26 passed; failed: rtl, slack, clocks; not applicable: lock, frozen,
   rebuilt, levels, faults

   FAIL  slack        41 of 42 items passed   (removal/shift/fast_1p32V_m40C -0.001454 ns)
   FAIL  clocks       11 of 13 items passed   (slew/func and slew/shift at typ_1p20V_25C, 162.04 ps)
   FAIL  rtl          5 of 6 items passed     (registers, 267 of 8274)
   PASS  drc          3 of 3 items passed     (the kit's extra rules left out: a release of over 10,000 cells)
   PASS  record       (the main figures within 2% of runs/signoff.csv)

Every other check passed.

Views
-----

The views of full_07 are listed with their sizes and hashes in ``runs/views_manifest.txt``. The manifest was
written after the run, from the same views folder and database, by the script of commit 6d7a44a (the commit line
of the manifest says so); the views themselves are those that full_07's ``make signoff`` built: GDS, LEF, Liberty
at the slow, typical and fast corners (one corner a session), netlist and black-box stub, SPEF at each corner, SDC
for ``func`` and ``shift``, and the pin table. The two exit criteria that rest on them passed in the same run.

After the release
-----------------

Commit ae9d423 adds two ECO steps (a buffer for register clock pins with a slow edge, and the shift removal from
``rst_n`` in the hold repair). On the same routed database (run eco_06) a whole sign-off of that commit's ECO
database, on the finished build and not from a clean checkout, ended SIGNOFF OPEN with only ``rtl`` open. It is not
part of release 1.0.
