Plan
====

Neuquen-TDP demodulates one 160-column strip of a stacked VGA indirect time-of-flight sensor. Each pixel brings eight
12-bit tap samples, four taps from each of two subframes, and the block returns phase, amplitude and a signed velocity
from a weighted least-squares solve in in-phase, quadrature and velocity, so that motion between the subframes does not
bias the phase. The block is hardened once as the macro ``neuquen_tdp`` in IHP SG13G2 at 137.5 MHz (7.27 ns) and is
placed four times side by side on the chip, with halo and ring pins joining neighbours by abutment. What is seen at
the ports and registers is given in the interface specification and the arithmetic in the arithmetic specification.
Figures in this document are plan figures unless a run is named.

Units
-----

Pixels enter on the south edge, pass the line store and the window in the lower part of the die, are reduced by the
gradient unit and the motion estimator, are solved by the lanes in the upper part and leave on the north edge.

================  ===================  ================================================================  ======
unit              module               function                                                          cells
================  ===================  ================================================================  ======
pixel input       ``tdp_pixel_in``     skid register on the pixel link, row and column counters          400
line store        ``tdp_line_store``   four SRAMs, read and write schedule, read capture registers       900
halo              ``tdp_halo``         halo transmit and receive, store of the neighbours' edge columns  1,200
window            ``tdp_window``       3x3 window per subframe, strip and frame edge rules                1,500
gradient          ``tdp_gradient``     differential channels, gradients, weights, weighted products       3,500
motion            ``tdp_motion``       per-pixel motion term, one reciprocal per pixel                   2,500
dispatch          ``tdp_dispatch``     queue of four pixels, round-robin hand-out to the lanes           600
solver lane       ``tdp_lane``         build and LDL solve of the 3x3 normal equations, per lane         4,200
output            ``tdp_output``       CORDIC, velocity rounding, flags, result skid buffer              2,200
ring              ``tdp_ring``         ring link, packet decode and forwarding, write buffer             600
configuration     ``tdp_config``       shadow registers, commit flag, two working banks                  1,300
================  ===================  ================================================================  ======

The cell counts are estimates. The block totals 14,700 + 4,200 x ``LANES`` cells, about 31,500 at four lanes. The lane
count is the package constant ``LANES``, planned at 4 and accepted from 3 to 5 by the requirements. With the shared
front end five lanes would need a shorter interval than its schedule allows (section Front end), so the count is
chosen from 3 and 4. After the first synthesis it is set to the value whose synthesised logic cell count (buffers and
tie cells aside) comes nearest 31,000, and the placed count is reported beside it. A placed count would include tree, buffer and hold cells and would favour three lanes.

The first synthesis came out at 52,044 logic cells at three lanes, 56,413 at four and 60,844 at five, about 4,400 a
lane, and the hierarchical synthesis of the current flow at 54,934, 58,573 and 63,598. The gradient unit and the
motion estimator alone took about 26,000 of them against the 6,000 estimated, because they formed about 6,000
partial-product bits for every pixel at one pixel every four cycles, while the lanes take one pixel every 12 cycles
at three lanes. ``LANES`` was therefore 3, and release 1.2 is signed off at 56,389 logic cells. The front end now
shares its multipliers over an initiation interval of ``INTERVAL`` cycles a pixel (section Front end), and the output
stage's CORDIC runs two rotation units of eight iterations each, one result every eight cycles, in place of four
units of four. The table gives every unit's cells in the synthesis statistics of release 1.2 (run full_15) and of the
recovered RTL at commit f2e158d (``scripts/lanes_table.sh``, three lanes), buffers, tie cells and clock gates
included.

================  ==========  ===========  =========
unit              estimate    release 1.2  recovered
================  ==========  ===========  =========
pixel input       400         364          368
line store        900         851          851
halo              1,200       1,460        1,462
window            1,500       3,425        3,407
gradient          3,500       14,041       9,946
motion            2,500       15,971       10,084
dispatch          600         1,920        1,920
three lanes       12,600      14,910       14,899
output            2,200       4,623        3,580
ring              600         281          281
configuration     1,300       1,508        1,508
================  ==========  ===========  =========

The gradient unit and the motion estimator come to 20,030 cells against 30,012, a third less, and stay about three
times their estimate. The window, which forms the column sums at the pixel rate, and the dispatch queue, whose six
entries hold a record of 193 bits each, are also above their estimates and are not shared.

The lanes table of the recovered RTL, each lane count synthesised with its own interval (run lanes, commit f2e158d):

=====  ========  ===========  =========  =====
LANES  INTERVAL  logic cells  all cells  flops
=====  ========  ===========  =========  =====
3      11        45,906       48,328     7,123
4      8         49,612       52,213     7,115
5      8         54,742       57,607     7,718
=====  ========  ===========  =========  =====

Three lanes come nearest 31,000, so ``LANES`` stays 3 and the block sustains 3/40 pixels per cycle. Five lanes
would run at an interval of 8, below their rate (section Front end), and are counted for comparison only.

SRAMs, clock gates, the clock multiplexer and the synchronisers sit behind the wrappers ``tdp_sram_256x48``,
``tdp_clock_gate``, ``tdp_clock_mux``, ``tdp_sync`` and ``tdp_reset_sync``.

RTL freeze
~~~~~~~~~~

The RTL was first frozen at commit cc796f9. Its last change before the freeze made the wide adders of the motion estimator
modules of their own (``tdp_add``), because the first clock tree run left every violating path in them (run cts_02).
The outline was fixed from the placed area at the same point, and it stays fixed.

