eco_09: the ECO stage of 9e990c1 on the routed database of full_09
==================================================================

The ECO stage of commit 9e990c1 run on a copy of run full_09's routed base database and its sign-off extraction
(``make eco NUM_CORES=8`` in a checkout of the ECO files, so that only the ECO stage ran), then the whole sign-off
command and ``scripts/clock_tree.sh`` on its ECO database. It is not a clean checkout. Its stages before the ECO equal
those of a clean checkout of 9e990c1, whose stage inputs hash the same as those of f47d6fd.

Earlier trials on the same database left no database. With f4e0045 the ECO stage stopped where it estimated the
net that ``remove_buffers`` had left behind (GRT-0703); the trial of 1b5b0c1 was stopped by hand for a1966ff, which
stopped inside ``remove_buffers`` after its clock gate moves (GRT-0703). The fix was then tried in runs of the ECO
script cut off after its first long-wire step, without routing: in one, ``connect_pin`` left the loads on their net
and the script's own check stopped it; in another the chain was read from the endpoint, so that the loads were moved
onto the gate after the chain, and the printed span of 0.0 um showed it. 9e990c1 estimates changed nets from
placement, reads each path from its startpoint, and takes chains out by moving their loads; it ran through.

What the ECO stage did
----------------------

::

   eco: 6 clock buffers added
   eco: clock gate configuration/edge_gate/gate moved from clknet_leaf_1_clk (2.204 ns) to configuration/delaynet_41_clk (1.927 ns), 55 um away
   ... (seven gates in all, from clknet_leaf_1_clk and clknet_leaf_2_clk)
   eco: clock buffer clkbuf_leaf_1_clk taken out with its empty leaf
   eco: registers behind configuration/weight_shadow\[14\].gate/gate reached at 2.440 ns, from 2.697 ns
   eco: 44 chain buffers after gradient/_16900_/Y taken out, its 1 loads such as gradient/_17183_ within 10.0 um
   eco: 40 chain buffers after gradient/_16587_/Y taken out, its 1 loads such as gradient/_16815_ within 10.4 um
   eco: 15 long wires on failing paths given a drive buffer
   eco: after sizing for setup
   worst slack max 0.106
   eco: 45 cells resized and 61 added, 250 nets changed (0 cleared here)
   eco: detailed routing and 1 antenna rounds took 18 minutes

It inserted 35 hold buffers.

Sign-off
--------

::

   SIGNOFF FAIL neuquen_tdp (not signed off): 27 passed; failed: slack, record; not applicable: lock, frozen,
   rebuilt, levels, faults

   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.078176 ns (at least 0), window/row[7]$_DFF_PN0_/Q to
              window/halo/gen_side[1].offset$_DFFE_PN0P_/D; 2 of 16013 endpoints miss, by 0.1482 ns in all
   FAIL  record       17 of 18 items passed
         fail setup_slack_ns: -0.078176, recorded as 0.10722 (within 0.145)
   PASS  clocks       13 of 13 items passed
   PASS  crossings    10 of 10 items passed
   PASS  rtl, drc, lvs, ir, electrical and the rest

The ``record`` check compares with the figures in ``runs/signoff.csv`` because this run had no ``--record``; only the
setup slack lies outside its band. Hold slack +0.048 ns, clock pin slew at most 131.5 ps, power 48.99 mW.

``scripts/clock_tree.sh`` on the sign-off parasitics::

   slow     clk         7845       1.981     2.261      2.500     0.519
   typical  clk         7845       1.270     1.446      1.606     0.336
   fast     clk         7845       0.870     0.989      1.115     0.245

==========================================  ==============  ==============
figure                                      full_09         eco_09
==========================================  ==============  ==============
setup WNS, func, slow (sign-off)            -0.114 ns (1)   -0.078 ns (2)
clock pin slew, typical                     233.6 ps (5)    131.5 ps, met
``clk`` skew, slow (``clock_tree.sh``)      0.706 ns        0.519 ns
crossings                                   fail            pass
==========================================  ==============  ==============

The remaining path starts at ``window/row[7]``, an ``sdfrbpq_1`` that drives 152 fF with a 0.96 ns edge, and runs
through an ``inv_1`` on 161 fF and a ``nor2_2`` on 110 fF to the halo's ``offset`` register. The ECO stage's own
estimate put it at +0.106 ns after sizing, against -0.078 ns at sign-off: the nets that it changed or buffered are
estimated from placement until they are extracted, and those estimates fell short on this path.
