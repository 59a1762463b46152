full_12: make signoff of 6412944, stopped at global routing
============================================================

Commit 6412944 (the halo receiver change after the RTL freeze) cloned into an empty folder with an empty build
folder, then ``make signoff NUM_CORES=8`` under ``env -i`` with an empty HOME, started at 01:10 UTC. Synthesis,
placement and the clock tree ran as before, and global routing stopped after 4 minutes, when the incremental routing
that follows ``repair_design`` ended with overflow::

   [INFO RSZ-0038] Inserted 57 buffers in 46 nets.
   global_route -end_incremental -congestion_report_file .../congestion_post_repair_design.rpt
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Cause
-----

The first global route needed 11 extra iterations to reach zero overflow, against 4 in run full_10. Its congestion
reports after iterations 5 and 10 name a single net at every overflowing edge, a column over the upper memory row::

   violation type: Vertical congestion
      srcs: net:clknet_1_1_0_gradient\/clock_phase_2
      comment: capacity:1 usage:300 overflow:299
      bbox = (626.4000, 381.6000) - (633.6000, 388.8000) on Layer -

The net is a root net of the gradient unit's gated clock, driven from (673.9, 517.9) north of the west upper memory
(x 328.7 to 925.2, y 351.5 to 470.3) to a load at (621.1, 332.6) south of it, so its straight route crosses the
memory, over which one vertical track is free. The tree builder gives its upper nets a non-default rule, and global
routing charges such a net 100 times its edge cost (3 here) on an edge where no single layer can take it. The last
iteration took the net around the memory. After repair had inserted 57 buffers and moved cells, the incremental
routing, which runs no extra iterations (its log shows none), ended with two edges over capacity by one track each.
Both hold clock nets with the rule: the first at (669.6, 511.2), capacity 8, beside that net's driver, with
``clknet_1_1_0_gradient\/clock_phase_2`` and ``clknet_1_0_1_clk_regs`` among its nets, the second at (928.8, 964.8),
capacity 15, with two root nets of the lanes' clocks.

Fix
---

Commit 9a4fdae takes the non-default rule off every clock net ahead of global routing
(``flow/global_route_prepare.tcl``). The tree itself is unchanged. The clock nets are then routed at the default
width and spacing, and the sign-off parasitics of run full_13 give their delays. Run full_13 is the clean
``make signoff`` of 9a4fdae.

========================  ============
stage                     elapsed
========================  ============
synthesis                 1 min 4 s
global placement          2 min 35 s
placement repair, detail  4 min 42 s
clock tree                2 min 52 s
global routing            3 min 54 s, stopped
========================  ============
