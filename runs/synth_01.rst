Run synth_01: synthesis against the rtl check
=============================================

Purpose
-------

The sign-off command's ``rtl`` check (signoff 1.6d) compares the final netlist with the RTL register by register,
from matching start states. It failed in every whole run up to full_07 with 267 of 8,274 registers whose next states
differ from the RTL, and the row stood in ``signoff/pending`` as a ``tool:`` row. This run finds the cause in the
synthesised netlist, one step at a time, and mends it in the synthesis settings.

How it ran
----------

Each step synthesised the frozen RTL (cc796f9) with ``make synth`` and ran ``signoff run --only rtl`` in a scratch
copy of the project whose ``[files]`` named the flow's ``1_synth.odb`` and ``1_2_yosys.v`` in place of the routed
database. The check then compares the synthesised netlist, before scan, buffering and routing, with the RTL. Each
check run took 110 to 195 s. The causes were read from the check's ``points.txt`` and from Yosys runs of the motion
estimator alone.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Synthesis
     - Registers differing
     - Flops
     - What the check listed
   * - as in commit 5c5c3a5 (the netlist of full_07)
     - 267 of 8,274
     - 7,882
     - 79 MAC stage registers in each lane (237), and 30 registers of the motion estimator
   * - every RTL register kept as its own flops (``keep`` on each flip-flop cell before the first optimisation)
     - 30 of 8,298
     - 7,930
     - the motion estimator: ``length[1]``, ``zero``, ``mantissa``, ``power``, ``product[44:40]``
   * - and the FSM pass kept off ``gradient.motion.length``
     - 5 of 8,298
     - 7,929
     - ``product[44:40]``; ``scaled_sum[44:40]`` have no flop in the netlist
   * - and ``scaled_sum[44:40]`` listed under ``[[retimed]]``
     - 0 (PASS)
     - 7,929
     - "not a full proof: 196 of 25169 compare points rest on 20000 random cycles"

The last step's lines from the tool::

   PASS  rtl          7 of 7 items passed, 194 s
           note: compared only with scan_en = 0
           note: not a full proof: 196 of 25169 compare points rest on 20000 random cycles (gen_lane[0].solver.a22[18],
                 gen_lane[0].solver.l21[10], gen_lane[1].solver.a22[18] and 193 more)

Causes
------

- **Merged registers in the lanes.** Synthesis merged registers whose next-state logic is equal: in each lane
  ``issue_multiplicand[0]`` and ``issue_newton`` into one flop with ``issue_target[0]``, and ``issue_multiplier[0]``
  into ``issue_addend[0]``. They hold the same value from reset on, but the check gives the RTL's copies start states
  of their own, so every MAC stage register that reads them differs. Keeping each register's flop removes all 237.
  It costs 47 flops and leaves the synthesised area within 0.01% (1,143,791 um2 before, 1,143,797 after).
- **The bit length register as a state machine.** Yosys's FSM pass took ``gradient.motion.length``, a priority
  encoder's output over 25 inputs, for a state machine and recoded it with 26 state bits, folding the ``zero`` flag
  into it. The check found no partner for the recoded bits. The ``fsm_encoding`` attribute ``none`` on that register
  keeps it as the RTL writes it. The pass still recodes the one other state machine that it finds, ``window.state``,
  which the check pairs.
- **Constant sum bits.** ``gradient.motion.scaled_sum[44:40]``, the top bits of a carry-save sum, have the next state
  1 for every operand. Synthesis finds the constant only after mapping and removes the five flops; the RTL keeps them
  as registers, whose random start states then reach ``product[44:40]``. ``tests/constant_bits`` proves the constant
  with Yosys's SAT solver on the RTL (all other registers and inputs free), and fails to prove it for bit 39 in its
  self-test. The five registers are listed under ``[[retimed]]`` with that reason.

What changed
------------

- ``flow/synth_registers.tcl``, sourced by the flow's synthesis through ``SYNTH_CANONICALIZE_TCL``, and a stage-1
  input of ``scripts/stage_stamps.sh``. Its register selection must match exactly one wire: with the name changed,
  synthesis stopped with "Assertion failed: selection contains 0 elements instead of the asserted 1".
- ``signoff/neuquen_tdp.toml``: the ``[[retimed]]`` entry. ``signoff/pending`` holds no row.
- ``tests/rtl_registers`` lists only the removed constant registers of a lane (``seed[9]``, ``mac.stage_sum[40]``,
  ``mac.stage_carry[1:0]``). On the new synthesised netlist 0 of 406 flops differ over 2,000 random start states; its
  self-test now leaves ``mac.stage_sum[40]`` free, and 201 flops differ.

The whole flow and sign-off on the new netlist are run full_09 (commit f47d6fd, from a clean checkout).
