cts_02: tree with longer buffer spacing, routed globally
========================================================

``make cts`` and ``make route`` with ``NUM_CORES=8`` from the placement of cts_01, with buffers every 200 um, the
memory clock pins on the leaves of the ungated register tree, ``repair_design`` on the built tree, and the
single-load rebuffer chains removed after the first setup repair. The stage took 4 minutes. Figures are at the slow
corner, from ``4_1_cts.odb`` on placement parasitics unless global routing is named.

::

   [INFO CTS-0102]  Path depth 5 - 5       (clock gates)
   [INFO CTS-0102]  Path depth 8 - 9       (ungated registers)
   memory ...gen_subframe[1].sram/memory clocked from clknet_leaf_163_clk_regs, driver 22.9 um away
   [INFO RSZ-0038] Inserted 1397 buffers in 2 nets.
   worst slack max -2.09   (tree built, before repair)
   removing 187 single-load rebuffers
   worst slack max -0.94
   worst slack min 0.05
   tns max -5.28

The longer spacing took the clock gates' tree from 7 to 5 levels and the register tree from 12 to 9, and the
padding buffers went away. The clock now reaches the registers between 2.11 and 2.56 ns (mean of early and late,
0.45 ns of skew), the memories at 2.30 to 2.34 ns and the ring registers at 1.12 to 1.24 ns. ``repair_design``
built the fanout tree of ``scan_en``.

Every violating endpoint is in the motion estimator (``numerator``, ``product``, ``denominator``). The worst path
runs from ``part_sum[32]`` through the carry-save rows into about 50 alternating NAND gates, a ripple carry of
6.7 ns, although the RTL writes a parallel-prefix adder. The module is mapped by one ABC run whose area script
relaxes every path to the module's longest one. The adders of the motion estimator become modules of their own,
so that each is mapped with its own delay target.

Global routing of this database had no overflow (Metal2 54%, Metal3 54%, Metal4 16%, Metal5 19% of the derated
resources, 4.53 m of wire) and no antenna violation. On global-route parasitics it read -1.58 ns of setup, -180.5 ns
of TNS and -0.38 ns of hold at the memory data inputs, where the placement estimate had +0.05 ns.

==========================  =========  =========  ==========
figure                      cts_01     cts_02     target
==========================  =========  =========  ==========
clk insertion, latest sink  3.10 ns    2.56 ns    2.7 ns
clk skew                    1.78 ns    0.45 ns    0.6 ns
memory clock arrival        1.32 ns    2.30 ns    on the tree
WNS after repair            -1.39 ns   -0.94 ns   0
==========================  =========  =========  ==========

The insertion and skew figures are placement estimates at the slow corner; the routed figures come from
``scripts/clock_tree.sh``.