Two changes to the halo receiver followed the freeze. The first came because two directed testbench runs of the halo
link failed on the frozen RTL (``edge_switch`` and ``edge_record``, run by ``tests/unit/run.sh``). A side judged a
word taken in the cycle after pixel (0, 0) by the previous frame's edge mode, so a header of row 0 taken in that
cycle at a switch from edge to halo mode was dropped, and the frame's rows on that side were flagged as missing. A
record held from halo mode also survived a frame in edge mode and was used for row 0 once the side left it, which
left that side one row behind and flagged from then on. ``tdp_halo`` now judges each word by the frame of the last
pixel taken with it and drops a held record at each row end in edge mode. The design was rebuilt from synthesis with
the change (run full_13), whose ``make signoff`` reran the testbench on the RTL and the netlists, mutants and
coverage. The test command on a clean checkout of commit 87cc0cc, which holds the same RTL, reran the two-instance
simulation and the unit testbenches. This is release 1.1.

The second came because a third directed run, ``edge_restart``, failed on that RTL. A restart word taken in the cycle
after pixel (0, 0) was counted as taken before the frame start, so the side waited at the end of row 0 of that frame
for a row that the reset neighbour sends a frame later, and the array stopped. The same word also kept the side from
noting that the frame had left edge mode, so the next frame, which must wait for its row 0, did not. ``tdp_halo`` now
counts such a word as taken after the frame start, except in the first frame after an own core reset, and notes the
edge mode of every frame. The design was rebuilt from synthesis with this change (run full_14), and the ECO stage
stopped on that routed database on a fault of the parasitics estimator, which commit 05bc4ea avoids. The clock tree of
that database also came out about 0.35 ns later than that of run full_13 (run eco_14), which commit 78c4cf8 corrects
in the tree step. The design was rebuilt once more from a clean checkout of 78c4cf8 and signed off (run full_15).
This is release 1.2. Any later change to the design is made as an ECO on the routed database, and ``make`` still
rebuilds the design from these sources.

The area recovery of release 2.0 changed the architecture, so it was reviewed again (design review, third table)
and the RTL was frozen a second time, at commit f2e158d, with the shared front end and output stage above. Its
outline was derived from the frozen netlist's placed area at the same point (section Floorplan). Release 1.2 stays
buildable from its own commit, 78c4cf8, and was the signed-off design until the recovered one was signed off.

The first full pass of that RTL (run full_16) missed setup by 0.601 ns in one cycle of the motion estimator, where
the joined product was added, shifted and tested for overflow after a third adder row. Commit d853d58 puts that row
into the multiplier's tree a cycle earlier and finds the overflow with a mask made from the shift register. The
results and the schedule are unchanged, and the outline stays. The design was rebuilt from synthesis with the change
(run full_17).

Run full_17 then missed setup by 0.571 ns after the ECO stage, and by 1.911 ns on 162 endpoints before it, every
path ending in the window unit's column sums (``window_east``, ``window_west``, ``kept_sum0`` and ``kept_sum1``).
Those paths started at the window record's valid flag and at the row-end state register, whose decoded selects
reached every bit of the column sums' operand and capture multiplexers through trees of small buffers, and the
three rows of a column were added in the same cycle. The window works at the pixel rate, one column an interval,
so the column sums now take two cycles. The first selects the rows and adds the top row to twice the middle one
into operand registers (``partial_sum``, ``bottom_row``), and the second adds the bottom row ahead of the capture
registers. The row sources are one-hot flops with a copy for each row of each column sum, loaded from the state
register a cycle late, the frame edge selects have a copy for each sum, and the capture selects are the emit
states' own flops. The line store's row parity, which selects the top and middle rows for the tap differences, has
a copy for each 12-bit tap for the same reason. A column's window leaves one cycle later, and each emit at the row
end waits two cycles for its halo rows to reach the operand registers. Results are unchanged: the locked
testbench, the unit testbenches, the 57 hazard runs and the two-instance simulation pass, and the measured
row-start wait stays 10 cycles. The trial placements of the change (run place_07) took the window's adder paths
from a slack of 0.045 ns with single select registers to 2.7 ns with the copies. The change is commit eb44330, and
the design was rebuilt from synthesis with it (run full_18). That pass, of commit 88b35d6, gives SIGNOFF PASS, and
it is release 2.0. Release 1.2 stays buildable from its own commit.

The halo links' restart rules changed after release 2.0. In six cases that the specification allowed, a lone core
reset or an edge-to-halo change made abutted instances stop, or pair rows of different frames, because a side judged
the neighbour's restart word against its own frame start, answered it and kept the first row-0 record after the
answer. The specification now pairs the two frames whose starts lie nearest, learned from the neighbour's row-0
header, and states a readout rule that the pixel links show (the document titled "Interface", section Restart of a
neighbour). ``tdp_halo`` was rewritten on four link states, ``tdp_pixel_in`` gives it the port's frame position, and
the east link carries a start record in the first frame after a core reset. The rules were reviewed again (design
review, fifth table), and the design was rebuilt from synthesis with them (run full_19, commit c474530). That pass
met every target but the agreement of the timing models with flat timing on one halo input, whose input buffer
placement had put 1,408 um from its pin. The ECO stage now gives every halo and ring input whose first load lies more
than 100 um from its pin a buffer beside the pin, and the rebuild of commit c334993 (run full_20) is release 2.1.

One case of the cause of design review R2 remained in release 2.1 (R10). A neighbour that had taken the reset
instance's row-0 record of a frame before starting that frame held it in the normal state, and took the restart word
only at its own row 0 end, while the reset instance's pixel (0, 0) waited for that word. A held row-0 record is now
dropped when a restart word is offered, and pixel (0, 0) after a core reset no longer waits for the restart word
(commit 1be18b0). The design was rebuilt from synthesis with the change (run full_21), and that pass is release
2.2.

Front-end unit sizes
--------------------

