route_02: detailed routing of the first tree, and the repair on the routed database
===================================================================================

``make route NUM_CORES=8`` on the database of cts_02 (RTL before freeze), with global routing unrepaired, followed
by the post-route repair of ``flow/eco.tcl`` run as its own step (``do-5_3_fillcell``). Timing is at the slow corner.

Detailed routing converged to no violation in 29 minutes (16,532 after the first pass, 4,104, 3,711, 129, 34, 0).
Antenna repair then added 30 diodes and 2 more, each round followed by a detailed route of 4 to 6 minutes, and left
no violation. The design area after routing was 1,442,469 um2 (60%).

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0015] Inserted 30 diodes.
   Design area 1442469 um^2 60% utilization.
   worst slack max -1.69          (extracted, nominal RC)
   window/difference[90]  -1.69   gradient/change[61]  -1.17   gradient/motion/numerator[26]  -1.10

Extraction read worse than global routing (-1.58 ns) and much worse than placement (-0.94 ns). The worst paths are
not the motion estimator's adders but nets from the channel to the logic north of the memories. One example,
``window/column_middle[74]``, has its pins 253 um apart and is routed 769 um (502 um on Metal5, 264 um on Metal4)
around the upper memory, 0.165 pF on an ``o21ai_1`` with a slew of 2.5 ns. The placement estimate sees the straight
span only. Global routing sees the detour, so the repair belongs there: the next run repairs at global routing, and
the routed database gets only the remaining repair.

The repair on the routed database failed twice, each time in a way that the script now handles:

==================================================  ===============================================================
tool line                                           change to ``flow/eco.tcl``
==================================================  ===============================================================
``RSZ-0074 Failed to build tree from global         route every net globally once before the repair, beside the
routes for pin 'window/line_store/_693_/Y'``        detailed wires
``DRT-1010 Unsupported non-orthogonal wire ...      also clear the wires of every net on a memory or port pin, whose
layer Metal2 on net result_data[3]``                off-grid jogs the router can't read back
==================================================  ===============================================================

Sizing took the worst path from -1.69 to -1.01 ns in the first attempt, and new buffers were refused on the routed
nets (RSZ-0075). Hold repair added 27 delay cells.
