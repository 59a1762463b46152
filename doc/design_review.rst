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
     - early sign-off of both modes' constraints: pass. Slack in ``shift`` at sign-off (run full_15, ``make signoff``
       of 78c4cf8 from a clean checkout, SIGNOFF PASS): setup, hold and removal met at every corner, worst hold
       +0.056 ns at the fast corner, from the ring reset synchroniser to a line store scan input; pass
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

Findings of the review of the area recovery
-------------------------------------------

The plan's changes for release 2.0 (section Front end, the lane count and the recovered outline's estimate) were
reviewed against the requirements alone. A1 to A4 were found in a review of the area recovery's first outline, and
A5 to A11 in a second review of the changed plan before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Once the queue ahead of dispatch is full, nearly every front-end result waits for an entry, and the kept
       testbench places its resets, bank switches and restarts at fixed cycles, so each lands at one phase of the
       interval and a sequencer fault at any other phase passes.
     - serious
     - The front end holds a finished record while the queue is full, and every pixel in flight holds its place.
       Directed runs place each hazard at every phase of the interval.
     - ``tests/hazard/run.sh``: ``bank_switch``, ``core_reset``, ``halo_restart``, ``pixel_stall`` and
       ``queue_full`` at phases 0 to 10, 55 runs: pass
   * - A2
     - An interval of 12 at three lanes matches the lanes' 12 cycles a pixel, so the queue never refills after a
       row-start wait and ``lane_cycles_per_pixel`` reads about 36.45 against 36.0.
     - minor
     - The interval is the longest with 160 N + W <= 160 P / ``LANES``, 11 at three lanes.
     - testbench run ``workload``: ``lane_cycles_per_pixel`` 36.00, against 35.98 in release 1.2: pass
   * - A3
     - With the interval fixed for three lanes, four lanes would get 0.083 pixel a cycle against 0.1.
     - minor
     - The interval is the package function ``front_interval(LANES)``, and the lane count is chosen from counts
       each synthesised with its own interval.
     - lanes table (``scripts/lanes_table.sh``, ``runs/lanes.rst``) with the interval of each lane count
   * - A4
     - An outline estimate of 1,700 x 1,130 um is a core size, and a die of that size fills 55.6%.
     - minor
     - The die is derived from the core with release 1.2's margins, and both are quoted.
     - plan section Floorplan, and ``scripts/utilisation.tcl`` on the placed design
   * - A5
     - The tag, flags, configuration bank, pixel validity and weight sums are needed at t21 but formed by t8, so at
       an interval of 8 the record would carry the tag of the pixel two behind.
     - serious
     - The tag is copied at t14 and the weight sums at t15, and pixel validity travels in a shift register. The
       plan gives the copies.
     - gradient unit testbench at intervals 8 and 11 (``tests/unit/run.sh``, every window with its own flags and
       bank): pass. ``bank_switch`` at every phase: pass
   * - A6
     - A pixel input whose ready counts only cycles since the last transfer overfills its register once the
       front end runs slower than the interval.
     - minor
     - ``pixel_in_ready`` also needs the pixel input's register to be free, as the RTL already did. The interface
       specification states it.
     - ``queue_full`` at every phase and testbench run ``backpressure``: pass
   * - A7
     - At three lanes the stall falls in phase 10, next to the memory reads for the window taken in phase 0.
     - minor
     - None needed. The stall stops only the gradient unit and the motion estimator, and the line store and window
       hand their window over by valid and ready, so a window waits in the window's output register. The plan
       states it.
     - ``queue_full`` at every phase at an interval of 11: pass
   * - A8
     - A pixel offered in the cycle in which ``rst_n`` asserts is taken at the next edge, because
       ``pixel_in_ready`` is a register and falls only then, and the reset drops it.
     - minor
     - None in the RTL, because port outputs change only on clock edges (R13). The interface specification says
       that such a pixel is dropped with the others.
     - ``core_reset`` at every phase, phase 0 meeting the transfer edge: pass
   * - A9
     - The Units section still chose the lane count from 3 to 5, while five lanes cannot be served.
     - minor
     - The lane count is chosen from 3 and 4, for the reason given in section Front end.
     - plan sections Units and Front end
   * - A10
     - The RTL freeze section said that the outline stays fixed, while the recovered design would fill 50.5% of
       release 1.2's core. The estimate's reduction was 6.3%, not 8%.
     - minor
     - A second RTL freeze fixes a new outline. The figure is corrected.
     - plan sections RTL freeze and Floorplan
   * - A11
     - The Rates section gave a lane period of about 38 cycles, while the interval uses 36, and a flush cost of
       650 cycles from the earlier front end.
     - minor
     - The planned and the measured period are both given, and the flush cost is a row time.
     - plan section Rates and the lane period


