Interface
=========

The macro ``neuquen_tdp`` takes one 160-column strip of raw tap samples on the pixel link and returns one result word
per pixel on the result link. Two halo links exchange the strip's edge columns with the neighbouring instances, and a
register ring on its own clock loads the configuration. This document gives everything that can be seen at these ports
and in the registers. The arithmetic of a result is given in the arithmetic specification (the document titled
"Arithmetic"), and rates, clocks and timing budgets in the plan.

Ports
-----

Every input is sampled, and every output changes, on the rising edge of the clock in the table. Every output is driven
straight from a register, so no output depends on an input in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 7 9 46

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     -
     - core clock, 137.5 MHz in operation, scan shift clock in test
   * - ``ring_clk``
     - in
     - 1
     - south
     -
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - south
     - async
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - async
     - ring reset, active low
   * - ``pixel_in_valid``
     - in
     - 1
     - south
     - ``clk``
     - a pixel is offered
   * - ``pixel_in_data``
     - in
     - 96
     - south
     - ``clk``
     - eight tap samples of one pixel
   * - ``pixel_in_ready``
     - out
     - 1
     - south
     - ``clk``
     - the block takes the pixel offered
   * - ``result_valid``
     - out
     - 1
     - north
     - ``clk``
     - a result is offered
   * - ``result_data``
     - out
     - 64
     - north
     - ``clk``
     - phase, amplitude, velocity and flags of one pixel
   * - ``result_ready``
     - in
     - 1
     - north
     - ``clk``
     - the receiver takes the result offered
   * - ``halo_west_in_valid``, ``halo_west_in_data``
     - in
     - 1, 28
     - west
     - ``clk``
     - halo words from the west neighbour (its column 159)
   * - ``halo_west_in_ready``
     - out
     - 1
     - west
     - ``clk``
     - the block takes the halo word offered
   * - ``halo_west_out_valid``, ``halo_west_out_data``
     - out
     - 1, 28
     - west
     - ``clk``
     - halo words to the west neighbour (own column 0)
   * - ``halo_west_out_ready``
     - in
     - 1
     - west
     - ``clk``
     - the west neighbour takes the word offered
   * - ``halo_east_in_valid``, ``halo_east_in_data``
     - in
     - 1, 28
     - east
     - ``clk``
     - halo words from the east neighbour (its column 0)
   * - ``halo_east_in_ready``
     - out
     - 1
     - east
     - ``clk``
     - the block takes the halo word offered
   * - ``halo_east_out_valid``, ``halo_east_out_data``
     - out
     - 1, 28
     - east
     - ``clk``
     - halo words to the east neighbour (own column 159)
   * - ``halo_east_out_ready``
     - in
     - 1
     - east
     - ``clk``
     - the east neighbour takes the word offered
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - west
     - ``ring_clk``
     - ring bytes from the west
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - east
     - ``ring_clk``
     - ring bytes forwarded to the east
   * - ``scan_mode``
     - in
     - 1
     - south
     - static
     - high in scan shift mode only, low in operation
   * - ``scan_en``
     - in
     - 1
     - south
     - static
     - shift enable of the scan chains, low in operation
   * - ``scan_in``
     - in
     - 8
     - south
     - ``clk``
     - scan chain inputs, bit n feeds chain n
   * - ``scan_out``
     - out
     - 8
     - south
     - ``clk``
     - scan chain outputs (low in the RTL, driven by the chains in the netlist, unknown in operation)

A transfer takes place on a rising edge at which valid and ready are both high. An output valid, once high, stays high
with its data unchanged until the transfer. An input valid may be raised and dropped at any time, and the block never
needs it to be held. Both clocks must run while their resets are asserted. ``ring_clk`` may be stopped between
packets once it has run 8 cycles after the last byte.

Pixel link
----------

Pixels arrive in raster order, row 0 to the last row of the frame and column 0 to 159 within a row. The block counts
rows and columns itself, so the link carries samples only. Tap ``k`` of subframe ``s`` occupies bits
``12*(4s+k)+11`` down to ``12*(4s+k)``.

=========  =====  =====  =====  =====
subframe   tap 0  tap 1  tap 2  tap 3
=========  =====  =====  =====  =====
0          11:0   23:12  35:24  47:36
1          59:48  71:60  83:72  95:84
=========  =====  =====  =====  =====