The window unit, the gradient unit, the motion estimator and the dispatch queue synthesise to two to four times
their estimates (section Units). This section breaks each of them down by function, names what holds the count and
gives a corrected planned size. The window unit's breakdown is for its column sums over two cycles.

Method
~~~~~~

The counts come from the flow's synthesis of commit eb44330 (three lanes, ``INTERVAL`` 11), made by
``scripts/size_breakdown.sh``. The flow's synthesis of the same RTL was run again and repeats its statistics cell
for cell. Every flop is counted in its RTL register's group. Every other cell is counted toward the registers,
submodule inputs and output ports that its output reaches without passing a flop, in equal shares where it reaches
several. Where the logic in front of one register holds more than one function, it is split in the proportions
found by a second synthesis with the same settings. In that synthesis, the outputs of the operand selects, the
table reads and the leading adders are kept as wires, so that the logic behind each of them can be counted
separately. Its keep points add 2% to 10% to each unit, so the split is approximate. ``tdp_add`` instances count as
adders, and ``tdp_clock_gate`` instances count as clock gates together with their enable logic. The motion
estimator is counted apart from the gradient unit, and the halo and the line store apart from the window unit. Each
table adds up to the unit's cells in the statistics.

The gradient unit, the motion estimator and the dispatch queue have the same RTL as in run full_17 (commit
d853d58). The gradient unit has the same cells as there, and only its split between table reads and other logic
moves, by 57 cells, since the second synthesis differs. The motion estimator has 27 cells more and the dispatch
queue 5 fewer. Other unchanged units differ by up to 43 cells as well, so synthesis maps a module a little
differently when the rest of the design changes. The per-unit table in section Units gives earlier figures, those
of commit f2e158d. Its motion estimator of 10,084 cells comes before the change at t16, and its window unit of
3,407 cells before the two-cycle column sums.

Gradient unit
~~~~~~~~~~~~~

=======================  =====  ==================================================================================
function                 cells  content
=======================  =====  ==================================================================================
flops                    1,422  register groups in the next table
multipliers              3,348  partial products and carry-save trees of the two general multipliers (2,399) and
                                of the K multiplier (949)
adders and accumulators  2,770  accumulation rows and prefix adders that complete the products (1,603), rounding
                                of A13, A23, B1, B2, A33 + L and B3, the record's B3 + PB with saturation, the
                                weight sums, the K pair, and the channel's horizontal change, D and \|change\|
operand selects          794    multiplier operands (371), channel and tap selects, the K pair's inputs, the
                                rounding centre and the prior weight
clock gates              57     21 gates and their enables
table reads              723    weight table, two reads in each channel cycle
other                    832    sequence control (phase rings, age register), minimum of the two weights and zero
                                test, coefficient scaling, leading one and exponent
total                    9,946
=======================  =====  ==================================================================================

================================================================  =====
register group                                                    flops
================================================================  =====
window registers (column sums, centre pixel, flags, bank)         225
channel unit (change, taps, D, w, \|gx\|, OR, exponent, \|G\|)    236
tag and weight sums with their copies                             84
multiplier operands                                               48
multiplier carry-save outputs                                     106
products PG, PD and the sums A33, B3                              209
K pair, K carry-save outputs and K sum                            134
rounded sums A13, A23, B1, B2, A33 + L, B3                        119
record                                                            162
sequence control                                                  99
================================================================  =====

The multipliers and adders come to about 6,100 cells, nearly twice the estimate for the whole unit. The two
general multipliers' trees are 1,076 and 1,323 cells at their widths (8 by 17 and 8 by 21 bits, with negation),
and the estimate left no room for two of them and a K multiplier. At an interval of 11
the two general multipliers cannot become one, because each makes eight products a pixel. The weight table is read
for the near and the far tap in the same cycle. Reading one tap a cycle fits eight reads in the interval and saves
about 370 cells net, but it lengthens the channel unit by four cycles. The K multiplier is used in four cycles of 11
and can take the motion estimator's two K products (see Motion estimator), which costs this unit about 70 cells of
select. The corrected planned size is 10,000 cells for the current design and 9,650 with this sharing.

Motion estimator
~~~~~~~~~~~~~~~~

=======================  =====  ==================================================================================
function                 cells  content
=======================  =====  ==================================================================================
flops                    508    register groups in the next table
multipliers              5,395  second multiplier, 28 by 12 bits with the joined-product rows (3,239), square
                                multiplier, 15 by 12 bits (1,429), K multiplier for the rotated differences (727)
adders and accumulators  1,970  the four prefix adders (991), accumulation of squares and numerators
                                (603), the prior limit, \|num\|, the sign of PB, D10 -+ D11 and the shift
operand selects          331    operands of the second multiplier (150), of the square multiplier (87) and of the
                                K multiplier, and the prior term's select
clock gates              21     15 gates and their enables
table reads              203    seed table, 128 entries of 10 bits
other                    977    scaling shifter and overflow mask (538), normalisation of the denominator (392),
                                saturation and the select flops' logic
total                    9,405
=======================  =====  ==================================================================================

================================================================  =====
register group                                                    flops
================================================================  =====
K carry-save outputs and temporal differences R                   89
square multiplier carry-save outputs                              53
denominator and numerator                                         53
leading one, mantissa, power, seed and shift                      44
second multiplier carry-save outputs                              88
error term, num T, correction, \|num\|, sign and zero flags       101
scaled product, overflow, prior term and PB                       72
second multiplier's select flops                                  8
================================================================  =====

