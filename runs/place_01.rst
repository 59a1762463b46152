place_01: first placement of the whole block
============================================

The first run of the flow on the complete RTL (commit a507612, LANES 4) through synthesis, floorplan, power grid,
scan replacement, global placement, scan stitching, ``repair_design`` and detailed placement, on four cores. It took
12 minutes to global placement and 7 more to detailed placement, in 840 MB.

Synthesis gave 70,213 cells after the ABC buffers were removed, with 6,364 scan flops and 5,685 ``sg13g2_tiehi``
cells on the reset pins of flops that have no reset. The eight chains hold 792 to 796 flops. The memories sit at the
computed positions (lower row MX at y = 71.82 um, upper row R0 at y = 351.54 um, 160.9 um channel) and no cell lies
in a keep-out after legalisation.

::

   Design area 1263312 um^2 64% utilization.
   worst slack max -16.7     (after detailed placement, placement parasitics)
   tns max -15804

The worst path ran from ``dispatch.count[0]`` through the queue's ready, the gradient unit's window ready and the
window's enables, 23.4 ns through a chain of fanout buffers. The gradient unit's ``window_ready`` depended
combinationally on the record ready from dispatch, so the back-pressure of the whole pipeline was one path. The
``scan_en`` input, with the 3.3 ns port budget and about 6,400 scan enable pins, missed by 1.7 ns.

Fixes that followed: the gradient unit takes its stall from registered state (commit f95f1f8), ``scan_en`` is held
low by case analysis in ``func`` because it is static there (shift paths are timed in ``shift``), and the stitching
script moves the clock gates' test enables behind the ``scan_en`` port buffer.

Not checked in this run: hold, clock tree, routing. Utilisation (66.1%) is above the 54% target because the design is
about twice the planned cell count; see the cell table in `lanes.rst <lanes.rst>`_.
