Integration
===========

The macro ``neuquen_tdp`` demodulates one 160-column strip of the VGA sensor, and the chip places four instances of
it side by side, one for each strip. Neighbours exchange their edge columns over the halo links and pass the
configuration along the ring, both by abutment, so no routing is needed between instances. The chip integrates
the instances from the hand-off views alone. It drives each instance's pixel link on the south edge, reads its
results on the north edge and supplies the clocks, resets, test control and power. Ports, registers and link
formats are specified in the document titled "Interface".

Figures are named by the run that measured them. Run full_21 (release 2.2, commit 1be18b0) took the RTL to the
GDS and through the ECO stage, the whole sign-off, the clock tree measurement and the views with one
``make signoff`` from a clean checkout (see Sign-off status). These notes describe release 2.2, the signed-off
hand-off. Release 2.1 (commit c334993, run full_20), release 2.0 (commit 88b35d6, run full_18) and release 1.2
(commit 78c4cf8, run full_15) differ from it as listed at the end of Sign-off status.

Views
-----

``make views`` builds the hand-off views from the final database into ``build/views`` and writes their manifest,
``runs/views_manifest.txt``, with the size and SHA-256 hash of each view, the database, its stage stamp and the
commit. Each view is checked before it is written, and a view that cannot be built or fails its check stops the
build. The GDS holds the time it was written in the dates of its BGNLIB and BGNSTR records and each SPEF in its
``*DATE`` line, so their SHA-256 hashes differ between two runs of the same commit, where the other views are equal
byte for byte. The manifest gives these files a second hash that leaves the write time out
(``scripts/views/stamps.py``); two writes of the same database give the same such hash.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - View
     - Files
     - Built and checked by
   * - layout
     - ``neuquen_tdp.gds``
     - ``scripts/views/gds.py``
   * - abstract
     - ``neuquen_tdp.lef``
     - ``scripts/views/lef.py``, ``scripts/views/lef_check.tcl``
   * - timing models
     - ``neuquen_tdp_slow_1p08V_125C.lib``, ``neuquen_tdp_typ_1p20V_25C.lib``, ``neuquen_tdp_fast_1p32V_m40C.lib``
     - ``scripts/views/liberty.sh``
   * - netlist
     - ``neuquen_tdp.v``, and the black-box stub ``neuquen_tdp_stub.v``
     - ``scripts/views/netlist.tcl``, ``scripts/views/stub.py``
   * - parasitics
     - ``neuquen_tdp_slow_1p08V_125C.spef``, ``neuquen_tdp_typ_1p20V_25C.spef``,
       ``neuquen_tdp_fast_1p32V_m40C.spef``
     - the sign-off command's extraction, read back by ``scripts/views/netlist_parasitics.tcl``
   * - constraints
     - ``neuquen_tdp_func.sdc``, ``neuquen_tdp_shift.sdc``
     - ``scripts/views/sdc.tcl``, ``scripts/views/sdc_check.tcl``
   * - pin order
     - ``neuquen_tdp_pins.csv``, and the document titled "Pin order"
     - ``scripts/views/pins.py``

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). The kit gives the memory
macro no model at -40 C, so the fast corner uses the memory's 1.32 V, -55 C model. The netlist leaves out the fill
cells and keeps the antenna diodes. The stub has the ports of the RTL and nothing else. Each constraints view must
read back to the same constraints as the flow's file for that mode, with the port budgets referenced to a
register clock pin of the block (see Port budgets).

The abstract obstructs the routing layers up to TopMetal1, less the pins and their spacing. The chip therefore
reaches the signal pins at the edges and routes over the block on TopMetal2 alone. The abstract's check places two
copies side by side and checks the pin pairs at the shared edge, a trial TopMetal2 grid over both copies and routes
to the outer pins.

The timing models are checked against the routed design in two ways, both run by ``make signoff``. Two instances
abutted west to east, with both clock pins driven from one ideal source, are timed once with the models and once
flat with both routed netlists and parasitics (``scripts/views/two_instance.sh``). Over the 67 boundary paths of
run full_21 the models read at most 3.2 ps less setup slack than flat timing (``ring_in_data[1]`` of the east
instance, slow corner) and at most 2.4 ps more hold slack, against a limit of 50 ps, and at most 1.7 and 2.0 ps at
the typical corner and 0.9 and 1.2 ps at the fast corner. Every halo and ring input whose first load lies more than
100 um from its pin has a buffer beside the pin, so that the pin's load and the models' input checks do not depend on
the wire behind it. The worst boundary slack is 3.510 ns for setup and 1.078 ns for hold at the slow corner with the
models, and 0.399 ns for hold at the fast corner. The models' insertion delay from ``clk`` to the registers and
memories equals the routed figure to 0.1 ps at every corner, and that from ``ring_clk`` to 1.4 ps
(``scripts/views/insertion.sh``).

