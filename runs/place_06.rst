place_06: trial placements of the shared front end, and the recovered outline
=============================================================================

Three placements of the shared front end, each from a working tree of that stage of the RTL, through synthesis,
floorplan and ``make place-timing`` (4 threads) on a trial outline of 1,860 x 1,240 um (core 1,840.8 x 1,217.16
um), judged on placement parasitics at the slow corner with OpenSTA. They decided the front end's pipelining and the
recovered design's outline. None was a clean checkout, and none went past placement.

* trial 1: the first version of the shared gradient unit and motion estimator, with every select decoded from one
  phase counter and a reciprocal multiplier still split in three.
* trial 2: the motion estimator's reciprocal multiplier shared by the Newton step, the scaling and the prior
  product, the channel unit in two stages, the K pair added a cycle ahead of its products, and the phase counter
  kept in copies, one per select group.
* trial 3: the front end of commit f2e158d, with the general multipliers' operands selected into registers a cycle
  ahead, the motion estimator's second multiplier selected by flops of its own, and the shared output stage. The
  output stage's step rings then still ran on its gated clocks, which f2e158d changed to the free clock with an
  enable. That change adds no area worth counting.

Cause and fix
-------------

In trial 1 every failing path of the front end began at a flop of the phase counter. The counter's bits fanned out
through four to six levels of buffers to the operand multiplexers, the table read and the K pair adder before any
datapath logic, 2 to 5.4 ns of a 7.27 ns period. After the placement's repair of slew and capacitance, at the start of
its setup repair::

   gradient/channel[2].zero_held$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.52   11.59   -5.07 (VIOLATED)
   gradient/rotate_sum[21]$_DFF_P_/D (sg13g2_sdfrbpq_1)          6.72   11.65   -4.94 (VIOLATED)
   ...
   gradient/phase[4]$_DFFE_PN0N_/Q (sg13g2_sdfrbpq_1)   0.31
   gradient/fanout33033/X (sg13g2_buf_1)   0.70
   gradient/fanout33017/X (sg13g2_buf_1)   1.38
   gradient/fanout33016/X (sg13g2_buf_1)   2.20

Trial 2 gave each select group its own copy of the counter and registered the taps and the K pair ahead of their
use. The configuration bank then remained the worst front-end start, through the 128-bit bank select ahead of the
weight table, and the operand multiplexers of the general multipliers, whose multiplier bits each drive about 40
partial-product gates. Trial 3 reads both banks' tables and selects the bank after them, and registers the
multipliers' operands. Its worst paths lie in the window unit's column sums, as in release 1.2 at the same step,
and the front end's worst is the motion estimator's joined product at t16 (the add, shift and saturation in one
cycle) at -0.09 ns.

The flow's own setup repair at placement (``3_5_place_dp.log``, slow corner, placement estimates) reads:

=======================================  ============  ============  ============
figure                                   release 1.2   trial 2       trial 3
=======================================  ============  ============  ============
WNS at the start of setup repair         -4.255 ns     -4.088 ns     -2.932 ns
violating endpoints then                 1,027         1,296         1,148
WNS at the end of placement              -0.04 ns      -0.16 ns      -0.44 ns
TNS at the end of placement              -0.33 ns      -0.47 ns      -1.23 ns
worst endpoint at the end                lane b3       motion        window column
                                                       overflow      sum
standard-cell area at placement (um2)    1,044,807     911,747       898,406
utilisation at placement                 55.68%        53.34%        52.75%
=======================================  ============  ============  ============

Each utilisation is of that run's own core. Trial 1 was stopped during its setup repair, once its paths had been
read. Release 1.2's figures are those of run full_15.

Outline
-------

Trial 3's standard cells and the four memories take 1,181,806 um2, which at 54% needs a core of 2,188,500 um2. The
outline that the plan derives from it (section Floorplan) is 1,838.4 x 1,225.6 um with a core of 1,819.2 x
1,202.04 um, 54.0% at trial 3's area. The utilisation at placement of the frozen design on that outline is given by
the first full pass (run full_16).
