lanes: lane count from the first synthesis
==========================================

``scripts/lanes_table.sh`` synthesises the block with the flow's own synthesis (ORFS, ``ABC_AREA = 1``,
``-D 7270``) for LANES 3, 4 and 5 and counts the logic cells, buffers, tie cells and memories aside. The run was
made on commit 7b316ce.

::

   LANES   logic_cells    all_cells      flops
   3             52044       101908       7481
   4             56413       109818       7557
   5             60844       119185       8124

The specification plans about 31,000 cells, and LANES is set to the value whose count comes nearest, which is 3.
A lane costs about 4,400 logic cells here. The block outside the lanes is about 39,000 cells against a plan of about
14,700: the gradient unit and motion estimator alone are about 26,000 (plan 6,000), because they form about 6,000
partial-product bits for every pixel at one pixel every four cycles. The flop count at LANES 3 is above that at
LANES 4 because the dispatch queue is rounded up to a whole multiple of the lane count (6 entries against 4).

With three lanes the block sustains 3/40 pixels a cycle. The lane period, and so ``lane_cycles_per_pixel``, stays at
36 cycles (workload run of the top-level testbench, 35.98 at LANES 3).
