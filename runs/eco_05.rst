eco_05: the ECO stage on the routed databases of full_04 and full_05
====================================================================

``flow/eco.tcl`` repairs a finished database in the flow variant ``eco`` (``make eco``): it reads the sign-off
command's parasitics of that database for the slow and fast corners, sizes up or buffers the drivers of nets over
their slew and capacitance limits on their extracted wires, sizes the failing setup paths with ``repair_timing``
(sizing only), gives drive buffers to long wires on failing paths that have no larger cell, repairs hold at both
corners, legalises only the new and resized cells, routes the changed nets incrementally and refills. Its final
report and GDS come from ORFS's ``do-6_report do-gds`` in the same variant.

The three earlier attempts of route_02 failed for reasons that the stage now avoids. ``repair_timing`` on a routed
database estimates changed nets from global routes that the database does not hold for every pin (RSZ-0074,
GRT-0703), so it runs only once some nets are unrouted and otherwise keeps each resized net's extracted wire. The
extractor rewrote the wires of memory and port nets into paths that the router then misread (DRT-1010), so the stage
extracts nothing and reads the sign-off command's files. Guides for every net made the router start over (461k
violations), so only the changed nets are cleared.

Run full_04 (flow 8937f8e), checked with ``signoff run -D variant=eco --only timing``::

   eco: 119 setup and 6 hold endpoints fail, 77 slew and 8 capacitance pins over
   eco: 37 nets miss a limit (0 clock pins left alone), 13 drivers sized up, 21 given a drive buffer, 3 split
   eco: after sizing for setup
   eco: 6 setup and 6 hold endpoints fail, 0 slew and 0 capacitance pins over
   eco: 5 long wires on failing paths given a drive buffer
   eco: after hold repair
   eco: 0 setup and 0 hold endpoints fail, 0 slew and 0 capacitance pins over
   eco: 170 cells resized and 84 added, 612 nets changed (0 cleared here), 612 nets to route
   fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...
   fail pending/hold/func/fast_1p32V_m40C: nothing fails under the pending row ...
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst gradient/difference[4]$_DFF_P_/Q 301.8 fF

==========================================  ============  ============
figure (sign-off, full_04)                  before ECO    after ECO
==========================================  ============  ============
setup WNS, func, slow                       -1.61 ns      met
hold, func, slow and fast                   -0.142 ns     met
slew misses, slow                           77            0
capacitance misses, slow                    8             1 (301.8 fF)
==========================================  ============  ============

The shift misses of full_04 are those of its clock tree, which predates the ring clock multiplexer's fix, and are
left to the base flow. The ECO database of full_04 was not taken through DRC or LVS.

Run full_05 (flow 82f07b8) has no slew or capacitance miss, so nothing above left a net unrouted and the stage of
that commit stopped at its own guard::

   eco: 33 setup and 5 hold endpoints fail, 0 slew and 0 capacitance pins over
   Error: eco.tcl, 280 eco: the design is still routed, so repair_timing would estimate from global routes

A second attempt with a scratch copy of the script cleared the wire of the widest net on the worst path to get past
that guard. Sizing and hold repair then left 1 setup and 0 hold endpoints failing on the session's parasitics, but
the cleared net got no global route and the stage stopped after 37 minutes of detailed routing::

   eco: 87 cells resized and 64 added, 302 nets changed (0 cleared here), 302 nets to route
   eco: detailed routing and 1 antenna rounds took 37 minutes
   Error: eco.tcl, 439 eco: unrouted nets remain

Run eco_05: the stage of commit f7e3c1d on full_05
--------------------------------------------------

The stage now gives drive buffers to the long wires on failing paths before it sizes (a gate with no larger cell
driving 50 fF or more of routed wire), which leaves their new nets unrouted as the slew buffers did on full_04, and
once more after sizing. It ran on the database of full_05 with the sign-off command's parasitics of that database at
8 threads (39 minutes, 30 of them detailed routing), and ``signoff run -D variant=eco --only
parasitics,slack,clocks,electrical`` judged the result::

   eco: 33 setup and 5 hold endpoints fail, 0 slew and 0 capacitance pins over
   eco: 12 long wires on failing paths given a drive buffer
   [INFO RSZ-0051] Resized 53 instances: 53 up, 0 up match, 0 down, 0 VT
   eco: after sizing for setup
   eco: 2 setup and 5 hold endpoints fail, 0 slew and 0 capacitance pins over
   eco: 3 long wires on failing paths given a drive buffer
   eco: 0 setup and 5 hold endpoints fail, 0 slew and 0 capacitance pins over
   [INFO RSZ-0032] Inserted 53 hold buffers.
   eco: 0 setup and 0 hold endpoints fail, 0 slew and 0 capacitance pins over
   eco: 50 cells resized and 73 added, 243 nets changed (0 cleared here)
   eco: detailed routing and 1 antenna rounds took 30 minutes

   PASS  electrical   19 of 19 items passed, 167 s
   FAIL  slack        41 of 45 items passed, 170 s
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...
         fail pending/hold/func/fast_1p32V_m40C: nothing fails under the pending row ...
         fail pending/hold/shift/*: nothing fails under the pending row ...
         fail removal/shift/fast_1p32V_m40C: -0.001454 ns (at least 0), rst_n to core_reset_sync/synced$_DFF_PN0_/RESET_B; 2 of 953 endpoints miss
   OPEN  clocks       11 of 13 items passed, 343 s
         fail slew/func/typ_1p20V_25C: 162.04 ps (at most 150), gradient/centre_in[34]$_DFF_P_/CLK; 3 of 7882 pins over
   figures: period_ns=7.27 setup_slack_ns=0.10722 hold_slack_ns=-0.001454

The session's own figure after the stage was +0.103 ns against the sign-off command's +0.107 ns.

==========================================  ============  ============
figure (sign-off, full_05)                  before ECO    after ECO
==========================================  ============  ============
setup WNS, func, slow                       -1.286 ns     +0.107 ns
setup endpoints missing, func, slow         33            0
hold, func and shift, fast                  -0.044 ns     met
removal, shift, fast                        -0.0044 ns    -0.0015 ns
clock pin slew, typical                     161.4 ps      162.0 ps
slew, capacitance, fanout misses            0             0
==========================================  ============  ============

The three pending rows that nothing fails under were removed. The removal miss is a shift-mode check, which the
stage does not load: the flow's implementation constraints leave ``scan_en`` free but keep the func mode's false
hold path from ``rst_n``. The clock pins are on leaf nets that the stage does not touch. The ECO database went
through DRC and LVS only in the whole runs full_06 and full_07 (see their records).