``pixel_in_ready`` is low for at least ``INTERVAL`` - 1 cycles after each transfer, except the transfer at the first
edge of a core reset, whose pixel is dropped. At most one pixel is therefore taken every ``INTERVAL`` cycles (11 at
three lanes, the package function ``front_interval(LANES)``, never below 8). It rises only when the pixel input's
register is free. It is also held low in these cases, and the sender must simply wait:

* while the queue in front of the lanes is full, which keeps the link at the sustained rate of the plan (section
  Rates and the lane period),
* before pixel (r+1, 0) until the column-0 window of row r-1 has been formed, because that pixel overwrites the
  memory row that the window reads (with the west side on the halo, the window needs the west neighbour's pixel
  (r, 159) as well),
* while a neighbour has not taken every halo word sent to it, once one more pixel has been taken after the pixel that
  the words carry, and after a core reset while a restart word has not been taken, once pixel (0, 0) has been
  taken,
* during a flush and during a core reset.

The row count of a frame is the rows per frame register in force for that frame (see Registers). After the last pixel
of a frame the next pixel is (0, 0) of the next frame, whose frame parity is the inverse of the previous one.

Result link
-----------

============  =====================================================
bits          field
============  =====================================================
15:0          phase, unsigned fraction of a turn
31:16         amplitude, unsigned
47:32         velocity, signed
63:48         flags
============  =====================================================

The formats of the fields and the meaning of every flag bit are given in the arithmetic specification, sections Output
stage and Flags.

Each input row completes one output row of 160 results. Input row r+1 completes output row r of the same frame, and
input row 0 of a frame completes the last output row of the previous frame. The results of a row leave in the column
order 1, 2, ..., 159, then 0, and rows leave in order. The first and last rows of a frame are flagged by the frame
they belong to (bits 6 and 7). The last row of a stream is completed by a flush (see Registers). After a core reset
or a flush the first input row of the next frame completes nothing.

``result_ready`` may stay low for any number of cycles. No result is lost. The result stage, the lanes and the queue
fill up in turn, every lane keeps its solution until the output stage takes it, and ``pixel_in_ready`` then stays low
until results move again.

Halo links
----------

For every input row r the block sends its own pixel (r, 0) on the west link and its own pixel (r, 159) on the east
link, each as a record of five 28-bit words, a header followed by the data words k = 0 to 3:

==========  ==============  =====================================================================
word        bits 27:24      bits 23:0
==========  ==============  =====================================================================
header      ``0001``        row r at 8:0, frame parity of the row at 9, start at 10, zero at 23:11
data k      ``10kk``        pixel bits ``24k+23`` down to ``24k``, for k = 0, 1, 2, 3
restart     ``0010``        zero, sent alone (see Restart of a neighbour)
==========  ==============  =====================================================================

The west record of a row is sent once its pixel (r, 0) has been taken, and the east record once its pixel (r, 159)
has been taken. The start bit is zero in these headers. In the first frame after a core reset, when its east side is
in halo mode, the east link also carries a start record, sent with the west record once pixel (0, 0) has been taken.
It is a header of row 0 with the start bit set, followed by the data words of pixel (0, 0), and it marks the frame
start for the east neighbour (see Restart of a neighbour). A neighbour that does not take these words holds the
pixel link (see Pixel link).

A receiver takes one record for every row that it needs and waits for it at the end of its own row. The rows needed
run from row 0 in step with the receiver's own frames. A record matches when its row is the row needed and its frame
parity, corrected by the link parity (see Restart of a neighbour), is the parity of the receiver's row. A matching
record gives the neighbour's edge pixel of that row, which the window uses as the side column of output rows r-1, r
and r+1 (at the frame edges the row above or below is replicated as in the strip). A record for any other row marks
the row needed as missing. Every result whose window needs a missing row uses the strip edge rule on that side and
carries flag bit 2 (west) or 3 (east) and flag bit 4. A start record is never used as a row. A header always starts
a new record and a restart word ends one. Other words that do not continue a record, words of unknown type and bits
23:11 of a header are ignored.

Each side has an edge mode bit (see Registers). A side in edge mode sends no word other than the restart word after a
core reset. It uses its own edge column in place of the halo, sets flag bit 2 or 3 on the results of that edge
column, and takes every word offered to it without using it, so that a neighbour can never block on it. A side
follows the edge mode of the frame of the last pixel taken at the pixel link. A word taken at the clock edge that
takes pixel (0, 0) still belongs to the previous frame, and a word taken at any later edge belongs to the new one.