The second multiplier with its adder is 3,589 cells, more than the estimate for the whole unit. The square
multiplier is used in four cycles of the interval and the second multiplier in six, so at 11 cycles one
multiplier can make all ten products. Its 28 by 12 bit shape takes the squares and \|gx0j\| R without widening.
Only the slot of t17 collides (with t6), so the two halves of L mn move to t18 and t21, with a register that
holds the upper half between them. This saves about 1,300 cells after that register, the wider selects and the
path from the multiplier's sum into the accumulation. The K products at t6 and t7 can be
made by the gradient unit's K multiplier if they move to t8 and t9, out of that multiplier's phases. This saves
about 950 cells of multiplier, adder and flops. Together the two changes save about 2,250 cells and lengthen the
schedule by about four cycles, which is not worked out here. The corrected planned size is 9,400 cells for the
current design and 7,100 with this sharing.

Window unit
~~~~~~~~~~~

=======================  =====  ==================================================================================
function                 cells  content
=======================  =====  ==================================================================================
flops                    857    register groups in the next table
multipliers              0
adders and accumulators  1,550  twelve 13-bit tap differences of the three rows (846), four three-row column sums
                                over two cycles, the top and twice the middle row in the first (382) and the bottom
                                row in the second (321)
operand selects          1,037  row sources of the column sums (column, east and west halo records) and frame edge
                                rows (616), selects of the west and east window sums (421)
clock gates              22     seven gates and their enables
table reads              0
other                    98     row-end state machine with its settling delay, halo checks, window flags, valid and
                                halo handshakes
total                    3,564
=======================  =====  ==================================================================================

================================================================  =====
register group                                                    flops
================================================================  =====
tap differences of the three rows                                 156
operand registers of the column sums (partial sum, bottom row)    112
row source copies (12 per source) and frame edge copies (4 each)  44
centre pixel and its window copy                                  192
previous west sum and the kept sums of columns 0 and 1            180
west and east window sums                                         120
step registers (column, row, flags, bank)                         24
control, halo checks and window flags                             29
================================================================  =====

The two-cycle column sums add 163 flops and 218 cells to the unit against run full_17. The split between the
column-sum adders and their selects is the least certain of these figures, because the keep points add more to
this unit than to the others. Together they are 1,741 cells. The unit forms all twelve tap differences in one
cycle and all four column sums in two, although a column arrives at most once an interval. The capture and write
registers hold their column until the next request, so the differences can be formed one row a cycle and the
column sums one channel a cycle. Four subtractors and one channel's column-sum adders then take the place of twelve
and four, which saves about 700 cells after the added selects and held values. The corrected planned size is 3,600
cells for the current design and 2,900 with this sharing.

Dispatch queue
~~~~~~~~~~~~~~

=======================  =====  ==================================================================================
function                 cells  content
=======================  =====  ==================================================================================
flops                    1,172  six queue entries of 193 bits (1,158), pointers, full flags and lane rounds (14)
multipliers              0
adders and accumulators  0
operand selects          640    each lane's choice between its two entries, 193 bits a lane
clock gates              28     six entry gates and their enables
table reads              0
other                    75     pointers, full flags and hand-out control
total                    1,915
=======================  =====  ==================================================================================

A queue of four 193-bit records alone would be 772 flops, above the estimate. ``DEPTH`` 4 is rounded up to a whole
number of entries per lane, six at three lanes. The queue is storage, so sharing at an interval of 11 saves nothing.
One entry per lane would remove three entries and the read select, about 1,200 cells, but whether three entries
still cover the row-start wait at the lanes' rate has not been checked. The corrected planned size is 1,900 cells,
or 700 with one entry per lane.

Corrected sizes
~~~~~~~~~~~~~~~

The front end is the pixel input, the line store, the window unit, the gradient unit and the motion estimator.
Its planned size takes the pixel input and the line store at their estimates, which they meet.

===============  ========  =========  ===============  ==========================
unit             estimate  eb44330    planned, as is   planned, shared at 11
===============  ========  =========  ===============  ==========================
window           1,500     3,564      3,600            2,900
gradient         3,500     9,946      10,000           9,650
motion           2,500     9,405      9,400            7,100
dispatch         600       1,915      1,900            1,900
front end        8,800     24,139     24,300           20,950
===============  ========  =========  ===============  ==========================

The savings are estimates from the counts above. None of the sharing has been written, synthesised or simulated.

Rates and the lane period
-------------------------

The pixel link delivers at most one pixel every four cycles, and the block takes one pixel every ``INTERVAL``
cycles at most (section Front end). A lane holds one pixel at a time and takes the next one only after handing over
its solution, at most every 40 cycles, so the block sustains ``LANES``/40 pixels per cycle. At four lanes this is
0.1 pixel per cycle, 1,600 cycles per row and 768,000 cycles (5.6 ms) per 480-row frame, about 179 frames per
second. The output stage takes one result every eight cycles, the shortest interval, so it never limits the rate.

The lane period is set by the solve. A 16x16 multiply alone takes 6.8 ns at the slow corner, so the lane's one 20x20
multiply-accumulate unit has two pipeline stages and a result feeds the next operation two cycles after issue. The
solve follows the fixed schedule of the arithmetic specification (section Normal equations and solve). Its dependent
chain is three reciprocals of six cycles each (two to normalise and read the seed, two for each Newton step) and eight
multiply-accumulates of two cycles (l21, d2, l32, d3, x3, x2, x1p, x1), which gives 3 x 6 + 8 x 2 = 34 cycles from
the registered equations to the registered solution. The other eight of the 22 multiply-accumulates fill free issue
slots. A cycle to take the pixel, two to build the equations from the gradient unit's weighted products and one to
hand over bring the planned period to about 38 cycles, inside the 40-cycle bound. The workload run measures 36
cycles (35.98 in release 1.2), and the front end's interval is derived from the measured figure. The bound is a requirement, so it is checked
by an assertion in the lane and by the testbench's ``lane_cycles_per_pixel`` figure over whole frames.

