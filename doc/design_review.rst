Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it. Each
finding below gives the failing case, its severity, the fix taken into the plan and the test or run that covers it.
The last column names the test or run and its outcome on the current design.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A ring reset clears request, address and data while the core's first synchroniser stage holds request high, so
       the core writes zero to address zero. A core reset during a request makes the core see a second rising request.
     - serious
     - Ring-side address and data hold registers have no reset and change only while request and acknowledge are
       both low. A write in flight at a core reset is applied after it.
     - testbench runs ``core_reset`` and ``ring_reset``: pass
   * - R2
     - A core reset alone returns the strip edge mode to its reset value, and a chip-edge instance then waits for a
       halo that never comes.
     - serious
     - Configuration is reset only when both domains are in reset. The edge mode resets to edge on both sides, and an
       edge-side receiver accepts and discards words.
     - testbench run ``core_reset``: pass. Two-instance simulation: see R3
   * - R3
     - An instance reset alone in mid-row counts its next pixel as (0, 0) and sends halo words for the wrong rows.
     - serious
     - Halo words carry row number and frame parity. A receiver given another row applies the strip edge rule and
       flags the results. After a core reset alone the instance starts a new frame.
     - two-instance simulation, one instance reset in mid-frame, three seeds: pass
   * - R4
     - A frame size or weight written in mid-frame takes effect at a cycle set by the phase of two asynchronous
       clocks, so no bit-exact outcome exists.
     - serious
     - Writes go to shadow registers, copied to the working registers at frame start.
     - testbench run ``config_midframe``: pass
   * - R5
     - Scan ports present only in the netlist break the abstract, the timing models and the pin order.
     - serious
     - ``scan_in[7:0]`` and ``scan_out[7:0]`` are RTL ports, placed from the first floorplan and listed as inserted.
     - floorplan check of pin sides, order and chains on the placed database: pass. Scan shift simulation of the
       final netlist of run full_03: all eight chains pass
   * - R6
     - A 110 um channel between the memory rows would be 85% full of capture, address and scan logic.
     - serious
     - 160 um channel, memory block 70 um above the south edge, differential channels moved north.
     - first placements (runs place_01 and place_02): no cell in a keep-out. The channel's density is not measured
       yet
   * - R7
     - Ring budgets of 16 ns in and out pass each instance alone and fail the abutted path (41 ns against 40).
     - serious
     - ``ring_out`` output budget 24 ns. In ``shift`` inputs take 45% and outputs 55% of the period.
     - two-abutted-instance timing script: not built yet
   * - R8
     - Choosing the lane count on the placed cell count selects three lanes once the overhead passes 3%.
     - serious
     - ``LANES`` is chosen on synthesised logic cells, buffers and ties aside.
     - cell table of the first synthesis (run lanes): LANES 3
   * - R9
     - At full link rate pixel (r+1, 0) overwrites row r-1 at column 0 before the column-0 window of row r-1 is formed.
     - serious
     - Pixel (r+1, 0) waits for the column-0 window of row r-1. The west halo store holds three rows, and a queue of
       at least four pixels ahead of dispatch covers the wait.
     - testbench run ``halo_delay``, with west records held until after the own row end: pass
   * - R10
     - A lane overlapping build and solve held two pixels, against the rule that it takes its next pixel only after
       the solve.
     - serious
     - The gradient unit forms the weighted products, so the lane builds in two cycles and solves within 40.
     - lane assertion on the 40-cycle period and the lane testbench: pass. Workload figure
       ``lane_cycles_per_pixel``: 35.98
   * - R11
     - Under result back-pressure a finished lane overwrote its result.
     - minor
     - A lane holds its solution until it is taken. The output stage takes one result every four cycles.
     - testbench run ``backpressure``: pass
   * - R12
     - Back-to-back ring writes arrive while the handshake is busy and are lost.
     - minor
     - One-entry write buffer on the ring side, writes to one instance at least eight ring cycles apart.
     - testbench run ``config_midframe``: pass
   * - R13
     - An asynchronous reset assertion drops port outputs inside a neighbour's setup window.
     - minor
     - Port outputs change only on clock edges, also at reset assertion.
     - testbench port checks on every clock edge and in reset: pass. Four-state reset simulation of the final
       netlist of run full_03: every valid and ready output known and low through each reset, pass
   * - R14
     - Metal2 is also blocked over the memories.
     - minor
     - Vertical routing is carried in the gap between the memory columns, and the Metal5 straps are kept narrow.
     - global routing of run full_03: no overflow, Metal2 and Metal3 at 55% and Metal4 at 15% of their derated
       resources. Nets from the channel to the logic north of the memories detour by up to three times their span
   * - R15
     - The whole 3% static drop was given to the block.
     - minor
     - Block limit 2.0% from its TopMetal1 pins, 1.0% left to the chip.
     - sign-off ``ir`` check of run full_03 with the workload's activity: 0.06% on VDD, pass
   * - R16
     - A flush of each frame's last row costs about 650 cycles a frame.
     - minor
     - The first row of each frame completes the last row of the previous frame.
     - testbench runs ``workload`` and ``frames``: pass

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After one instance's core reset its neighbours wait on rows that it will not send, and a frame parity that
       differs after the reset keeps every later halo row mismatched.
     - serious
     - After every core reset an instance sends a restart word on both halo links and a neighbour answers it once.
       A side that saw a restart stops waiting within the frame and takes the neighbour's first row 0, from which
       it learns the neighbour's frame parity.
     - front-end testbench runs ``restart_*``: pass. Two-instance simulation: see R3
   * - S2
     - Configuration writes are lost while the core domain is in reset, because the ring has no ready.
     - serious
     - The core side of the handshake and the shadow registers are reset only by the configuration reset (both
       domains in reset), so writes complete during a core reset alone.
     - testbench run ``core_reset``, with a core reset in the middle of a table write: pass
   * - S3
     - At start-up an instance still in edge mode discards its neighbour's first halo row.
     - minor
     - Both halo input ready signals stay low after a configuration reset until the first frame start has loaded
       the working edge mode.
     - testbench check that no halo input is ready before the first frame start: pass
   * - S4
     - Scan capture has no timed state: with ``scan_mode`` high and ``scan_en`` low neither mode times the paths.
     - serious
     - ``scan_mode`` stays high through shift and capture, and the ``shift`` constraints leave ``scan_en`` free, so
       that scan and functional paths, including those between the two clock domains, are timed on ``clk``.
     - early sign-off of both modes' constraints: pass. Slack in ``shift`` after routing (run full_03): setup met,
       hold -2.14 ns and removal -2.38 ns at the ring ports, because the ring registers see ``clk`` late through the
       clock multiplexer; open
   * - S5
     - The last row of each frame is solved with the next frame's configuration, since its windows are formed after
       the copy at pixel (0, 0).
     - serious
     - Two working banks are loaded at frame starts, and every pixel carries the frame parity of its centre row,
       which selects the bank at each stage that uses a setting.
     - testbench run ``config_midframe``: pass
   * - S6
     - A frame that starts during a table load runs with a half-written table.
     - serious
     - The shadow registers are copied at frame start only after a commit write, and any other write clears the
       commit.
     - testbench run ``config_midframe``, including a frame start during a table load without commit: pass