Findings of the closure of the recovered design
-----------------------------------------------

The full passes of the recovered design (runs full_16, full_17 and full_18) and the sign-off command's mutants check
left six findings in the design, its flow and its testbenches. Each is listed with its fix and the run or test that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The window unit forms its column sums in one cycle behind decoded selects with a fanout of 156, and misses
       setup by 0.571 ns after the ECO stage (run full_17).
     - serious
     - The column sums take two cycles of the interval, with operand registers between, and every select comes
       from a flop copy of its own. The plan's RTL freeze section gives the change.
     - locked testbench, unit testbenches and the 57 hazard runs: pass; run full_18: setup +0.152 ns at the slow
       corner, -0.136 ns before the ECO stage
   * - C2
     - Stitching by location ends scan chain 0 on a ``ring_clk`` register, whose output then reaches
       ``scan_out[0]`` in the functional mode as an unlisted crossing (run full_17).
     - serious
     - ``flow/scan_stitch.tcl`` ends every chain on a ``clk`` register that is no synchroniser's first stage, by
       moving the allowed flop of the same chain that adds the least wire to its end. Chain lengths are unchanged.
     - scan check's tail test (fails on run full_17's netlist); run full_18: scan check and crossings pass
   * - C3
     - The tree builder delays every branch to match the clock gate with the widest spread of registers
       (``gradient/window_gate``, 225 registers over 1,312 um), so ``clk`` insertion reaches 2.710 ns at the slow
       corner (run full_17).
     - serious
     - ``flow/cts_prepare.tcl`` copies a clock gate whose registers span more than 700 um once for each part of
       them, each copy beside its registers.
     - run full_18: ``clk`` 1.818 to 2.373 ns at the slow corner, skew 0.555 ns; clock tree and insertion checks
       pass
   * - C4
     - Mutant 107 of run full_17, 108 of run full_18, 106 of runs full_19 and full_20 (the lane's normalise enable held
       high in every busy step), survives the testbench.
     - minor
     - None in the RTL. With ``scan_en`` low the mutant reloads the normalise registers only with the values they
       already hold, so it is equivalent in operation.
     - proof ``lane_equivalence`` in ``tests/unit/run.sh``: pass by k-induction on the mutant, fails on a copy
       without ``PIVOT_TWO``
   * - C5
     - Mutant 103 of run full_18, 101 of runs full_19 and full_20 (the window's ``settled`` set to 2'b10 instead of
       2'b00 on entering the east emit) survives the testbench. It emits the east window a cycle early with the wrong
       operands, but only when the east halo record arrives after column 159's window has left, which no run produced.
     - minor
     - None in the RTL. The window testbench holds the east record of one row until 300 cycles after the row's
       last pixel (``+late_east``).
     - ``tests/unit/front_run.sh`` runs ``+case=short +late_east=3`` and ``+case=inner +late_east=5``: pass, and
       both fail on the mutant
   * - C6
     - Mutant 3 of the mutants check in continuous integration at commit ba7098c (the prefix node of distance 4 at
       bit 21 of the motion estimator's limit adder, ``limit_add``, stuck at 0) survives the testbench, and the
       check's own proof does not finish.
     - minor
     - None in the RTL. Below bit 19 only bits 0 and 12 of the limit's rows can generate a carry, and each of the
       six carry-save stages that form the pair moves a carry up one place, so the pair carries below bit 19 only at
       bits 6 and 18. With no carry in bits 14 to 17 the node never adds one, and the mutant is equivalent.
     - proof ``limit_equivalence`` in ``tests/unit/run.sh``, with every register of the motion estimator free:
       pass on the mutant, fails on a copy with node 23 cut (prior weight 32)


Findings of the review of the halo restart rules
------------------------------------------------

Six cases that the specification allowed made abutted instances stop, or use a neighbour's pixel of another frame,
after a lone core reset or an edge-to-halo change (R1 to R6). The restart rules were rewritten (the document titled
"Interface", section Restart of a neighbour) and reviewed again by working concrete cases through the new text and
its RTL, with a two-instance simulation of the front end (R7 to R9). One case of the cause of R2 remained in release
2.1 and stopped the pair in a simulation of two and of three instances (R10).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Pixel (0, 0) waits in the pixel input's register while a halo record is owed to a neighbour in reset, and
       the frame start that judges the neighbour's restart word is taken from the window, so the side waits at its
       row 0 end for a row that the neighbour sends a frame later.
     - serious
     - Every frame start that the halo links use is the port transfer of pixel (0, 0).
     - ``tests/restart`` run ``held_pixel``: fails on the former RTL, passes
   * - R2
     - A reset just after pixel (0, 0): the neighbours answer the restart word ahead of their own row-0 records of
       the current frame, which the reset instance then keeps for its next frame.
     - serious
     - No answer. A reset side pairs the neighbour's row-0 record whose header comes nearest its own frame start.
     - ``tests/restart`` runs ``row_zero_cut`` and ``row_zero_lag``: fail on the former RTL, pass
   * - R3
     - A reset released just before the neighbour's frame start: its row-0 record precedes the answer and is
       dropped, and both instances wait for each other.
     - serious
     - As R2, with a readout rule stated in pixels at the links (resume within 80 pixels of each neighbour).
     - ``tests/restart`` run ``early_release``: fails on the former RTL, passes
   * - R4
     - An edge-to-halo change with the two frame starts 13 to 25 cycles apart: a record sent before the later
       side's frame start is judged by the edge mode and discarded, and rows of different frames pair.
     - serious
     - A side in edge mode takes every word and its east side keeps the last row-0 record, and both sides pair
       at their first halo frame by own pairing.
     - ``tests/restart`` run ``edge_join`` (d from 0 to 40 cycles, either side first): fails on the former RTL,
       passes
   * - R5
     - A lone reset while a boundary is in edge mode: the restart word is discarded unanswered, so after the change
       to halo a side waits for a restart word that never comes.
     - serious
     - Leaving edge mode pairs by own pairing, with no restart word needed.
     - ``tests/restart`` runs ``edge_reset_pair`` and ``edge_reset_trio``: fail on the former RTL, pass
   * - R6
     - A word that does not continue a record, sent inside one, ends the record, and the side waits for it.
     - serious
     - Only a header or a restart word ends a record.
     - ``tests/restart`` runs ``stray_unknown`` and ``stray_index``: fail on the former RTL, pass; bench case
       ``halo_delay`` (noise words inside records)
   * - R7
     - A neighbour's row-0 header taken at the clock edge of the receiver's own pixel (0, 0) is judged against the
       previous frame's row-0 end, pairs with the frame after and flags that link's edge column for good.
     - serious
     - The row-0 end of the previous frame no longer counts from the frame start on.
     - ``tests/restart`` run ``resume_phase`` (resume from 6 cycles before to 1 cycle after the neighbour):
       seen failing on the RTL without the fix, passes
   * - R8
     - A lone reset of B after its east side has taken the neighbour's row-0 record of frame F loses that record,
       although the readout rule allowed B to resume at F, and both instances wait for each other.
     - serious
     - Readout rule: each neighbour takes its pixel (0, 0) of F at or after the first ``clk`` edge of B's reset.
     - text; ``tests/restart`` runs resume within the rule
   * - R9
     - A pairing record held for the next frame keeps the side not ready, so a second restart word of the same
       neighbour is taken up to a frame late.
     - minor
     - A held pairing record is dropped when a restart word is offered.
     - bench case ``halo_delay`` (sixth frame): passes
   * - R10
     - A lone reset of B just after a neighbour not yet in frame F has taken B's row-0 record of F: the neighbour
       holds the record in the normal state and takes B's restart word only at its own row 0 end of F, while B's
       pixel (0, 0) waits for that word, so the pair stops, or B's F pairs with the neighbour's F+1.
     - serious
     - A held row-0 record is dropped when a restart word is offered, in every state outside tracking, and pixel
       (0, 0) after a core reset no longer waits for the restart word.
     - ``tests/restart`` runs ``held_record_west``, ``held_record_east``, ``held_record_slack`` and
       ``held_record_trio``, and the check that ``pixel_in_ready`` rises at the fourth edge after every release:
       fail on the former RTL, pass