.. list-table:: Insertion delay from the ``clk`` pin in the models, run full_21 (ns)
   :header-rows: 1

   * - Corner
     - Earliest sink
     - Latest sink
   * - slow, 1.08 V, 125 C
     - 1.415
     - 2.050
   * - typical, 1.20 V, 25 C
     - 0.911
     - 1.317
   * - fast, 1.32 V, -40 C
     - 0.636
     - 0.924

These figures include the 5% derates and start at the pin. The arrival tables under Clock tree give late arrivals
with the 5% late derate, from the driver that the constraints put ahead of the pin (``sg13g2_buf_4``), so their
Earliest column is the earliest late arrival. Early arrivals are those of the table above.

Array
-----

The outline is 1,838.4 x 1,225.6 um. The four instances are placed unmirrored and abutted from west to east,
instance 0 at the west, so the array is 7,353.6 x 1,225.6 um. Instance k takes strip k counted from the west, whose column 0 is its
west column.

=================================  =====  ======  ===========  ===================  =====
pins                               edge   layer   pitch (um)   offsets (um)         count
=================================  =====  ======  ===========  ===================  =====
scan, test control, resets,        south  Metal2  4.8          621.6 to 1,192.8     120
``ring_clk``, pixel link, ``clk``
result link                        north  Metal2  4.8          763.2 to 1,075.2     66
halo links                         west   Metal3  2.52         201.6 to 350.28      60
ring input                         west   Metal3  2.52         899.64 to 919.8      9
halo links                         east   Metal3  2.52         201.6 to 350.28      60
ring output                        east   Metal3  2.52         899.64 to 919.8      9
=================================  =====  ======  ===========  ===================  =====

Offsets are measured along the edge from the south-west corner to the centre of the pin, and every pin is 0.3 um
wide and 0.8 um deep. ``clk`` is at 919.2 um, the middle of the south edge. The full table of pins and supply shapes
is the document titled "Pin order", generated from the final database of run full_21. The halo and ring pins keep
the offsets of release 1.2. The south and north pins keep their order and pitch and moved 40.8 um west with the
middle of the narrower edge.

Each east pin lies at the offset of its west partner, on the same layer and with the same shape. The pairs are
``halo_east_out_*`` with ``halo_west_in_*``, ``halo_east_in_*`` with ``halo_west_out_*`` and ``ring_out_*`` with
``ring_in_*``, 69 pairs in all. When two instances abut, each east pin of the western instance touches its partner
on the eastern instance and the pair is one net.

Edge instances
--------------

The west side of instance 0 and the east side of instance 3 face no neighbour. Their halo ports are tied or left
open by the chip, and those sides must be in edge mode, where the strip's edge column stands in for the halo and
the results of that column carry flag bit 2 (west) or 3 (east). The ports are ``halo_west_*`` on instance 0 and
``halo_east_*`` on instance 3.

==============================================================  ======  ==============
ports on an outer side                                          dir     chip connects
==============================================================  ======  ==============
``halo_*_in_valid``                                             in      tied low
``halo_*_in_data``                                              in      tied low
``halo_*_out_ready``                                            in      tied high
``halo_*_in_ready``, ``halo_*_out_valid``, ``halo_*_out_data``  out     unconnected
==============================================================  ======  ==============

The data inputs are ignored while the valid is low, and they are tied only so that no input floats. With the
ready tied high, the restart word that an outer side sends after each core reset is taken at once.

The edge mode is register 0x11 (bit 0 west, bit 1 east, 1 applies the strip edge rule). Its reset value is 3, both
sides in edge mode, so all four instances must be written after a configuration reset.

==========  ===========  ===========  ===================
instance    west side    east side    edge mode (0x11)
==========  ===========  ===========  ===================
0           edge         halo         1
1, 2        halo         halo         0
3           halo         edge         2
==========  ===========  ===========  ===================

