full_14: make signoff of 9445cad, stopped in the ECO stage
===========================================================

Commit 9445cad (the second halo receiver change after the RTL freeze) cloned into an empty folder with an empty build
folder, then ``make signoff NUM_CORES=8`` under ``env -i`` with an empty HOME, started at 04:05 UTC. Synthesis,
placement, the clock tree, global routing (4 extra iterations, no overflow, -0.09 ns on global route estimates) and
detailed routing (0 violations, 26 minutes) ran to the GDS of the base variant. The sign-off command's extraction of
that database read setup at -0.981 ns on 81 endpoints at the slow corner, and 3 hold misses. The ECO stage then
stopped 3 minutes in, and ``make signoff`` ended with exit status 2 at 04:59::

   eco: 81 setup and 3 hold endpoints fail, 0 slew and 0 capacitance pins over
   eco: 0 clock buffers added
   Signal 11 received
    2# est::EstimateParasitics::computeAverageCutResistance(sta::Scene*) in /usr/local/bin/openroad.bin
    3# est::EstimateParasitics::parasiticNodeConnectPins(...)
    4# est::EstimateParasitics::estimateWireParasiticSteiner(sta::Pin const*, sta::Net const*, sta::SpefWriter*)

Cause
-----

No register clock pin needed a buffer on this database, so the clock gate move was the first step of the stage to
estimate a net's parasitics. In every earlier run (eco_09, eco_10, eco_11, full_13) buffers for slow clock pins had
been inserted and their nets estimated first. That difference is the only one seen, and it is not confirmed as the
cause. The stage was run twice more on the same routed database with a trial change to ``flow/eco.tcl``, neither of
which is committed: once with the first net estimated with the session's own source before the source is switched
to placement, and once with ``rsz::resize_slack_preamble`` ahead of the clock gate step. Both stopped at the same
place with the same trace. A further run with traces in the estimate step (not committed) shows that the first
estimate stops: that of ``clknet_leaf_1_clk``, a routed leaf left with three clock gate pins and its buffer after the
clock pin of ``configuration/edge_gate/gate`` moved to ``clknet_leaf_2_clk``. Run full_13 estimated a routed leaf in
the same way without a fault, after the clock pin buffers. With that net's routed wire destroyed before the estimate,
the stage stopped in the same way. The fault itself was not traced further.

The design of commit 9445cad is therefore not signed off. Release 1.1 (run full_13, commit 9a4fdae) remains the last
signed-off database, and the next step is to find the net and the cause of the crash, then run ``make signoff`` of
the fixed commit from a clean checkout.

========================  ============
stage                     elapsed
========================  ============
synthesis to clock tree   about 14 min
global routing            7 min 50 s
detailed routing          25 min 55 s
final report, GDS         3 min
base extraction           2 min
ECO stage                 stopped after 3 min
========================  ============

After the run
-------------

The cause was found afterwards: ``est::estimate_parasitic_net`` reads a block that the estimator learns only in a
whole-design estimate or a repair command, and no such command came first on this database. Commit 05bc4ea sets the
estimator up before the parasitics are read, and the stage then ran on this database (run eco_14), which also showed
that its clock tree came out about 0.35 ns late. Commit 78c4cf8 corrects the tree step, and run full_15 signed the
design off.
