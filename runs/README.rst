Runs
====

Every flow run that decided something is listed here, with its record. Figures are at the slow corner
(1.08 V, 125 C) in the ``func`` mode, from the database named in the record. Placement figures use OpenROAD's
placement parasitics estimate, so they are estimates until the design is routed and extracted. Hold is not judged
before the clock tree is built.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Standard-cell area (um2), utilisation
   * - `place_01 <place_01.rst>`_
     - a507612
     - detailed placement, no timing repair
     - -16.7
     - -15,804
     - not judged
     - not routed
     - not routed
     - 1,263,312 (66.1%)
   * - `place_02 <place_02.rst>`_
     - 9a15f56
     - detailed placement, no timing repair
     - -16.40
     - -15,462
     - not judged
     - not routed
     - not routed
     - 1,283,116 (65%)
   * - `place_02 <place_02.rst>`_ with setup repair
     - 9a15f56
     - detailed placement after ``repair_timing -setup``
     - -2.34
     - -1,498
     - not judged
     - not routed
     - not routed
     - 1,297,156 (65%)
   * - `place_03 <place_03.rst>`_
     - 8510cb5
     - detailed placement after setup repair, hierarchical synthesis, LANES 3
     - -0.04
     - -0.47
     - not judged
     - not routed
     - not routed
     - 1,301,066 (65%)
   * - `cts_01 <cts_01.rst>`_
     - 8510cb5
     - clock tree and setup and hold repair, buffers every 100 um
     - -1.39
     - not recorded
     - placement estimate, met
     - not routed
     - not routed
     - not recorded
   * - `cts_02 <cts_02.rst>`_
     - 8510cb5
     - clock tree and repair, buffers every 200 um; global route without repair
     - -0.94 (-1.58 at global route)
     - -5.28 (-180.5 at global route)
     - +0.05 (-0.38 at global route)
     - none
     - not routed
     - not recorded
   * - `route_02 <route_02.rst>`_
     - 8510cb5
     - detailed routing of cts_02; repair on the routed database stopped
     - -1.69 (extracted, nominal)
     - -40.1
     - -0.16
     - none
     - 0
     - 1,159,069 (60%)
   * - `full_03 <full_03.rst>`_
     - cc796f9 (frozen), flow c4bf41a
     - GDS and a whole sign-off run; repair at global route
     - -1.35 (sign-off)
     - -48.6
     - -0.043 (sign-off, fast)
     - none
     - 0 (router)
     - 1,177,741 (61.3%)
   * - `full_04 <full_04.rst>`_
     - cc796f9 (frozen), flow 8937f8e
     - GDS; sign-off without the function group, ``rtl`` and the decks; repair margins at global route
     - -1.61 (sign-off)
     - -43.6
     - -0.142 (sign-off, slow)
     - none
     - 0 (router)
     - 1,187,078 (61.6%)
   * - `place_04 <place_04.rst>`_
     - cc796f9 (frozen), flow 0510151
     - detailed placement and setup repair, timing-driven global placement
     - +0.08
     - 0
     - not judged
     - not routed
     - not routed
     - not recorded
   * - `place_05 <place_05.rst>`_
     - cc796f9 (frozen), flow 21f09ee and 418aa56
     - clock tree and repair for three placements (no fence, two fences of the lower die)
     - +0.08, -5.26, -0.29 (placement RC, on the tree)
     - not recorded
     - +0.05
     - not routed
     - not routed
     - not recorded
   * - `full_05 <full_05.rst>`_
     - cc796f9 (frozen), flow 82f07b8
     - GDS and a whole sign-off run with ``--record``; repair margins, shift clock, decap
     - -1.286 (sign-off)
     - -11.05
     - -0.044 (sign-off, fast)
     - none
     - 0 (sign-off DRC, density not checked)
     - 1,187,741 (61.7%)
   * - `eco_05 <eco_05.rst>`_
     - cc796f9 (frozen), flow f7e3c1d
     - ECO stage on the routed database of full_05; timing and electrical checks of the sign-off command
     - +0.107 (sign-off)
     - 0
     - +0.045 (sign-off, fast); removal -0.0015 in ``shift``
     - none
     - not run
     - not recorded
   * - `full_06 <full_06.rst>`_
     - cc796f9 (frozen), flow f7e3c1d
     - ``make signoff`` from a clean checkout, with the ECO stage; stale pending rows failed the verdict
     - +0.107 (sign-off)
     - 0
     - +0.045 (sign-off, fast); removal -0.0015 in ``shift``
     - none
     - 0 (sign-off DRC with the extra rules, density not checked)
     - 1,189,151 (61.7%)
   * - `full_07 <full_07.rst>`_
     - cc796f9 (frozen), flow 8779247 (release 1.0)
     - ``make signoff`` from a clean checkout, with the ECO stage; SIGNOFF OPEN
     - +0.107 (sign-off)
     - 0
     - +0.045 (sign-off, fast); removal -0.0015 in ``shift``
     - none
     - 0 (sign-off DRC, main rules, density not checked)
     - 1,189,151 (61.7%)
   * - `eco_06 <eco_06.rst>`_
     - cc796f9 (frozen), flow ae9d423
     - ECO stage with clock pin buffers and the shift removal on the routed database of full_05; whole sign-off
       on the finished build
     - +0.101 (sign-off)
     - 0
     - +0.046 (sign-off, worst of both modes)
     - none
     - 0 (sign-off DRC, main rules, density not checked)
     - not recorded
   * - `full_08 <full_08.rst>`_
     - cc796f9 (frozen), flow 5c5c3a5
     - ``make signoff`` from a clean checkout, with the ECO stage of ae9d423; SIGNOFF OPEN, only ``rtl`` open
     - +0.101 (sign-off)
     - 0
     - +0.046 (sign-off, worst of both modes)
     - none
     - 0 (sign-off DRC, main rules, density not checked)
     - 1,189,172 (61.7%)
   * - `synth_01 <synth_01.rst>`_
     - cc796f9 (frozen), flow f47d6fd
     - synthesis only, with the sign-off command's ``rtl`` check on the synthesised netlist: 267 differing
       registers, then 30, 5 and none
     - not timed
     - not timed
     - not judged
     - not routed
     - not routed
     - synthesis 1,143,797 (7,929 flops)
   * - `full_09 <full_09.rst>`_
     - cc796f9 (frozen), flow f47d6fd
     - ``make signoff`` from a clean checkout, with a flop for every RTL register; SIGNOFF FAIL (crossings, slack,
       clocks), ``rtl`` passed; own clock tree check failed (skew 0.706 ns)
     - -0.114 (sign-off)
     - -0.11
     - +0.050 (sign-off)
     - none
     - 0 (sign-off DRC, main rules, density not checked)
     - 1,196,297 (62.0%)
   * - `eco_09 <eco_09.rst>`_
     - cc796f9 (frozen), flow 9e990c1
     - ECO stage with clock gate moves and buffer chains taken out, on the routed database of full_09; whole
       sign-off on the ECO database; SIGNOFF FAIL (slack)
     - -0.078 (sign-off)
     - -0.15
     - +0.048 (sign-off)
     - none
     - 0 (sign-off DRC, main rules, density not checked)
     - 1,195,383 (62.0%)
   * - `full_10 <full_10.rst>`_
     - cc796f9 (frozen), flow 9e990c1 (clone laid from a1966ff, brought to 9e990c1 before the ECO stage)
     - ``make signoff``; SIGNOFF FAIL (setup on 2 endpoints); own views check failed on a clock buffer left without
       loads
     - -0.078 (sign-off)
     - -0.15
     - +0.048 (sign-off)
     - none
     - 0 (sign-off DRC, main rules, density not checked)
     - 1,195,383 (62.0%)
   * - `eco_10 <eco_10.rst>`_
     - cc796f9 (frozen), flow cf1980b (ECO setup margin 0.25 ns)
     - ECO stage on the routed database of full_09 and full_10 (equal), whole sign-off: SIGNOFF PASS
     - +0.155 (sign-off)
     - 0
     - +0.048 (sign-off)
     - none
     - 0 (sign-off DRC, main rules, density not checked)
     - 1,196,076 (62.0%)
   * - `eco_11 <eco_11.rst>`_
     - cc796f9 (frozen), flow ee48228 (emptied clock branches taken out)
     - ECO stage on the routed database of full_10, whole sign-off and every own check: SIGNOFF PASS, views,
       two-instance timing and insertion pass
     - +0.181 (sign-off)
     - 0
     - +0.049 (sign-off)
     - none
     - 0 (sign-off DRC, main rules, density not checked)
     - 1,195,933 (62.0%)
   * - `full_12 <full_12.rst>`_
     - 6412944 (halo receiver change)
     - ``make signoff`` from a clean checkout, stopped at global routing (GRT-0116 after repair, clock nets with
       the tree builder's non-default rule)
     - not timed
     - not timed
     - not judged
     - 2 edges over by one track
     - not routed
     - not reached
   * - `full_13 <full_13.rst>`_
     - 6412944 (halo receiver change), flow 9a4fdae (clock nets on the default rule)
     - ``make signoff`` from a clean checkout, release 1.1: SIGNOFF PASS, every own check passes
     - +0.029 (sign-off); -0.759 before the ECO stage
     - 0
     - +0.046 (sign-off)
     - none
     - 0 (sign-off DRC, main rules, density not checked)
     - 1,193,013 (61.9%)
   * - `full_14 <full_14.rst>`_
     - 9445cad (second halo receiver change)
     - ``make signoff`` from a clean checkout, GDS of the base variant, then the ECO stage stopped on signal 11 in
       the parasitics estimator; not signed off
     - -0.981 (sign-off extraction, before the ECO stage)
     - not recorded
     - 3 endpoints miss (before the ECO stage)
     - none
     - 0 (router)
     - not reached
   * - `eco_14 <eco_14.rst>`_
     - 9445cad, ECO stage of 05bc4ea on full_14's routed database
     - ECO stage and whole sign-off: SIGNOFF FAIL on hold after 85 clock gate moves; the clock tree check fails
       (skew 0.972 ns); the tree step's macro clusters found as the cause
     - +0.020 (sign-off)
     - 0
     - 95 endpoints miss, -0.114 (sign-off)
     - none
     - 0 (sign-off DRC, main rules, density not checked)
     - 1,202,575 (62.3%)
   * - `full_15 <full_15.rst>`_
     - 9445cad, flow 78c4cf8 (clock gates clustered within 250 um)
     - ``make signoff`` from a clean checkout, release 1.2: SIGNOFF PASS, every own check passes
     - +0.111 (sign-off); -0.874 before the ECO stage
     - 0
     - +0.056 (sign-off)
     - none
     - 0 (sign-off DRC, main rules, density not checked)
     - 1,190,854 (61.8%)
   * - `lanes <lanes.rst>`_ (recovered front end)
     - f2e158d (second freeze)
     - synthesis at three, four and five lanes, each with its own interval
     - not timed
     - not timed
     - not judged
     - not routed
     - not routed
     - 45,906 logic cells at three lanes
   * - `place_06 <place_06.rst>`_
     - working trees of the shared front end, the last equal to f2e158d but for the output stage's ring clock
     - detailed placement and setup repair on a trial outline of 1,860 x 1,240 um, three trials
     - -0.16 and -0.44 (placement RC; trial 1 stopped at -5.07)
     - -0.47 and -1.23
     - not judged
     - not routed
     - not routed
     - 911,747 (53.3%) and 898,406 (52.8%)
   * - `full_16 <full_16.rst>`_
     - f2e158d (second freeze), outline 395b0b5
     - ``make signoff`` from a clean checkout, first full pass of the recovered design: SIGNOFF FAIL on setup and
       on the locked die area; the clock tree check and the views' GDS check fail
     - -0.601 (sign-off, 20 endpoints); -1.071 before the ECO stage
     - -3.296
     - +0.029 (sign-off)
     - none
     - 0 (sign-off DRC, main rules, density not checked)
     - 1,043,672 (60.7%)
   * - `full_17 <full_17.rst>`_
     - d853d58 (t16 change after the second freeze)
     - ``make signoff`` from a clean checkout: SIGNOFF FAIL on setup in the window unit, on one scan chain tail
       crossing and on the locked die area; clk insertion 2.710 ns; views, two-instance and insertion pass
     - -0.571 (sign-off, 24 endpoints); -1.911 before the ECO stage
     - -4.32
     - +0.015 (sign-off)
     - none
     - 0 (sign-off DRC, main rules, density not checked)
     - 1,034,553 (60.3%)
   * - `place_07 <place_07.rst>`_
     - working trees of the two-cycle column sums, the last before eb44330
     - detailed placement and setup repair on the frozen outline, three trials
     - -0.11, -0.08 and -0.06 (placement RC)
     - -2.78, -0.26 and -0.20
     - not judged
     - not routed
     - not routed
     - not recorded
   * - `full_18 <full_18.rst>`_
     - eb44330 (window change after the second freeze), flow 88b35d6
     - ``make signoff`` from a clean checkout: SIGNOFF PASS, every own check passes; release 2.0
     - +0.152 (sign-off); -0.136 before the ECO stage
     - 0
     - +0.026 (sign-off)
     - none
     - 0 (sign-off DRC, main rules, density not checked)
     - 1,038,715 (60.5%)
   * - `full_19 <full_19.rst>`_
     - c474530 (halo restart rules)
     - ``make signoff`` from a clean checkout: SIGNOFF PASS, every own check passes but the two-instance timing
       (63.4 ps on ``halo_east_in_valid``)
     - +0.104 (sign-off); -0.729 before the ECO stage
     - 0 (sign-off); -1.430 before the ECO stage
     - +0.041 (sign-off)
     - none
     - 0 (sign-off DRC, main rules, density not checked)
     - 1,035,115 (60.3%)
   * - `full_20 <full_20.rst>`_
     - c474530 (halo restart rules), flow c334993 (port buffers in the ECO stage)
     - ``make signoff`` from a clean checkout: SIGNOFF PASS, every own check passes; release 2.1
     - +0.104 (sign-off); -0.729 before the ECO stage
     - 0 (sign-off); -1.430 before the ECO stage
     - +0.041 (sign-off)
     - none
     - 0 (sign-off DRC, main rules, density not checked)
     - 1,035,186 (60.3%)
   * - `full_21 <full_21.rst>`_
     - 1be18b0 (a held row-0 record dropped at a restart word, pixel (0, 0) free after a core reset)
     - ``make signoff`` from a clean checkout: SIGNOFF PASS, every own check passes; release 2.2
     - +0.031 (sign-off); -0.109 before the ECO stage
     - 0 (sign-off); -0.441 before the ECO stage
     - +0.045 (sign-off)
     - none
     - 0 (sign-off DRC, main rules, density not checked)
     - 1,038,680 (60.5%)