The first input row of each frame completes the last output row of the previous frame, so frame boundaries cost no
throughput. A flush before each frame would cost a row time, 160 ``INTERVAL`` + W cycles (1,784 at three lanes). The
queue of four pixels ahead of dispatch
keeps the lanes busy while the column-0 window of a row waits for the west halo.

Front end
---------

The pixel input, the line store, the window, the gradient unit and the motion estimator form the front end. It
takes one pixel every ``INTERVAL`` cycles, and ``pixel_in_ready`` is low for at least ``INTERVAL`` - 1 cycles after
each transfer. The interval is the package function ``front_interval(LANES)``, the longest that leaves the lanes the
only limit on throughput. A row of 160 pixels at N cycles each, plus the row-start wait W, must fit in the lanes' row
time, 160 N + W <= 160 P / ``LANES``, where P is the lanes' measured period (36 cycles in the workload run of
release 1.2). W is the time by which pixel (r+1, 0) waits beyond one interval for the column-0 window of row r-1,
which needs the west neighbour's edge record of row r. It is planned at 24 cycles, the time for the neighbour's
record to be sent after its pixel (r, 159) and for the window to be formed from it. The hazard testbench's
``row_wait`` run, two abutted instances taking their rows in step, measures 10 cycles at an interval of 11.

========  ===========================  ===========  ===================================
LANES     160 P / LANES (cycles)       N            front-end row time 160 N + W
========  ===========================  ===========  ===================================
3         1,920                        11           1,784
4         1,440                        8            1,304
5         1,152                        7, held 8    1,304
========  ===========================  ===========  ===================================

The front end's schedule needs at least eight cycles a pixel (``SHORTEST_INTERVAL``), because each of its two
general multipliers makes eight products for every pixel. At five lanes the formula gives 7, so the interval is held
at 8, and five lanes would be limited by the front end to 0.123 pixel per cycle (160 pixels in 1,304 cycles), below
the 0.125 that five lanes must sustain. Five lanes are therefore not offered with this front end, and the lane count
is chosen from 3 and 4.

The gradient unit and the motion estimator run in lock step on one phase counter of ``INTERVAL`` states. A window is
taken in phase 0, and its pixel moves through a fixed schedule of 22 cycles (t0 to t21 below). Each register is
loaded in phase t mod ``INTERVAL`` of the cycle t in which the schedule writes it, through a clock gate of that phase.
Every shared unit is used within a span of at most eight consecutive cycles of the schedule, and every register is
read within eight cycles of being loaded, so with an interval of eight or more no two pixels use one unit in the same
cycle and no value is overwritten before it is read. A value needed longer is copied: the tag (configuration bank,
flags, exponent and the zero-weight flag) is formed at t7 and copied at t14, and the weight sums A11, A22 and A12 are
formed at t8 and copied at t15. Whether a pixel was taken travels with it in a shift register of 21 stages, so a
phase 0 without a window leaves an empty slot that writes no record. Channel c is subframe c / 2 and pair c % 2. The
motion estimator has its own K multiplier for the rotated differences, apart from the gradient unit's.

=========  ==================================================================================================
cycle      gradient unit
=========  ==================================================================================================
t0         window registers (column sums, centre pixel, flags, configuration bank)
t1 - t4    channel c at t1+c: horizontal change, and the centre pixel's two taps of the channel
t2 - t5    channel c at t2+c: gradient magnitude and sign, the OR of the magnitudes, differential sample D,
           weight w (a table read for each tap in both banks, the bank, then the minimum)
t6         shared exponent from the leading one of the OR
t7         tag (configuration bank, flags, exponent, zero-weight flag), copied at t14
t7 - t10   channel c at t7+c: coefficient magnitude \|G\| (shift, round, clip at 255) and its sign
t8         weight sums A11, A22 and A12, copied at t15
t8 - t11   channel c at t8+c: operands of PG = w G and PD = w D selected, partial products a cycle later,
           product complete two cycles later
t12 - t15  channel c at t12+c: operands of PG \|G\| and PD \|G\| selected, accumulated into A33 and B3
           two cycles later
t14 - t17  pairs PG10 -+ PG11 and PD10 -+ PD11, their K products with PD0j << 16 a cycle later, added the
           cycle after
t17 - t20  A13, A23 (rounded at 15 bits, with 2 PG0j) and B1, B2 (rounded at 19 bits), one a cycle
t18        A33 + L and B3 rounded
t21        record: tag, weight sums, the nine sums, B3 + PB saturated, waiting for the queue if it is full
=========  ==================================================================================================

=========  ==================================================================================================
cycle      motion estimator
=========  ==================================================================================================
t5, t6     squares of \|gx0j\| issued on its first multiplier, denominator complete at t7, a channel with a
           zero weight adding nothing
t6, t7     rotated differences K (D10 -+ D11) with D0j subtracted, temporal differences R complete at t7, t8
t8, t9     \|gx0j\| R issued, negated for a negative gradient, numerator complete at t10
t8, t9     leading one of the denominator, then mantissa and power
t10        seed, and the shift p + 8 - e of the scaled product
t11 - t18  second multiplier: Newton error term (t11), num T (t12), correction (t13), num c (t15), then the
           prior product L mn in two halves (t17, t18); its adder completes each one a cycle after issue
t16        joined product num r (num T << 8 joined the tree of num c at t15), shifted, and its overflow
           found by a mask from the shift register
t19, t20   prior term magnitude, then its sign, PB
=========  ==================================================================================================

