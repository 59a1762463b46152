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
  the words carry,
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
link, each as five 28-bit words in this order:

==========  ==============  =====================================================================
word        bits 27:24      bits 23:0
==========  ==============  =====================================================================
header      ``0001``        row r at 8:0, frame parity of the row at 9, zero at 23:10
data k      ``10kk``        pixel bits ``24k+23`` down to ``24k``, for k = 0, 1, 2, 3
restart     ``0010``        zero, sent alone (see Restart of a neighbour)
==========  ==============  =====================================================================

The words of one row are sent once the pixel has been taken. A neighbour that does not take them holds the pixel
link (see Pixel link).

A receiver takes one record, a header followed by the data words k = 0 to 3 in order, for every row it needs, and
waits for it at the end of its own row. The rows needed run from row 0 in step with the receiver's own frames. A
record matches when its row is the row needed and its frame parity, corrected by the link parity (below), is the
parity of the receiver's row. A matching record gives the neighbour's edge pixel of that row, which the window uses
as the side column of output rows r-1, r and r+1 (at the frame edges the row above or below is replicated as in the
strip). A record for any other row marks the row needed as missing. Every result whose window needs a missing row
uses the strip edge rule on that side and carries flag bit 2 (west) or 3 (east) and flag bit 4. A header always
starts a new record, and words that do not continue a record, words of unknown type and bits 23:10 of a header are
ignored.

Each side has an edge mode bit (see Registers). A side in edge mode sends no words other than the restart word after a
core reset, uses its own edge column in place of the halo, sets flag bit 2 or 3 on the results of that edge column,
and accepts and discards every word offered to it, so that a neighbour can never block on it. It never answers a
restart word, and it drops a record that it holds from halo mode at each of its row ends, so that such a record is
never used once the side leaves edge mode.

Words arriving on a side are judged by the edge mode of the frame of the last pixel taken. A word taken in the same
cycle as pixel (0, 0) still belongs to the previous frame, and a word taken in any later cycle belongs to the new one.
A word from a neighbour that starts the same frame in the same cycle comes at least a cycle later, so it is judged by
that frame's mode. The same boundary decides whether a restart word was taken before or after a frame start (see
Restart of a neighbour). The two instances on either side of one boundary must use the same mode on it and the same
rows per frame, so such a change is committed while the pixel stream is stopped or during a core reset. The outer
sides of the chip must be in edge mode, with ``halo_*_in_valid`` tied low and ``halo_*_out_ready`` tied high there.

The halo inputs are not ready during a core reset. After a configuration reset they stay not ready until the first
frame start, so that no word is judged by the reset edge mode before the first frame's configuration is in force.

Restart of a neighbour
~~~~~~~~~~~~~~~~~~~~~~

An instance whose core is reset alone loses its place in the frame. Its neighbours must then stop waiting for its
rows, and the link must find a common row again, although the restarted instance counts its frame parity from 0 and
its neighbours do not. The restart word serves both purposes. Its sending follows two rules:

* After every core reset the block sends one restart word on each halo output, before any other word and whatever
  the edge mode.
* A side in halo mode that takes a restart word answers it with one restart word on the same output, unless the word
  is the first one taken on that side since the block's own core reset. That word is the neighbour's answer, or its
  own announcement crossing ours, and is not answered.

Each reset thus causes at most two restart words on each link, and a restart word never travels beyond the
neighbour.

A side enters the restart state when it takes a restart word, and after a core reset, when it also ignores every
word until the neighbour's restart word has been taken. A side that leaves edge mode at a frame start enters the
restart state as if the restart word had been taken just after that frame start, unless it still waits for the
neighbour's restart word. A restart word ends any record being collected. In the restart state a side in halo mode
keeps only the first record whose header has row 0 and ignores every other word, and once it holds that record it
is not ready until the record is used. At each own row end in the restart state:

* At the end of row 0, a held record is used as the row needed. The link parity is set to the parity of the record
  plus the parity of the own row, and the side leaves the restart state.
* At the end of row 0 of a frame that started after the restart word was taken, or of the first frame after an own
  core reset, the side waits for that record.
* At every other row end the side does not wait, and the row needed counts as missing.

The link parity is therefore learned separately on every link, so no instance changes its own frame parity and the
other links of the array are not disturbed. A flush row waits for no record in any state.

After a core reset of instance B during its frame F, with A and C its neighbours, B's next pixel is (0, 0) of a new
frame with parity 0, and its pixels are expected to resume at the next frame of its neighbours, F+1. A and C take B's
restart word within about one row, answer it and from then on stop waiting for B. Their results whose windows need B's
rows of F after the reset carry the edge rule and flag bits 2 or 3 and 4. Both wait for B's row 0 at the end of their
own row 0 of F+1, take it with its parity 0 against their own, and continue in step with B. B waits for their rows 0
of F+1 in the same way. The neighbour's first row 0 after a restart word is paired with the first own frame that
starts after the word is taken. A restart word is taken once every record sent before it has been used, and otherwise
within a few cycles, so the pairing is right when the restarted instance resumes at the first frame that its
neighbours start after its reset. A readout that resumes it one frame later makes its neighbours wait at the end of
their row 0 for that frame. Rows match at once after a common core reset, as at power-up.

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
after the reset asserts, and stay low until the domain has left reset. No port accepts a transfer while the logic
behind it is in reset.

The configuration (shadow registers, commit flag, working banks and the core side of the ring handshake) is reset
only while ``rst_n`` and ``ring_rst_n`` are low together, and leaves that reset synchronised to ``clk``. A reset of
either domain alone keeps it. To load a configuration at power-up, both resets are asserted, ``ring_rst_n`` is
released, the registers are written and committed, and then ``rst_n`` is released, so that the first frame uses the
committed set.

A core reset alone drops every pixel and result inside the block, including a pending last row and a pending flush.
Because ``pixel_in_ready`` falls only at the first clock edge after the assertion, a pixel offered in that cycle is
taken at that edge and dropped with the others.
``pixel_in_ready``, ``result_valid``, the halo valids and the halo readies are low during it. The next pixel taken is
(0, 0) of a new frame with frame parity 0, and its halo headers count from row 0 again. That frame uses the committed
shadow set if the commit flag is set, otherwise the set of the last frame before the reset. The first word on each
halo output after the reset is a restart word, and both halo inputs wait for the neighbour's restart word before
they take a record (see Restart of a neighbour).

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
