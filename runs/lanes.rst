lanes: lane count from the first synthesis
==========================================

``scripts/lanes_table.sh`` synthesises the block with the flow's own synthesis for LANES 3, 4 and 5 and counts the
logic cells, buffers, tie cells and memories aside. The first run (commit 7b316ce) used flat synthesis, the second
(commit 42e4c00) the hierarchical synthesis that the flow now uses, with one ABC run for each module.

::

   flat, commit 7b316ce
   LANES   logic_cells    all_cells      flops
   3             52044       101908       7481
   4             56413       109818       7557
   5             60844       119185       8124

   hierarchical, commit 42e4c00
   LANES   logic_cells    all_cells      flops
   3             54934        57880       7863
   4             58573        61715       7873
   5             63598        66998       8472

Flat synthesis leaves about 50,000 ABC buffers in the netlist, which the floorplan step removes, so only the logic
cells compare.
The specification plans about 31,000 cells, and LANES is set to the value whose count comes nearest, which is 3.
A lane costs about 3,600 to 5,000 logic cells. The block outside the lanes is about 39,000 cells against a plan of about
14,700: the gradient unit and motion estimator alone are about 26,000 (plan 6,000), because they form about 6,000
partial-product bits for every pixel at one pixel every four cycles. The flop count at LANES 3 is above that at
LANES 4 because the dispatch queue is rounded up to a whole multiple of the lane count (6 entries against 4).

With three lanes the block sustains 3/40 pixels a cycle. The lane period, and so ``lane_cycles_per_pixel``, stays at
36 cycles (workload run of the top-level testbench, 35.98 at LANES 3).

Recovered front end
-------------------

The front end was rebuilt to share its multipliers over an initiation interval that the package derives from the
lane count, 11 at three lanes and 8 at four and five, and the output stage to two CORDIC units of eight iterations.
The table now prints each lane count's interval. Commit f2e158d, hierarchical synthesis:

::

   LANES   INTERVAL  logic_cells    all_cells      flops
   3             11        45906        48328       7123
   4              8        49612        52213       7115
   5              8        54742        57607       7718

Three lanes remain nearest 31,000. The block is about 9,000 logic cells smaller at each lane count than in the
hierarchical synthesis of commit 42e4c00 above. Five lanes would need an interval of 7, which the front end's
schedule does not allow, so their count is given for comparison only. The workload run of the top-level testbench
still measures ``lane_cycles_per_pixel`` 36.00 at three lanes.

