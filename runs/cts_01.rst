cts_01: first clock tree
========================

``make finish NUM_CORES=8`` from commit cb64e80 reached the clock tree and was stopped in global routing. The stage
runs ``flow/cts_prepare.tcl``, the tree builder with clusters of 7 and buffers every 100 um, and
``flow/cts_repair.tcl``, which hangs the memory clock pins on the tree, reads the constraints again on the built tree
and repairs setup and hold. Figures are at the slow corner on placement parasitics, from a session of its own on
``4_1_cts.odb``.

::

   [INFO CTS-0098] Clock net "clk"           (clock gates and the clock multiplexer)
   [INFO CTS-0101]  Average sink wire length 1886.58 um
   [INFO CTS-0102]  Path depth 7 - 7
   [INFO CTS-0098] Clock net "clk_regs"      (ungated registers)
   [INFO CTS-0102]  Path depth 11 - 12
   worst slack max -2.37   (tree built, before repair)
   worst slack max -1.39   (after repair)

The tree builder puts the 105 clock gates on a tree of their own and pads the tree of the ungated registers with
nine delay buffers (about 1 ns) to match it. With a buffer every 100 um, the branches to the far clock gates are 19
buffers long, so the gated registers see up to 3.10 ns of insertion and the whole clock 1.78 ns of skew. The memory
clock pins were hung on the nearest leaf of the clock gates' tree, 238 to 354 um away, and were clocked at 1.32 ns,
about 1.3 ns ahead of the registers. Setup repair then strung about 40 single-load buffers into the worst path (a
motion estimator sum, -1.39 ns), and ``scan_en`` was left as one net of 7,969 pins, because the constraints hold it
constant up to the tree and ``repair_design`` skips constant nets.

Fixes in the next run: buffers every 200 um, memory pins on the leaves of the ungated register tree, the rebuffer
chains removed after the first repair as after placement, and ``repair_design`` once ``scan_en`` is free.

==========================  =============  ==========
figure                      cts_01         target
==========================  =============  ==========
clk insertion, register     up to 3.10 ns  2.7 ns
clk skew, all sinks         1.78 ns        0.6 ns
memory clock arrival        1.32 ns        on the tree
WNS after repair            -1.39 ns       0
==========================  =============  ==========

Not run: global or detailed routing, the fast corner.