Both instances at a boundary must use the same mode on it and the same rows per frame (register 0x10), so all four
are given the same rows per frame. A change of either is committed while the pixel streams are stopped or during a
core reset.

Ring
----

The ring is chained from west to east by abutment, ``ring_out_*`` of instance k driving ``ring_in_*`` of instance
k+1. The chip drives ``ring_in_valid`` and ``ring_in_data`` of instance 0 on its west edge, on ``ring_clk``. A
packet sent with hop count n is consumed by instance n, so the chip reaches instances 0 to 3 with hop counts 0 to 3.
The packet format and the write timing are given in the document titled "Interface", sections Ring and Registers.
Writes to one instance must arrive at least 8 ring cycles apart, which packets sent back to back satisfy. The ring
has no ready and returns no data, so the registers are write-only.

``ring_out_valid`` and ``ring_out_data`` of instance 3 carry only packets sent with a hop count of 4 or more, with
the hop count lowered by four and each byte four ring cycles after it entered instance 0. Such a packet is applied
nowhere. The chip leaves these outputs unconnected.

Clock tree
----------

The chip drives ``clk`` of the four instances and its readout registers from one tree. Each ``clk`` pin is a
sink whose registers see the edge one block insertion delay later, so the chip balances the four pins against the
block's mean arrival and not against the pin. The specification limits the block's insertion delay to 2.7 ns and
its skew to 0.6 ns at each corner.

.. list-table:: ``clk`` arrival at the block's sinks (ns), run full_21
   :header-rows: 1

   * - Corner
     - Earliest
     - Mean
     - Latest
     - Skew
   * - slow, 1.08 V, 125 C
     - 1.867
     - 2.067
     - 2.344
     - 0.477
   * - typical, 1.20 V, 25 C
     - 1.175
     - 1.317
     - 1.479
     - 0.304
   * - fast, 1.32 V, -40 C
     - 0.793
     - 0.893
     - 1.014
     - 0.221

The figures were measured by ``scripts/clock_tree.sh`` on the final database of run full_21 with the sign-off
command's parasitics of each corner (maximum RC at the slow corner, minimum at the fast corner), over 7,213 sinks
including the four memory clock pins. These parasitics are the parasitics view, so the chip's timing with the
netlist and parasitics views sees the same arrivals, and the constraints views count the port budgets from the
mean.

``ring_clk`` (25 MHz, asynchronous to ``clk``) enters at 679.2 um on the south edge and has a tree of its own behind
the ring clock multiplexer. The chip balances the four ``ring_clk`` pins in the same way, because the abutted ring
paths are timed on it.

.. list-table:: ``ring_clk`` arrival at the block's sinks (ns), run full_21
   :header-rows: 1

   * - Corner
     - Earliest
     - Mean
     - Latest
     - Skew
   * - slow, 1.08 V, 125 C
     - 1.170
     - 1.193
     - 1.275
     - 0.105
   * - typical, 1.20 V, 25 C
     - 0.733
     - 0.749
     - 0.805
     - 0.072
   * - fast, 1.32 V, -40 C
     - 0.482
     - 0.493
     - 0.533
     - 0.051

These were measured on the same database and parasitics as the ``clk`` table, over 84 sinks.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, whose pins are the TopMetal1 stripes of its grid. The memories'
supplies are joined to ``VDD`` and ``VSS`` inside the block. The block draws nothing on TopMetal2, which belongs to
the chip.

=======  =========  ==========  ==========  ===============================  ===============
pin      layer      width (um)  pitch (um)  first centre from west (um)      stripes
=======  =========  ==========  ==========  ===============================  ===============
``VSS``  TopMetal1  4.0         75.6        29.6                             24, full height
``VDD``  TopMetal1  4.0         75.6        67.4                             24, full height
=======  =========  ==========  ==========  ===============================  ===============