The two general multipliers of the gradient unit take an unsigned eight-bit multiplier (w or \|G\|) and a signed
multiplicand of 17 and 21 bits, with the sign of G as a negation of the product. The first forms PG and then PG
\|G\|, the second PD and then PD \|G\|, so B3 is built as the sum of PD G, which equals the sum of PG D. Each has
three pipeline stages: operand select into registers, partial products and carry-save compression, and a prefix
adder with the accumulated sum. The selects of every shared unit come from copies of the phase counter or from flops
of their own, so that each select comes straight from a flop rather than through the counter's decode. The motion
estimator's second multiplier adds and shifts the joined product in one cycle at t16, a 45-bit carry-propagate add
followed by a 45-bit shift, with num T << 8 already in the tree of num c and the overflow found by a mask from the
shift register. The gradient magnitude and the coefficient, whose 26-level cone was the worst path of
release 1.2, are now five cycles apart with the shared exponent between them.

A record that would land on one still waiting for the queue ahead of dispatch stops every phase for that cycle, so
the front end holds its finished result, and every pixel in flight holds its place, until the queue takes it. The
stall comes from registered state only, and it never falls in phase 0, so a window is always taken in the phase that
offers it. Once the queue is full, nearly every record waits, and the front end then runs at the lanes' rate. The
stall stops only the gradient unit and the motion estimator. The pixel input, the line store and the window hand
their pixel on by valid and ready, so a window waits in the window's output register until phase 0, and the pixel
input's own register holds the next pixel. ``pixel_in_ready`` is high only when ``INTERVAL`` - 1 cycles have passed
since the last transfer and that register is free, so a stall never overfills it.

Arithmetic
----------

The datapath is two's-complement fixed point, 20 bits wide in the solver and rounded to nearest with ties away from
zero at every narrowing. The word lengths, bit growth and saturation points follow the method of "VLSI Signal
Processing through Bit-Serial Architectures and Silicon Compilation" (chapter 5, sections 5.2.2 and 5.3), applied node
by node in the arithmetic specification, which the reference model matches bit for bit.

Memories
--------

Four ``RM_IHPSG13_1P_256x48_c2_bm_bist`` macros (596.48 x 118.78 um, 70,850 um2 each) hold the two previous rows of
raw taps. Memory ``sram[p][s]`` holds subframe ``s`` (four taps, 48 bits) of the row whose parity is ``p``, at column
address 0 to 159. For pixel (r, c) all four memories are read at address c in one cycle, and the two memories of
parity r mod 2 are written with the new pixel in the next cycle, so a pixel uses two of its four cycles. At the end of
each row columns 0 and 1 are read again for the column-0 window, in the free cycles, while columns 0 and 1 of row r-2
come from registers because the memories already hold row r there.

The macro's clock-to-output at the slow corner is 5.3 to 5.5 ns, which leaves about 1.4 ns of the 7.27 ns period
after uncertainty and setup. The read data is therefore captured in registers next to the macro pins with no logic in
between, and these capture registers load every cycle. The wrapper ties the BIST inputs off, ``A_BM`` to all ones and
``A_DLY`` high.

Clocks, resets and modes
------------------------

======================  ===========  =======================  ==================================================
clock                   source       period                   domain
======================  ===========  =======================  ==================================================
``clk``                 south pin    7.27 ns, 40 ns in shift  core, and every scan chain in shift
``ring_clk``            south pin    40 ns                    ring, asynchronous, replaced by ``clk`` in shift
======================  ===========  =======================  ==================================================

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain, each through its own ``tdp_reset_sync``
(asynchronous assertion, release after two edges of its clock). A third ``tdp_reset_sync`` on ``clk`` resets the
configuration only while both pins are low. The configuration handshake crosses the domains through ``tdp_sync`` in
both directions, and the ring side's address and data hold registers have no reset and change only while request and
acknowledge are both low, so a reset of either domain can neither corrupt nor invent a write. Port output registers
have no asynchronous reset, so that a neighbour or the readout never samples an asynchronous edge.

The two modes are ``func`` and ``shift``. ``scan_mode`` is high only in ``shift``, where it passes the raw resets
through the reset synchronisers and clocks the ring domain from ``clk`` through ``tdp_clock_mux``. ``scan_en`` enables
shifting and holds every ``tdp_clock_gate`` open. Scan flops replace every flop after synthesis and are stitched by
location after global placement into eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. These ports are declared
in the RTL (outputs tied low) and placed from the first floorplan, so the RTL, the abstract and the pin order agree.
With about 6,500 flops a chain holds about 810, and one load at 25 MHz takes about 33 us. Every chain ends on a
``clk`` register that is no synchroniser's first stage, because ``scan_out`` is timed against ``clk`` in ``func`` and a
ring register there would be a crossing from ``ring_clk`` (run full_17). Wide register banks loaded under an enable, such as the working banks, may be clocked
through ``tdp_clock_gate``.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as it is high, at 54% utilisation, fixed at RTL freeze from the placed
area. The plan's estimate below sized the first trial outline of 1,755 x 1,170 um.

==========================================================  ==============
item                                                        area (um2)
==========================================================  ==============
6,500 scan flops at 64 um2                                  416,000
24,500 other cells at 11 um2                                269,500
standard cells after synthesis, rounded                     690,000
plus 15% for clock tree and repair                          793,500
four memories                                               283,000
total placed                                                1,076,500
core at 54% utilisation                                     1,993,500
==========================================================  ==============

Utilisation is the area of the standard cells of the frozen netlist (scan flops and tie cells included) and the four
memories, divided by the core area. It is measured on the database at the end of placement, after legalisation and
setup repair, because the outline was sized on that area, and fill and decap cells are not counted. It must lie
within 3 points of 54%. The die must be 1.5 times as wide as it is high within 0.2%, which admits an outline rounded
to the rows and sites, and its area must lie within the locked die area. The clock tree, hold buffers and antenna
diodes are added later inside the fixed outline, so the utilisation of the final database is reported beside it
and not judged.

