eco_10: the ECO stage with a setup margin of 0.25 ns, SIGNOFF PASS
==================================================================

The ECO stage of commit 9e990c1 with ``ECO_SETUP_MARGIN=0.25`` on make's command line, which is what commit cf1980b
sets in ``flow/eco.mk``, run on a copy of run full_09's routed base database and its sign-off extraction (``make eco
NUM_CORES=8``), then the whole sign-off command with ``--record`` on its ECO database, ``scripts/clock_tree.sh``, the
scan shift simulation and the register comparison of a lane against the RTL. That base database equals full_10's byte for byte (``cmp``), and the stage inputs of
cf1980b before the ECO stage hash the same as full_10's, so a clean checkout of cf1980b builds the same base. A
``make signoff`` from a clean checkout of cf1980b has not been run, and neither the views nor the two-instance,
insertion and four-state reset checks were run on this database.

What the ECO stage did
----------------------

The same steps as run eco_09 up to the first sizing (6 clock pin buffers, 7 clock gates moved, 84 chain buffers taken
out), then with the wider margin::

   eco: 32 long wires on failing paths given a drive buffer
   eco: after sizing for setup
   worst slack max 0.141
   eco: 1 long wires on failing paths given a drive buffer
   eco: after the long wires
   worst slack max 0.246
   eco: 300 nets to reroute, of which 0 sized up, 2 given a drive buffer and 0 split to meet the targets
   [INFO RSZ-0032] Inserted 35 hold buffers.
   eco: 97 cells resized and 81 added, 400 nets changed (0 cleared here)
   eco: detailed routing and 1 antenna rounds took 16 minutes

Sign-off
--------

::

   SIGNOFF PASS neuquen_tdp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  rtl          7 of 7 items passed, 669 s
         note: not a full proof: 195 of 25169 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 708 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
         note: density was not checked
   PASS  lvs          10 of 10 items passed, 658 s
   PASS  ir           2 of 2 items passed, 632 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared

Figures from the report: setup slack +0.155 ns (``func``, slow corner), hold slack +0.048 ns (fast corner, both
modes), clock pin slew at most 131.5 ps, IR drop 0.15% (1.79 mV), power 49.00 mW, 42,257 timed endpoints, 74,684
placed cells, cell area 1,196,076 um2, utilisation 62.02% after routing, 3,333,709 um of wire.
``runs/signoff.csv`` holds the recorded figures of this run.

``scripts/clock_tree.sh`` on the sign-off parasitics (clock tree check PASS)::

   slow     clk         7845       1.982     2.261      2.500     0.518
   typical  clk         7845       1.271     1.446      1.606     0.335
   fast     clk         7845       0.870     0.989      1.115     0.245

The scan shift simulation passed (``SCAN PASS: 8 chains of 991/991/991/991/991/991/991/988 flops, mismatches
0/0/0/0/0/0/0/0``), and so did the lane comparison (``RTL REGISTERS PASS: flops differing 0 of 406``).

==========================================  ==============  ==============  ==============
figure                                      full_09         eco_09/full_10  eco_10
==========================================  ==============  ==============  ==============
ECO setup margin                            0.1 ns          0.1 ns          0.25 ns
setup WNS, func, slow (sign-off)            -0.114 ns       -0.078 ns       +0.155 ns
hold, worst of both modes (sign-off)        +0.050 ns       +0.048 ns       +0.048 ns
clock pin slew, typical                     233.6 ps        131.5 ps        131.5 ps
``clk`` skew, slow (``clock_tree.sh``)      0.706 ns        0.519 ns        0.518 ns
verdict                                     FAIL            FAIL            PASS
==========================================  ==============  ==============  ==============

Left open
---------

In run full_10, on the ECO database of the same clock gate moves, the views step stopped at its SPEF check: "FAIL 1
drivers on nets without parasitics, first delaybuf_98_clk/X". Moving the four gates off ``clknet_leaf_1_clk`` took out
that leaf's buffer, which left the buffer above it, ``delaybuf_98_clk``, driving a net without loads. The sign-off
command passes it, but no timing model was written, so the two-instance and insertion checks did not run. The ECO
stage must take out such a buffer as well, up the tree, before the views can be built.
