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
