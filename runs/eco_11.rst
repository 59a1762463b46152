eco_11: the ECO stage of ee48228 on run full_10's routed database
==================================================================

The ECO stage of commit ee48228, in which a clock net that the clock gate move leaves clocking nothing goes with its
buffer, its diodes and dummy loads and each emptied net above it, run on a copy of run full_10's routed base database
(``make signoff NUM_CORES=6`` in a clone of main at 0a34a10 with ee48228's ``flow/eco.tcl``, whose stage stamps
removed only the ECO stage's results). It then ran the whole sign-off command with ``--record`` and every own check.
It is not a clean checkout, and the RTL change of commit 6412944 came after it, so its database is not the release's.
It decided that the ECO stage now leaves a database from which the views, the two-instance timing and the insertion
check can be made.

What changed
------------

Run full_10's views step stopped on ``delaybuf_98_clk``, which drove nothing once the clock gate move had taken out
``clkbuf_leaf_1_clk``. On the same database the stage now reports::

   eco: clock buffer clkbuf_leaf_2_clk taken out with its net clknet_leaf_2_clk, which clocked nothing (1 diodes and dummy loads with it)
   eco: clock buffer clkbuf_leaf_1_clk taken out with its net clknet_leaf_1_clk, which clocked nothing (0 diodes and dummy loads with it)
   eco: clock buffer delaybuf_98_clk taken out with its net delaynet_98_clk, which clocked nothing (0 diodes and dummy loads with it)
   eco: clock buffer delaybuf_99_clk taken out with its net delaynet_99_clk, which clocked nothing (0 diodes and dummy loads with it)
   eco: 7 clock gates moved to an earlier clock net

The rest of the stage did as in run eco_10 (97 cells resized, 81 added, 400 nets rerouted, detailed routing and one
antenna round in 15 minutes).

Results
-------

::

   SIGNOFF PASS neuquen_tdp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   signoff pass  scan_shift pass  reset_x pass  rtl_registers pass  constant_bits pass  clock_tree pass
   utilisation pass  views pass  two_instance_timing pass  insertion pass

==================================  ===============  ===============
figure                              eco_10           eco_11
==================================  ===============  ===============
setup, func, slow (ns)              +0.155           +0.181
hold, fast (ns)                     +0.048           +0.049
clock pin slew, typical (ps)        131.5            131.5
clk skew, slow (ns)                 0.518            0.519
views                               not run          pass
two instances, model less flat      not run          setup -23.1 ps, hold +22.5 ps at worst (slow corner)
model insertion against routed      not run          equal within 1.7 ps at every corner
==================================  ===============  ===============