The block came out larger than planned (see Units). At RTL freeze the outline was fixed from the placed area of
run place_03, 1,017,666 um2 of standard cells after placement and setup repair and 283,400 um2 of memories, so
1,301,066 um2 at 54% needs a core of 2,409,000 um2, about 1,901 x 1,267 um at 1.5:1. With a core margin of about
10 um the outline is 1,920 x 1,280 um, and the core is 1,900.8 x 1,254.96 um on the row grid (rows from 11.34 um).

The recovered design gets its own outline at its RTL freeze, by the same rule. The estimate below scales the
synthesised area of the recovered RTL at three lanes by release 1.2's ratio of placed to synthesised standard-cell
area (1,044,807 um2 placed in run full_15 against 861,268 um2 synthesised, 1.213), which covers the scan flops and the
placement repair.

==========================================================  ==============
item                                                        area (um2)
==========================================================  ==============
standard cells after synthesis, recovered RTL, three lanes  759,639
placed, at 1.213 times                                      921,500
four memories                                               283,400
total placed                                                1,204,900
core at 54% utilisation                                     2,231,300
==========================================================  ==============

With release 1.2's die-to-core margins of 9.6 um east and west and 12.52 um north and south, and the die at 1.5:1,
the core is about 1,839 x 1,214 um and the die about 1,858 x 1,239 um (2,302,000 um2). The memory block, 1,263 um
wide and 398 um high, leaves about 288 um on each side of it for the halo registers. The estimate is 6.3% below release
1.2's die (the core 6.5%), much less than the front end's share of the cell count, because flops make up about half of
the standard-cell area and the lanes, the dispatch queue and the output stage keep theirs.

At the second RTL freeze the outline was fixed from a trial placement of the frozen front end (run place_06), whose
standard cells took 898,406 um2 after placement and setup repair. With the memories that is 1,181,806 um2, which at
54% needs a core of 2,188,500 um2. On the row grid, with the core from 9.6 um east and west and from 11.34 um north of
the south edge as before, the outline is 1,838.4 x 1,225.6 um (2,253,143 um2, 1.5:1) and the core 1,819.2 x
1,202.04 um (3,790 sites by 318 rows), 54.0% full. The memory block keeps its size, its height above the south edge
and its channel, and is centred with 288 um beside it on each side, so the halo pins keep their offsets from the
south edge. The ring pins keep theirs too, now in the upper third of the side edges. The supply grid keeps its
TopMetal1 pitch of 75.6 um (section Power grid), which gives 25 stripes across the narrower die.

The four memories form a 2x2 block 1,263 um wide (two macros and a 70 um column gap) and 398 um high (two macros and
a 160 um channel), centred east to west (328 um beside it on each side in release 1.2's outline, 288 um in the
recovered one), with its lower edge 70 um above the south edge. The lower row is mirrored (MX) so that its pins face north, and the upper row is unmirrored (R0) so that its
pins face south, into the channel. The lower row holds parity 0 and the upper row parity 1. The west column holds
subframe 0 and the east column subframe 1, so each subframe's window lies beside its own memories. Every macro has a
10 um placement keep-out, so 140 um of the channel is placeable. The channel holds the memory address, data and
capture registers, the kept columns and the windows, about 96,000 um2 in 176,800 um2 or 54%. Metal1 to Metal3 are
blocked over the macros, Metal4 is free only between their supply pins and Metal5 is the one free horizontal layer,
so the column gap carries most vertical routing.

The band below the memories holds the pixel input registers, the reset synchronisers and the test control. The
differential channels, the gradient unit and the motion estimator sit north of the memories in the middle, the lanes
fill the upper part from west to east, and the output stage sits at the middle of the north edge. The halo registers
sit at both ends of the channel beside the halo pins, and the ring registers beside the ring pins. The configuration
registers sit near the gradient unit.

Global placement is timing-driven. Slew and capacitance are repaired to half their limits from placement on, because
a gate left at the slow corner's 2.5 ns slew limit on the placement estimate drives a net whose extracted
capacitance is 12% to 40% higher, and its delay then grows by a nanosecond or more.

==============================  =====  ======  ====================================================
pins                            side   layer   placement
==============================  =====  ======  ====================================================
clocks, resets, scan, pixel     south  Metal2  120 pins at 4.8 um pitch, centred
result                          north  Metal2  66 pins at 4.8 um pitch, centred
halo                            west   Metal3  60 pins at 2.52 um pitch from 201.6 um, level with the channel
halo                            east   Metal3  the same offsets as the west partners
ring                            west   Metal3  9 pins at 2.52 um pitch from 899.64 um
ring                            east   Metal3  the same offsets as the west partners
==============================  =====  ======  ====================================================

Offsets are measured from the south edge. Each east pin lies at the offset of its west partner with the same layer
and shape, ``halo_east_out_*`` beside ``halo_west_in_*``, ``halo_east_in_*`` beside ``halo_west_out_*`` and
``ring_out_*`` beside ``ring_in_*``, so that abutted instances connect pin to pin.

Power grid
----------

Standard-cell rails are on Metal1. TopMetal1 stripes 4.0 um wide at 75.6 um pitch run north to south over the whole
die and are the block's power pins, where the chip's TopMetal2 connects. Metal5 straps 2.0 um wide at 20 um pitch over
each memory join its Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to VSS) to TopMetal1. They are
kept narrow because Metal5 is the only horizontal routing layer over the macros. The block draws nothing on
TopMetal2.

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) are placed ahead of detailed routing where the static drop is
highest, 250 pF in all. That is about the switched capacitance of one cycle from the workload's power (49 mW at
1.2 V and 137.5 MHz), at about 37 fF a ``decap_8`` cell from its gate area. Fill cells take the remaining gaps after
routing.

The static drop of 3% per rail is shared between the levels, because their drops add. The block's own limit is 2.0%
from its TopMetal1 pins to the cells (24 mV at 1.2 V), and 1.0% is left to the chip's grid down to those pins. The
drop is computed with the activity of the sustained workload.

