place_02: placement with every unit clock-gated, and a setup repair trial
=========================================================================

The flow from commit 9a15f56 (clock gates in every unit, ``scan_en`` held low in ``func``) through detailed
placement on eight cores, then, in a session of its own, ``repair_timing -setup`` on the detailed placement
followed by ``detailed_placement``, on four cores. The repair took 17 minutes.

Synthesis gave 58,452 logic cells (buffers and tie cells aside) and 6,852 flops at LANES 4.

::

   before repair   worst slack max -16.40   tns max -15462.25
   after repair    worst slack max -2.34    tns max -1498.01
   Design area 1297156 um^2 65% utilization.

Worst slack by start and end unit after the repair:

===============================  =========  ==============
start -> end                     endpoints  worst slack (ns)
===============================  =========  ==============
gradient -> gradient             246        -2.34
window -> gradient               34         -1.77
result_stage -> result_stage     100        -1.66
gen_lane[3] -> gen_lane[3]       248        -1.45
pixel_in_valid -> pixel_in       15         -1.42
window -> window                 163        -1.37
core_reset_sync -> window        22         -1.20 (recovery)
dispatch -> gradient             176        -1.05
halo_east_in_data -> window      3          -0.74
===============================  =========  ==============

Before the repair the back-pressure path from dispatch through the gradient unit to the window was still the worst
(-16.4 ns), because this RTL predates the registered stall of the gradient unit. The repair shortened it by sizing and
buffering. What is left is logic depth. The lane's worst path runs from the multiply-accumulate unit's second stage
through rounding and saturation into the equation registers with 46 cells, and the output stage's from its step
counter through the amplitude adder. In both, the adders are mapped as ripple chains (about 0.2 ns a bit), because
the flow's area script for ABC works without a delay target and relaxes every path but the worst one it sees.
``repair_timing`` also left a chain of 13 ``sg13g2_buf_1`` rebuffers on one output stage path.

Next: compare ABC's area and speed scripts on the same RTL, and take the lane's, the output stage's and the
window's remaining depth out of the RTL.