The stripes run north to south over the whole height, and ``VDD`` and ``VSS`` alternate every 37.8 um. The grid is
set by ``flow/pdn.tcl`` (4.0 um wide at 75.6 um pitch, offset 20.0 um from the core's west edge), and the abstract
repeats the database's shapes. All the shapes are listed in the document titled "Pin order", section Supply.

The width of 1,838.4 um is not a whole number of pitches (24 x 75.6 um + 24 um), so the stripes of neighbouring
instances do not continue one pitch. At each boundary the last ``VDD`` stripe of the western instance, at
1,806.2 um, is 61.8 um centre to centre from the first ``VSS`` stripe of the eastern one. The chip's TopMetal2
straps therefore run east to west across the array and are joined to each stripe they cross.

The static drop of 3% per rail is shared. The block's limit is 2.0% from its TopMetal1 pins to the cells
(24 mV at 1.2 V), and the chip's grid may drop at most 1.0% (12 mV at 1.2 V) from its supply to those pins. The
sign-off run of full_21 measured 0.06% (0.74 mV) on ``VDD`` and 0.07% (0.78 mV) on ``VSS``, static, with ideal
supplies at the pins and the activity of the sustained workload. The same run gave 47.63 mW for one instance at the
typical corner on that workload, glitch power left out, which is about 40 mA at 1.2 V.

Scan and test control
---------------------

All 7,293 scan flops of the block (run full_21) are stitched by location after placement into eight chains, and
every chain ends on a ``clk`` register that is no synchroniser's first stage. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``. The order of the flops in each chain is the one in the netlist view. The order of
the scan ports on the south edge is kept from one release to the next, because the chip's test wiring follows it.

=======  ===============  ================  =============  ==============  ======
chain    input            output            input (um)     output (um)     flops
=======  ===============  ================  =============  ==============  ======
0 to 6   ``scan_in[n]``   ``scan_out[n]``   621.6 + 4.8n   1,159.2 + 4.8n  912
7        ``scan_in[7]``   ``scan_out[7]``   655.2          1,192.8         909
=======  ===============  ================  =============  ==============  ======

The chain lengths are those of the scan shift simulation of run full_21, which shifted all eight chains at 40 ns
without a mismatch. The chains are shifted on ``clk`` at 25 MHz (40 ns), so one load of the longest chain takes
912 cycles, about 36.5 us.

================  =========================================================================================
pin               function
================  =========================================================================================
``scan_mode``     High in test only. It clocks the ring registers from ``clk`` through the ring clock
                  multiplexer and passes ``rst_n`` and ``ring_rst_n`` straight to the flops, past their
                  synchronisers.
``scan_en``       Shift enable of the chains. High shifts and holds the clock gates open, low captures.
================  =========================================================================================

Both pins are held low in operation, and the ``func`` constraints assume so. ``scan_mode`` stays high through shift
and capture, and the ``shift`` constraints leave ``scan_en`` free so that both are timed on ``clk`` at 40 ns.
``scan_mode`` must change only while both clocks are stopped or both domains are in reset, because the ring clock
multiplexer is a plain multiplexer with a static select. In test the reset pins reach the flops directly, so they
are held high while a chain is loaded or unloaded. ``ring_clk`` is not used as a clock in test and is timed as a
data input. ``scan_out`` is driven by the chains and is unknown in operation. In test, writes to one instance arrive
at least 16 ``clk`` cycles apart, because the ring runs on ``clk`` and its write handshake then takes about 12
``clk`` cycles.

Resets
------

``rst_n`` resets the core domain on ``clk`` and ``ring_rst_n`` the ring domain on ``ring_clk``. Each asserts
asynchronously and is released through a synchroniser of its own, so its domain leaves reset on the second edge of its
clock after the pin rises. Both clocks must run while their resets are asserted. The configuration is reset only
while both pins are low together.

==========================  ==========================================================================================
reset                       effect
==========================  ==========================================================================================
``rst_n`` alone             Every pixel and result inside the block is dropped, including a pending last row and a
                            pending flush. The next pixel taken is (0, 0) of a new frame with frame parity 0, and a
                            restart word is sent on each halo output. The configuration is kept.
``ring_rst_n`` alone        ``ring_in`` is ignored and ``ring_out_valid`` held low. A packet in progress and a write
                            waiting in the buffer are dropped, and a write already handed to the core is applied
                            whole or not at all. After the release ``ring_in`` is ignored until ``ring_in_valid`` has
                            been low for one cycle. The configuration is kept.
both                        Both domains are reset, and the configuration returns to its reset values, edge mode 3
                            on each instance included.
==========================  ==========================================================================================

At power-up the chip brings the four instances up in this order:

#. Assert ``rst_n`` and ``ring_rst_n`` of all four instances with both clocks running.
#. Release ``ring_rst_n``.
#. Write the registers of each instance over the ring, its edge mode included, and commit each (address 0x15).
#. Release ``rst_n`` of the four instances in the same ``clk`` cycle, so that they start their frames in step.

The first frame then uses the committed set. A later core reset of one instance alone is recovered by the restart
words on its halo links. The readout resumes that instance at a frame F whose pixel (0, 0) each neighbour on a halo
side takes at or after the first ``clk`` edge of the reset, and which the instance takes after each such neighbour
has taken pixel (R-1, 80) of the frame before F and before that neighbour takes pixel (0, 80) of F, R being the rows
per frame (see the document titled "Interface", section Restart of a neighbour). The readout sees this on the three
pixel links. A readout that feeds every instance in step meets the rule by resuming the instance with the first
frame of the stream that starts after the reset has ended, and one that cannot meet it for a frame waits for the
next. The links of the instance then pair at F. The neighbours carry on without waiting for its rows, and their
results whose windows need its rows before F carry the edge flags. Two neighbours reset alone in quick succession
are resumed at the same frame by the same rule, and an edge mode change on a boundary, made while both streams are
stopped, needs the same 80 pixels between the two instances' first frame starts.

Pixel and result links
----------------------

Each instance has its own pixel link on the south edge and result link on the north edge, both on ``clk``. A
transfer takes place on a rising edge at which valid and ready are both high. An output valid stays high with its
data unchanged until the transfer, and an input valid may be raised and dropped at any time.

``pixel_in_ready`` is low for at least 10 cycles after each transfer, except the transfer at the first edge of a
core reset, whose pixel is dropped, so an instance takes at most one pixel every 11 cycles, the front end's interval
at three lanes. It is also held low while the lanes' queue is full, before pixel (r+1, 0) until the column-0 window
of row r-1 has been formed, while a neighbour has not taken every halo word sent to it (once one more pixel has been
taken after the pixel that the words carry), and during a flush or a core reset. The sender must wait in each case.
The specification bounds a lane's period at 40 cycles per pixel, so three lanes sustain at least 3/40 pixel per
cycle. The sign-off testbench and the hazard runs (``tests/hazard``) measure a lane period of 36.00 cycles, and a
wait of 10 cycles at each row start.

``result_ready`` may be held low for any number of cycles, and no result is lost. The block fills up and then holds
``pixel_in_ready`` low until results move again. Input row r+1 completes output row r, and the results of a row
leave in column order 1 to 159, then 0.

An instance waits at the end of each row for its neighbours' halo rows, and holds its next pixel while a halo word
for a neighbour has not been taken. The readout therefore feeds the four instances in step, with the same frame
starts and the same rows per frame, and a stalled instance soon stalls its neighbours.

Port budgets
------------

Port budgets count from the mean clock arrival at the block's registers. An input budget is the time used outside
the block before the pin, and an output budget is the time left outside after it. The constraints views state this
reference as a register clock pin whose arrival is nearest the mean at every corner, and give the mean arrivals in
their header.

.. list-table::
   :header-rows: 1
   :widths: 46 12 20 22

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``pixel_in_valid``, ``pixel_in_data``, ``result_ready``
     - ``clk``
     - input 3.3 ns
     - input 18 ns
   * - ``pixel_in_ready``, ``result_valid``, ``result_data``
     - ``clk``
     - output 3.6 ns
     - output 22 ns
   * - ``halo_*_in_valid``, ``halo_*_in_data``, ``halo_*_out_ready``
     - ``clk``
     - input 3.3 ns
     - input 18 ns
   * - ``halo_*_out_valid``, ``halo_*_out_data``, ``halo_*_in_ready``
     - ``clk``
     - output 4.0 ns
     - output 22 ns
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - input 16 ns
     - input 18 ns on ``clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - output 24 ns
     - output 22 ns on ``clk``
   * - ``scan_in``
     - ``clk``
     - input 3.3 ns
     - input 18 ns
   * - ``scan_out``
     - ``clk``
     - output 3.6 ns
     - output 22 ns
   * - ``rst_n``, ``ring_rst_n``
     - ``clk``
     - input 3.3 ns, at most 7.27 ns to the synchronisers
     - input 18 ns
   * - ``scan_en``
     - ``clk``
     - held low
     - input 18 ns
   * - ``scan_mode``
     -
     - held low
     - held high
   * - ``ring_clk``
     -
     - clock
     - input 18 ns on ``clk``

The minimum budget is 0 ns on all ports in both modes. Inputs are timed as driven by ``sg13g2_buf_4`` and outputs
as loaded with 10 fF. In ``shift`` the inputs take 45% and the outputs 55% of the 40 ns period.

A path between two abutted instances leaves the sender the period less its output budget and the receiver the
period less its input budget. It closes when the two budgets add up to at least the period.

=============  ================  ===============  ========  ========
link           sender output     receiver input   sum       period
=============  ================  ===============  ========  ========
halo           4.0 ns            3.3 ns           7.3 ns    7.27 ns
ring           24 ns             16 ns            40 ns     40 ns
any, shift     22 ns             18 ns            40 ns     40 ns
=============  ================  ===============  ========  ========

The halo leaves 0.03 ns and the ring nothing for a difference between the mean arrivals of two neighbours, so the
chip must balance the four instances' mean arrivals of both clocks as closely as its tree allows.

Sign-off status
---------------

Release 2.2 is signed off. Run full_21 (commit 1be18b0) gives SIGNOFF PASS with setup +0.031 ns at the slow corner,
hold +0.045 ns at the fast corner, clock pin slew at most 113.4 ps at the typical corner and ``clk`` skew 0.477 ns at
the slow corner, and every check of the project's own passes on the same database. The hold figure is in ``shift``,
from ``scan_in[0]`` into a register's scan data pin, and ``func`` hold is +0.046 ns.

Release 2.1 (commit c334993, run full_20) was signed off before it and has the same outline, pins, pixel rate,
configuration and readout rule. For the chip it differs in one case of its halo receiver (design review R10). When
an instance is reset alone after its pixel (0, 0) of a frame, and a neighbour that has not yet taken its own pixel
(0, 0) of that frame has already taken the instance's row-0 record, the two instances stop. An array built from
release 2.1 should not reset an instance alone between its own pixel (0, 0) of a frame and the last neighbour's pixel
(0, 0) of that frame. Its ``clk`` insertion delay was 1.834 to 2.373 ns at the slow corner.

Release 2.0 (commit 88b35d6, run full_18) was signed off before release 2.1 and has the same outline, pins, pixel
rate and configuration. For the chip it differs in its halo receiver, which follows the earlier restart rules. After
a lone core reset of one instance or an edge-to-halo change, abutted instances of release 2.0 can stop, or use a
neighbour's pixel of another frame without a flag, in the six cases of the design review's findings R1 to R6, and a
word that does not continue a record ends it. Its readout rule after a lone reset differs too. An array built from
release 2.0 should resume a reset instance only by resetting all instances together. Its ``clk`` insertion delay was
1.818 to 2.373 ns at the slow corner.

Release 1.2 (commit 78c4cf8, run full_15) was signed off before release 2.0. For the chip it differs from release
2.0 in its outline, 1,920 x 1,280 um, so four abutted instances span 7,680 um, in its pixel rate, one pixel every four
cycles at most, in its ``clk`` insertion delay, 2.073 to 2.501 ns at the slow corner, and in its south and north pin
offsets, 40.8 um further east. Its halo and ring pins have the same offsets as release 2.0's.

Release 1.1 (run full_13, commit 9a4fdae) has one known functional weakness, which release 1.2 corrects. If the
neighbour on a side is reset alone so that its restart word arrives in the cycle after pixel (0, 0) of a frame at which
that side leaves edge mode, the side waits at the end of row 0 for a row that the neighbour sends a frame later, and
the pixel stream stops (directed run ``edge_restart``). It needs a lone core reset of the neighbour whose restart word
arrives in exactly that cycle of a frame that changes the edge mode, which the power-up order above does not produce.
An array built from release 1.1 should not reset one instance alone.

The sign-off leaves these items out or estimates them, and the chip team should know them.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Item
     - What was left out
     - Run
   * - DRC
     - the sign-off ran the kit's main rules; the extra rules passed on the same GDS in a run of ``drc`` alone after
       it; density was not checked
     - full_21
   * - memories
     - DRC and LVS treat the four memories as black boxes, and the kit's memory views are taken as they are
     - full_21
   * - power
     - the activity comes from a simulation without cell delays, so glitch power is left out of the 47.63 mW
     - full_21
   * - registers against the RTL
     - 248 of 23,128 compare points of the ``rtl`` check rest on 20,000 random cycles, not on a proof
     - full_21
   * - parasitics
     - the kit's extraction rules are nominal, and the corners' maximum and minimum RC are its capacitance times 1.12
       and 0.88
     - full_21