Clock tree
----------

The ``clk`` tree is built from the south pin. Its insertion delay must be at most 2.7 ns and its skew at most 0.6 ns
at every corner, because the chip balances four instances and its readout registers from one tree. Memory clock pins
are sinks of the same tree, so the capture registers and the macros see one clock. Hold at the memory inputs, up to
about 1.1 ns at the slow corner, is met with delay cells on the data path and not by moving the memory clock. The
routed insertion delay is published in the document titled "Integration" and in the timing models, and the models
must agree with it within 50 ps.

The tree builder gives the clock gates and the clock multiplexer a tree of their own and builds a tree below each
gate, balanced against the tree of the ungated registers. Leaf clusters hold at most 7 sinks, because the kit's
fanout limit of 8 binds the tree too and each leaf keeps one place for a memory clock pin. Buffers stand every
200 um along the trunks, where a segment's wire delay is small against a buffer's own delay. The clock gates are
clustered four to a leaf buffer within 250 um, about one trunk segment: with the tree builder's own bound of 1,193 um
the gates' tree of run full_14 came out slower, the ungated registers were delayed to match it, and every sink
arrived about 0.35 ns later (run eco_14). A clock gate whose registers span more than 700 um is copied once for each
part of them before the tree is built, halving the longer side of their box until every part fits, and each copy
stands beside its registers. Left whole, the gradient unit's window gate drove 225 registers over 1,312 um through
five buffer levels, 1.24 ns below the gate, and the tree builder delayed every other branch to match it, so ``clk``
reached 2.710 ns at the slow corner (run full_17). The memory clock pins
are held back from the tree builder, which would give them a tree of their own clocked well ahead of the registers,
and are then joined to the nearest leaf of the ungated register tree. ``ring_clk`` gets its own small tree behind the
clock multiplexer. Branch buffers that the tree builder leaves with more than 8 loads are split in two.

In ``shift`` the clock multiplexer passes ``clk`` to the ring registers. The tree builder treats its ``clk`` input
as a sink and balances it behind a chain of delay buffers, which put the ring registers about 2.4 ns after the core
registers. The chain is removed and the input is joined to the ungated ``clk`` tree at the net whose arrival and the
ring tree's own delay add up to the mean arrival of the core registers. The hold of ``shift`` is then repaired on
the built tree with the shift constraints, because the flow's own repair steps time ``func`` alone. Every memory
input whose hold slack is under 0.25 ns at either corner after the common hold repair gets a delay cell, where its
setup slack leaves room for one, because extraction moved the memory inputs' hold by more than the common margin
(-0.142 ns at sign-off in run full_04).

On the ECO database of run full_15 (commit 78c4cf8), with the sign-off command's parasitics of each corner, ``clk``
reaches its 7,846 sinks (registers and memory clock pins) between 2.073 and 2.501 ns at the slow corner (mean 2.276
ns, skew 0.429 ns), between 1.325 and 1.594 ns at the typical corner (skew 0.270 ns) and between 0.901 and 1.082 ns
at the fast corner (skew 0.180 ns). The tree builder can hang a clock gate on a leaf that arrives well after those of
the other gates (run full_09: seven gates of the configuration unit 0.29 ns late, skew 0.706 ns at the slow corner),
so the ECO stage moves such gates to an earlier clock net; in full_13 it moved one gate, and in full_15, with the
gates clustered within 250 um, none. Moving many gates does not mend a late tree: on full_14's tree it moved 85, and
hold, repaired on the moved nets' placement estimates, missed at sign-off (run eco_14). The clock nets are routed on
the default rule, because global routing could not place the tree builder's wider rule over the memories (run
full_12). ``ring_clk`` reaches its 84 sinks between 1.242 and 1.450 ns at the slow corner. In ``shift`` the ring
registers lie within the port skew limit of the core registers at every corner, so no scan link between the two needs
a lockup latch.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers. An input budget is the time used outside the block
before the pin and an output budget the time left outside after it.

.. list-table::
   :header-rows: 1
   :widths: 46 12 16 26

   * - ports
     - clock
     - budget
     - in ``shift``
   * - ``pixel_in_valid``, ``pixel_in_data``
     - ``clk``
     - input 3.3 ns
     - input 45% of the period (18 ns)
   * - ``pixel_in_ready``
     - ``clk``
     - output 3.6 ns
     - output 55% of the period (22 ns)
   * - ``result_valid``, ``result_data``
     - ``clk``
     - output 3.6 ns
     - output 55%
   * - ``result_ready``
     - ``clk``
     - input 3.3 ns
     - input 45%
   * - ``halo_*_in_valid``, ``halo_*_in_data``, ``halo_*_out_ready``
     - ``clk``
     - input 3.3 ns
     - input 45%
   * - ``halo_*_out_valid``, ``halo_*_out_data``, ``halo_*_in_ready``
     - ``clk``
     - output 4.0 ns
     - output 55%
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - input 16 ns
     - input 45%
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - output 24 ns
     - output 55%
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - input 3.3 ns, output 3.6 ns
     - input 45%, output 55%

A path between two abutted instances leaves the sender with the period less its output budget and the receiver with
the period less its input budget. It closes when the two budgets add up to at least the period. The halo's 4.0 and
3.3 ns add up to 7.3 ns against 7.27 ns. The required ring budgets of 16 ns in and out would let each side use 24 ns,
48 ns in all inside a 40 ns period, so the ring output budget is 24 ns, tighter than required, and 16 + 24 = 40 ns. In
``shift`` inputs take 45% and outputs 55% of the period, which add up to the period too.

Integration notes
-----------------

The arraying of four instances, the hand-off views and the figures that the chip balances against are given in the
document titled "Integration".
