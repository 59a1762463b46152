eco_14: the ECO stage of 05bc4ea on run full_14's routed database
==================================================================

The ECO stage of commit 05bc4ea, which sets up the parasitics estimator with one buffer inserted on a two-pin net and
taken out again before the parasitics are read, run on run full_14's routed base database (``make signoff
NUM_CORES=8`` under ``env -i`` with an empty HOME in run full_14's clone, with 05bc4ea's ``flow/eco.tcl`` copied in,
so that the stage stamps removed only the ECO stage's results; started at 06:25 UTC, exit status 2 at 07:25). It then
ran the whole sign-off command with ``--record`` and every own check. It is not a clean checkout. It decided that the
ECO stage runs again on a database where no register clock pin needs a buffer, and that this database's clock tree
cannot be mended by the stage's clock gate move.

The estimator
-------------

Run full_14 stopped at the clock gate move on signal 11, in ``computeAverageCutResistance``:
``est::estimate_parasitic_net`` reads the block that the estimator learns only in a whole-design estimate or in a
repair command such as ``insert_buffer``, and in full_14 no such command had come first. A first try (commit e65bee5) set the block up with a
whole-design estimate of source ``detailed_routing``, which changes no parasitics. On this database it ran past the
clock gate move, but the estimate also left the netlist watched, so the first drive buffer after the move stopped the
stage::

   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 632 EST-0104

Commit 05bc4ea instead inserts a buffer ahead of the load of the first two-pin net with plain names, takes it out
again and checks that the net ends with the pins it began with, all before the parasitics are read. The stage's
figures before its first change equal those of full_14 (-0.981 ns, TNS -11.436 ns)::

   eco: parasitics estimator set up with a buffer on _01_, taken out again
   eco: 81 setup and 3 hold endpoints fail, 0 slew and 0 capacitance pins over
   eco: 0 clock buffers added
   eco: 85 clock gates moved to an earlier clock net
   eco: 13 chain buffers taken out
   eco: 83 setup and 183 hold endpoints fail, 0 slew and 0 capacitance pins over
   eco: 34 long wires on failing paths given a drive buffer
   eco: 0 setup and 0 hold endpoints fail, 0 slew and 0 capacitance pins over
   eco: 66 cells resized and 410 added, 1033 nets changed (0 cleared here)
   eco: detailed routing and 1 antenna rounds took 14 minutes

The clock tree
--------------

On this database 85 of the 106 clock gates reached their registers after the stage's 2.55 ns, against one gate in run
full_13, and the stage moved them all and took out 40 clock buffers left clocking nothing. The cause lies in the tree
step. ``scripts/clock_tree.sh`` on the routed base database of full_14 (flow extraction, slow corner) gave ``clk`` at
2.105 to 3.133 ns (skew 1.028 ns), against 1.872 to 2.474 ns (0.602 ns) for full_13's, and on the two tree step
databases with placement estimates 2.280 to 2.990 ns (0.711 ns) against 2.000 to 2.560 ns (0.560 ns). Every unit's
registers arrived about 0.35 ns later. The clock path of ``config_reset_sync`` shows why: nine delay buffers stand
ahead of the tree of the ungated registers in full_14, five in full_13. The tree builder balances that tree against
the tree of the clock gates, which it clusters as macro sinks four to a leaf buffer within a diameter that it sets
from the die, 1,193 um here. One leaf of that tree, ``clknet_leaf_1_clk``, reached its four gates (two of the
configuration unit, the step gates of the pixel input and the window, up to 290 um apart) at 2.620 ns at the slow
corner, where the other leaves took 1.1 to 2.2 ns. How the wide clusters made the gates' tree slower was not traced
further; the comment in ``flow/cts.mk`` that says the leaf drove its gates far apart overstates what was measured.

The tree step alone was run again on full_14's placed database with the macro cluster diameter bounded (flags of
``clock_tree_synthesis``; placement estimates, slow corner):

================================  ==================  ================  ===================
macro clusters                    ``clk`` sinks (ns)  skew (ns)         hold buffers, tree
================================  ==================  ================  ===================
4 within 1,193 um (full_14)       2.280 to 2.990      0.711             560
4 within 100 um                   2.174 to 2.630      0.455             451
4 within 250 um                   2.095 to 2.523      0.427             386
================================  ==================  ================  ===================

Commit 78c4cf8 takes 250 um, about one buffer segment of the trunks.

Results
-------

::

   SIGNOFF FAIL neuquen_tdp (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

   fail hold/func/slow_1p08V_125C: -0.11397 ns (at least 0), gradient/staged[168]$_DFF_P_/Q to gradient/taken$_DFFE_PN0P_/SCD; 95 of 15835 endpoints miss, by 3.6 ns in all
   fail hold/func/fast_1p32V_m40C: -0.063413 ns (at least 0), dispatch/slot[2].record[47]$_DFF_P_/Q to dispatch/slot[5].record[47]$_DFF_P_/SCD; 110 of 15835 endpoints miss, by 4.654 ns in all

   signoff fail  scan_shift pass  reset_x pass  rtl_registers pass  constant_bits pass  clock_tree fail
   utilisation pass  views pass  two_instance_timing pass  insertion pass

   FAIL clk insertion 2.807 ns at slow, over 2.7 ns
   FAIL clk skew 0.972 ns at slow, over 0.6 ns
   FAIL clk skew 0.623 ns at typical, over 0.6 ns

The same hold misses are reported in ``shift`` and at the typical corner (six items). Setup in ``func`` at the slow
corner read +0.020 ns. The stage repaired hold with the moved gates' clock nets estimated from placement, and their
routed wires moved the clock arrivals at the registers behind them after the repair. Two instances: models less flat
at most 40.9 ps (setup) and 37.1 ps (hold) at the slow corner, within the 50 ps limit. The database was not used
further.