The two instances on either side of one boundary must use the same edge mode on it and the same rows per frame. Such
a change is committed while both pixel streams are stopped or during a core reset, and the two instances must then
take pixel (0, 0) of the first frame in the new mode within 80 pixels of each other, as under Restart of a
neighbour. The outer sides of the chip must be in edge mode, with ``halo_*_in_valid`` tied low and
``halo_*_out_ready`` tied high there.

The halo inputs are not ready during a core reset. After a configuration reset they stay not ready until the first
frame start, so that no word is taken before the first frame's configuration is in force.

Restart of a neighbour
~~~~~~~~~~~~~~~~~~~~~~

A core reset of one instance alone loses its place in the frame, and the instance counts its frame parity from 0
again while its neighbours do not. Its neighbours must stop waiting for its rows, and every link must pair the two
instances' frames again and learn a new link parity. After every core reset the block sends one restart word on each
halo output, before any other word and whatever the edge mode. A restart word is never answered.

A link pairs the two frames whose pixel (0, 0) the two instances take nearest in time. Each side learns this from
the neighbour's record of row 0, whose header reaches it when the neighbour takes pixel (0, 0) (the neighbour's west
record, or its start record after a core reset) or about a row later (the neighbour's east record). Each side of a
link is in one of four states:

==================  =========================================================================================
state               entered
==================  =========================================================================================
tracking            after a core reset, and at every frame start in edge mode
own pairing         at a frame start in halo mode while tracking
neighbour pairing   when a side in own pairing, neighbour pairing or normal takes a restart word
normal              when a pairing record is used
==================  =========================================================================================

Tracking. The side takes every word and waits at no row end. The east side keeps the last row-0 record whose header
it took, and forgets it when it takes a header of another row or a restart word. The west side keeps nothing. A
restart word taken while tracking, in edge mode as well, has no other effect and is not carried into halo mode. A
side whose first frames after a core reset are in edge mode therefore pairs at its first frame in halo mode, by own
pairing, like a side that leaves edge mode.

Own pairing. The side pairs the frame that has just started with the neighbour's frame that starts nearest to it.
The pairing record on the east side is the row-0 record kept while tracking, or, when none is kept, the first row-0
record whose header is taken after the side's own pixel (0, 0). On the west side it is the first row-0 record whose
header is taken after the own pixel (0, 0). Start records and other records are ignored. The side waits for the
pairing record at the end of its row 0, uses it as the row needed and sets the link parity to the record's frame
parity plus the parity of that row. A restart word taken before that row end, while the side waits there or earlier,
ends the wait, and the side goes to neighbour pairing.

Neighbour pairing. A restart word ends a record being collected. The side then ignores every word until it takes a
header of row 0, of a record or of a start record, which marks the neighbour's frame start. Let Y be the own frame
of the next pixel at the pixel link, n the number of pixels of Y taken up to and including the clock edge that takes
the header, and R the rows per frame of Y (during a flush, Y is the frame after it and n is 0). The neighbour's
frame is paired with Y when n is below 80 R and the end of row 0 of Y has not been reached, and otherwise with the
frame after Y. The link parity is set to the header's frame parity plus the parity of the paired frame. The pairing
record is the first complete record of row 0 from that header on, start records excepted, and other records are
ignored. The side waits for it at the end of row 0 of the paired frame, where it is used as the row needed. Before
that row end the side waits at no row end and its rows needed count as missing.

Outside tracking, a side holds a record once it is complete and is not ready until the record has been used. When a
restart word is offered to it while it holds a record of row 0, in any of the three states, it drops the record and
takes the word. A neighbour's restart word therefore never waits for a row 0 end, and a row-0 record sent before the
neighbour's reset is never used after it. A held record of another row is kept for its row end, and the restart word
is taken after that. A flush row waits for no record in any state. The link parity is learned separately on every
link, so no instance changes its own frame parity and the other links of the array are not disturbed.

The pairing is right when the two instances take pixel (0, 0) of the paired frames within 80 pixels of each other,
and when no row-0 record of the paired frame was taken before a core reset of the receiver. After a core reset of
instance B alone, the readout must therefore resume B at a frame F that meets two conditions for each halo-mode
neighbour:

* the neighbour takes its pixel (0, 0) of F at or after the first ``clk`` edge at which B's ``rst_n`` is low, and
* B takes its pixel (0, 0) of F after the neighbour has taken its pixel (R-1, 80) of the frame before F and before the
  neighbour takes its pixel (0, 80) of F.

Any frame F that meets them can be chosen. The first frame that the neighbours start after the reset has begun meets
them when B takes its pixel (0, 0) in time. When the reset spans the neighbours' start of F, F can be chosen if B
takes its pixel (0, 0) before each neighbour takes pixel (0, 80) of F, and the next frame otherwise. Two neighbours
reset alone in quick succession are resumed at the same frame F, each taking its pixel (0, 0) of F before the other
takes pixel (0, 80) of F, and each meeting both conditions with its other neighbour. From F on, every link of B
pairs B's rows with the neighbours' rows of F. The neighbours' rows needed from B's reset up to the end of their row
0 of F that do not match count as missing. An instance reset together with all its neighbours, as at power-up, pairs
at the first frame.

Ring
----

The ring carries 8-byte packets on ``ring_in_data``, one byte per ``ring_clk`` cycle with ``ring_in_valid`` high.
The ring has no ready signal, so every byte is taken in the cycle it is offered. Packets may follow one another
without a gap.

=====  ===================================
byte   content
=====  ===================================
0      hop count
1      register address
2      register data, bits 15:8
3      register data, bits 7:0
4-7    pad, ignored
=====  ===================================

A packet with hop count 0 is for this instance and is consumed, so none of its bytes leave on ``ring_out``. Any
other packet is forwarded east with its hop count decremented by one and every other byte unchanged, each byte one
``ring_clk`` cycle after it arrived. A packet sent into the westmost instance with hop count n is therefore consumed
by instance n, counting from 0 in the west. A cycle with ``ring_in_valid`` low ends a packet, and the next valid byte
is a hop count. A consumed packet cut short before byte 3 is dropped, and one cut short in its pad bytes is applied.

A consumed packet is one register write. It is held in a one-entry write buffer in the ring domain and passed to the
core domain over a four-phase handshake of about six ring cycles. Writes to one instance must therefore arrive at
least 8 ring cycles apart, which packets sent back to back satisfy. A write that arrives while the buffer still
holds the previous one, which only a packet cut short can cause, is dropped. A write reaches the register at most
2 ring cycles and 4 core cycles after the ``ring_clk`` edge that samples its byte 3, and never before that edge.
The ring never returns data, so the registers are write-only.

Registers
---------

Data bits not listed in the table are ignored. A write to any other address is ignored.

=============  ===================  ====================  =======  ===================================================
address        register             bits                  reset    meaning
=============  ===================  ====================  =======  ===================================================
0x00 to 0x0F   weight ``W[i]``      7:0                   255      weight table entry i (entry 15 resets to 0)
0x10           rows per frame       8:0                   480      rows in a frame, 2 to 480
0x11           edge mode            bit 0 west, 1 east    3        1 applies the strip edge rule, 0 uses the halo
0x12           prior weight ``L``   15:0                  1024     velocity prior weight
0x13           threshold ``T``      15:0                  0        amplitude threshold of flag bit 8
0x14           flush                none                  none     a write requests a flush
0x15           commit               none                  none     a write sets the commit flag
=============  ===================  ====================  =======  ===================================================

Writes to 0x00 to 0x13 go to shadow registers and clear the commit flag. A rows per frame value outside 2 to 480 is
ignored like a write to an unused address. The working registers are held in two banks, one for each frame parity.
At every frame start the bank of the new frame's parity is loaded, with the shadow registers when the commit flag is
set, or else with the values of the previous frame, and the commit flag is cleared. A frame starts in the cycle in
which its pixel (0, 0) is taken.

Every stage selects the bank by the frame parity of the pixel's centre row. Every result of a frame, including the
results of its last row that the next frame completes, therefore uses one configuration, which is the set in force at
that frame's start. The rows per frame and the edge modes of a frame also govern the row count, the halo words sent
and the halo rows expected for its input rows. A set of writes followed by a commit thus takes effect whole at the
next frame start, and a write after the commit withdraws it until the next commit.

A flush completes the last output row of a stream. A flush that reaches the core while the last row of a frame is
pending (after that frame's last pixel and before the next pixel (0, 0)) starts at once. A flush that arrives during
a frame is held until that frame's last pixel has been taken. During the flush ``pixel_in_ready`` is low, the block
produces the 160 results of the pending row, and no halo words are sent. A flush that reaches the core between
frames with no row pending (after a core reset or a flush, before the next pixel (0, 0)) has no effect, and so has a
flush written during a core reset.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is asserted asynchronously and released
through its own two-stage synchroniser, so its domain leaves reset on the second edge of its clock after the pin
rises. The valid and ready outputs have no asynchronous reset. They go low on the first clock edge of their domain
after the reset asserts, and stay low until the domain has left reset. Apart from a transfer at that first edge,
which is dropped (see below), no port accepts a transfer while the logic behind it is in reset.

The configuration (shadow registers, commit flag, working banks and the core side of the ring handshake) is reset
only while ``rst_n`` and ``ring_rst_n`` are low together, and leaves that reset synchronised to ``clk``. A reset of
either domain alone keeps it. To load a configuration at power-up, both resets are asserted, ``ring_rst_n`` is
released, the registers are written and committed, and then ``rst_n`` is released, so that the first frame uses the
committed set.

A core reset alone drops every pixel and result inside the block, including a pending last row and a pending flush.
Because ``pixel_in_ready`` and the halo readies fall only at the first clock edge after the assertion, a pixel or
halo word offered in that cycle is taken at that edge and dropped with the others.
``pixel_in_ready``, ``result_valid``, the halo valids and the halo readies are low during it. The next pixel taken is
(0, 0) of a new frame with frame parity 0, and its halo headers count from row 0 again. That frame uses the committed
shadow set if the commit flag is set, otherwise the set of the last frame before the reset. The first word on each
halo output after the reset is a restart word, and both halo sides start in the tracking state (see Restart of a
neighbour).

A ring reset alone ignores ``ring_in`` and holds ``ring_out_valid`` low. A packet being received or forwarded is
dropped, and so is a write waiting in the buffer. A write already handed to the core domain is applied once, or not
at all when the reset cleared the request before the core saw it, and always with its own address and data. After the
ring domain leaves reset, ``ring_in`` is ignored until ``ring_in_valid`` has been low for one cycle, so that a packet
cut by the reset is never decoded from its middle.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Commit against a frame start
     - A commit that reaches the core before the cycle in which pixel (0, 0) is taken applies to that frame, otherwise
       to the next. Seen at the ports, a commit whose byte 3 is sampled at least 2 ring cycles and 5 core cycles
       before the ``clk`` edge that takes pixel (0, 0) applies to the frame, and one sampled after that edge applies
       to the next frame. In between the
       order is free. Either way the frame uses the old set or the new set, never a mix.
   * - Configuration write against a frame start, without commit
     - The write changes a shadow register and clears the commit flag. If it reaches the core before the frame start,
       an earlier commit is withdrawn and the frame keeps the previous set. If it reaches the core later, the frame
       uses the committed set and the write waits for the next commit.
   * - Configuration write during a core reset alone
     - It completes and is kept, and applies to the first frame after the reset if it is committed.
   * - Configuration write during a ring reset alone
     - As given under Resets. The write is applied whole or not at all.
   * - Flush against pixel (0, 0) of the next frame
     - The order is free. If the pixel is taken first, the flush waits for the end of that frame. Nothing is lost in
       either order.
   * - Halo record for another row than the one needed
     - The record ends the wait for the row needed, which counts as missing. The edge rule is applied on that side
       and the results are flagged.
   * - Neighbour held in reset
     - The block takes pixels until it needs a halo row from that neighbour or has a halo word for it, then waits.
       It continues when the neighbour runs again, with missing rows flagged as above.
   * - Result back-pressure against pixel input
     - Nothing is lost. ``pixel_in_ready`` stays low until results are taken again.
   * - Pixel (r+1, 0) against the column-0 window of row r-1
     - The pixel is held at the link until the window has been formed.
   * - Full queue ahead of dispatch against a finished front-end result
     - The gradient unit holds the record, and every pixel behind it in the front end holds its place, until the
       queue takes it. Nothing is lost, and results keep their order. The front end then takes a window only every
       ``INTERVAL`` cycles or less often, and ``pixel_in_ready`` follows.
   * - Core reset or frame start part way through a pixel's front-end schedule
     - A core reset drops the pixel as any other in the block. A frame start loads the bank of the new frame's
       parity, while a pixel still in the front end reads the bank of its own centre row's parity, so its result
       does not change.
