full_04: repair margins at global routing and clock buffers split
===================================================================

``make route NUM_CORES=8`` and ``make finish`` from the placement of full_03 with the flow of commit 8937f8e: the
clock buffers that the tree builder had left with 16 loads are split in two, and global routing repairs with 30%
slew and capacitance margins, 0.15 ns of setup margin and 0.1 ns of hold margin. Sign-off was run with
``--only equiv,structure,crossings,timing,layout``; the function group, ``rtl`` and the decks were not run on this
database.

::

   5_1 global route  worst slack max -0.15, worst slack min -0.01 (global route parasitics, after repair)
                     23 minutes, against 12 in full_03
   5_2 detailed      [INFO DRT-0199]   Number of violations = 0.
                     Design area 1470478 um^2 62% utilization.
   FAIL slack   setup/func/slow_1p08V_125C: -1.6098 ns, window/halo/running$_DFF_PN0_/Q to
                window/halo/gen_side[1].out_gate/gate/GATE; 119 of 15927 endpoints miss, by 43.63 ns in all
   FAIL slack   hold/func/slow_1p08V_125C: -0.14229 ns, ...column_bottom[13]$_DFF_P_/Q to ...sram/memory/A_DIN[13]
   FAIL electrical  slew/func/slow_1p08V_125C: 77 pins over; worst window/east_send$_DFF_PN0_/D 3.6 ns

==========================================  ===========  ===========
figure                                      full_03      full_04
==========================================  ===========  ===========
setup WNS, func, slow                       -1.35 ns     -1.61 ns
setup endpoints missing, TNS                153, -48.6   119, -43.6
hold, func, slow / fast                     met / -0.043 -0.142 / -0.026
slew misses, slow                           82           77
capacitance misses, slow / typical          13 / 5       8 / 1
clock buffers over 8 loads                  10           0
design area with the memories               1,461,141    1,470,478
==========================================  ===========  ===========

The split removed every fanout miss, and the margins took the memory output loads under their limit. The margins did
not reach the nets that detailed routing lengthens: ``window/_5171_`` (``nor4_1``) still has a 3.6 ns slew, because
its global route was short and its detailed route goes around a memory. The worst setup path is now the enable of a
halo clock gate. These nets need buffering on the routed database or a placement that keeps their ends on one side
of the memories; neither is done. The margins cost 11 minutes of global routing and 9,337 um2.
