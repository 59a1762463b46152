full_15: make signoff of 78c4cf8, SIGNOFF PASS
==============================================

Commit 78c4cf8 cloned into an empty folder with an empty build folder, then ``make signoff NUM_CORES=8`` under
``env -i`` with an empty HOME (PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set), started at 06:49 UTC. It built the RTL
with the second halo receiver change (commit 9445cad) to the GDS, with the clock gates clustered within 250 um in the
tree step (commit 78c4cf8), extracted the base database with the sign-off command, ran the ECO stage with the
estimator set-up of commit 05bc4ea, ran the sign-off command with ``--record`` on the ECO database and then every own
check. ``make signoff`` ended with exit status 0 at 08:21 UTC, after 1 hour 33 minutes.

========================  ============
stage                     elapsed
========================  ============
synthesis                 1 min 23 s
global placement          3 min 21 s
placement repair, detail  4 min 26 s
clock tree, shift hold    3 min 22 s
global routing            6 min
detailed routing          20 min 54 s
final report, GDS         3 min 11 s
base extraction           1 min 21 s
ECO stage, report, GDS    16 min 46 s
sign-off command          about 16 min
own checks and views      about 16 min
========================  ============

Clock tree and routing
----------------------

The tree builder clustered the 106 clock gates into 35 leaf groups within 250 um (27 groups within 1,193 um in run
full_14), and the tree step's hold repair inserted 386 buffers (560 in full_14): the same figures as the trial of the
tree step on full_14's placement in run eco_14, since synthesis and placement are unchanged. Global routing ended
without overflow at -0.07 ns on its estimates (-0.09 in full_14), and detailed routing with 0 violations after 7,773
decap cells were placed.

ECO stage
---------

The sign-off extraction of the routed database read setup at -0.874 ns (TNS -5.506 ns) on 25 endpoints at the slow
corner and no hold miss (full_14: -0.981 ns on 81 endpoints). The stage's lines::

   eco: parasitics estimator set up with a buffer on _01_, taken out again
   eco: 25 setup and 0 hold endpoints fail, 0 slew and 0 capacitance pins over
   eco: 1 clock pins on clknet_4_11__leaf_gradient/clock_phase_3 over 0.18 ns given a buffer at 1584.48 548.1
   eco: 1 clock pins on clknet_4_9__leaf_ring_clock over 0.18 ns given a buffer at 689.28 22.68
   eco: 2 clock buffers added
   eco: 0 clock gates moved to an earlier clock net
   eco: 0 chain buffers taken out
   eco: 27 long wires on failing paths given a drive buffer
   eco: 0 setup and 0 hold endpoints fail, 0 slew and 0 capacitance pins over
   eco: 111 cells resized and 39 added, 312 nets changed (0 cleared here)
   eco: detailed routing and 1 antenna rounds took 12 minutes

No clock gate reached its registers after 2.55 ns, so none was moved (85 in run eco_14 on full_14's tree). The
stage's own timing read +0.254 ns at its end, on placement estimates for the nets that it changed; sign-off read
+0.111 ns.

Sign-off
--------

::

   SIGNOFF PASS neuquen_tdp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 195 of 25172 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
         drop/VSS 0.070417 % (at most 2), 0.845 mV at clkbuf_leaf_119_clk_regs (1902, 956.729)
         drop/VDD 0.0975 % (at most 2), 1.17 mV at clkbuf_3_5__f_result_stage/rotate_clock (716.88, 1149.63)

   setup/func/slow_1p08V_125C   0.11064 ns, gradient/gradient_magnitude[16]$_DFF_P_/Q to gradient/coefficient[17]$_SDFF_PP1_/D
   hold/func/fast_1p32V_m40C    0.059595 ns, window/halo/east_rows[139]$_DFF_P_/Q to window/difference[85]$_DFF_P_/SCD
   hold/shift/fast_1p32V_m40C   0.055841 ns, ring_reset_sync/meta$_DFF_PN0_/Q to window/line_store/column_bottom[32]$_DFF_P_/SCD
   slew/func/typ_1p20V_25C      130.44 ps (at most 150), gradient/gradient_magnitude[17]$_DFF_P_/CLK

``runs/full_15_paths.txt`` holds the five worst setup paths of ``clk`` in ``func`` at the slow corner.

After the run, ``drc`` alone ran again on the same GDS with the kit's extra rules switched on in a scratch copy of the
configuration (``--only drc``, its own output folder)::

   PASS  drc          3 of 3 items passed, 3817 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
         note: density was not checked

Own checks
----------

::

   signoff pass               SIGNOFF PASS
   scan_shift pass            8 chains of 991 (seven) and 989 flops, 0 mismatches at 40 ns
   reset_x pass               every valid and ready output known and low through each reset
   rtl_registers pass         flops differing 0 of 406
   constant_bits pass         scaled_sum[44:40] have the next state 1
   clock_tree pass            clk 2.073 to 2.501 ns at slow (skew 0.429), 1.325 to 1.594 at typical (0.270),
                              0.901 to 1.082 at fast (0.180)
   utilisation pass           55.68% at placement (judged), 61.80% final (reported)
   views pass                 13 views, manifest runs/views_manifest.txt
   two_instance_timing pass   models less flat at most 38.2 ps (setup) and 34.7 ps (hold), slow corner, 67 paths
   insertion pass             models equal routed to 1.1 ps at every corner (derated figures)

Before and after
----------------

==================================  ===================  ===================  ===================
figure                              full_13 (1.1)        eco_14               full_15
==================================  ===================  ===================  ===================
RTL                                 6412944              9445cad              9445cad
setup, func, slow (ns)              +0.029               +0.020               +0.111
setup before the ECO stage (ns)     -0.759               -0.981               -0.874
hold, worst corner (ns)             +0.046               -0.114 (95 ends)     +0.056
clock gates moved by the ECO        1                    85                   0
clock pin slew, typical (ps)        125.9                137.6                130.4
clk skew, slow (ns)                 0.572                0.972                0.429
clk latest sink, slow (ns)          2.502                2.807                2.501
IR drop, worst rail                 0.30%                0.10%                0.10%
power, typical, workload (mW)       48.35                48.04                48.94
placed cells                        74,612               75,233               74,414
two instances, setup, slow (ps)     -37.5                -40.9                -38.2
==================================  ===================  ===================  ===================

Noticed and not changed
-----------------------

Setup at the slow corner keeps 111 ps and hold 56 ps (``shift``, fast corner). The two-instance agreement keeps
11.8 ps of its 50 ps limit at ``halo_east_out_ready``. The comment in ``flow/cts.mk`` says that the late leaf of run
full_14 drove its gates far apart; they lay within 290 um of each other (run eco_14), and how the wide clusters made
the gates' tree slower was not traced.
