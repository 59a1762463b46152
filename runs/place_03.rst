place_03: placement within the period at three lanes
====================================================

``make place-timing NUM_CORES=8`` on a clean build from commit 8510cb5 (LANES 3): hierarchical synthesis with one
ABC run for each module, floorplan, power grid, scan replacement, global placement, scan stitching,
``repair_design``, detailed placement and the setup repair of ``flow/place_repair.tcl``. It took 19 minutes, of
which 9 were detailed placement and repair.

::

   synthesis      54,934 logic cells, 57,880 cells, 7,863 flops
   3_3 global     Design area 1272581 um^2 64% utilization.
   3_5 repair     removing 91 single-load rebuffers
                  worst slack max -0.04
                  tns max -0.47
                  Design area 1301066 um^2 65% utilization.

The slack is at the slow corner (1.08 V, 125 C) in ``func``, with scan flops, clock gates, 5% derates and 0.22 ns of
setup uncertainty, on placement parasitics and an ideal clock. The worst paths end in the output stage's rotation
registers (-0.04 ns, from ``result_stage/lane_select[0]``), the lanes' result registers (-0.04 ns), the gradient
unit's products (-0.03 ns), a MAC sum (-0.02 ns) and the window's differences (-0.02 ns). Slack by start and end unit,
from a session of its own with the same Liberty:

===============================  =========  ================
start -> end                     endpoints  worst slack (ns)
===============================  =========  ================
result_stage -> result_stage     1          -0.039
gen_lane[1] -> gen_lane[1]       13         -0.038
gradient -> gradient             9          -0.030
gen_lane[0] -> gen_lane[0]       4          -0.023
window -> window                 1          -0.018
gen_lane[2] -> gen_lane[2]       2          -0.009
configuration -> window          1          -0.009
===============================  =========  ================

Three changes against place_02 gave the gain from -2.34 ns. Each module now gets its own ABC run
(``SYNTH_HIERARCHICAL``), because the area script has no delay target of its own and, in a flat netlist, relaxed
every path to the worst one in the block, which turned prefix adders into ripple chains (the same RTL placed at
-2.24 ns against -3.10 ns flat). Single-load rebuffer chains that ``repair_timing`` leaves are removed and the paths
sized again (-2.24 to -1.53 ns on the earlier RTL). And the RTL lost its high-fanout selects: one-hot phase copies
in the gradient unit and the output stage, registered halo inputs and a registered stall in the gradient unit.

ABC's speed script was also tried on flat synthesis of the same earlier RTL: -2.26 ns after repair against -3.10 ns
for the area script, for 3.4% more area. The hierarchical run with the speed script was stopped before placement to
free the cores, so that combination is not measured.

The flow and sign-off both read the standard-cell Liberty of the flow's platform. The kit's own copy under
``libs.ref`` differs from it and gives -0.36 ns on the same database; it is not used.

The worst endpoints and the worst path are in ``place_03_paths.txt``.

The floorplan check passes pin sides and partner offsets, macro orientation, keep-outs, chains (eight of 982 or 983
flops, 21 to 28 um a link) and routing layers, and fails utilisation: 65.8% against 54%. Not run: clock tree, hold,
routing, shift-mode slack after placement.
