# Sourced by the flow's synthesis after it reads the RTL and before its first optimisation (SYNTH_CANONICALIZE_TCL),
# so that each register of the RTL keeps flops of its own and the rtl check of the sign-off command can pair every
# flop with its RTL register.
yosys proc

# Without this, synthesis merges registers whose next-state logic is equal: in each lane, issue_multiplicand[0] and
# issue_newton into issue_target[0], and issue_multiplier[0] into issue_addend[0] (run full_05's netlist). Such
# copies hold the same value from reset on, but the rtl check starts them apart. Registers whose next state is
# constant, or that nothing reads, are still removed.
setattr -set keep 1 {t:$*dff*}

# The motion estimator's bit length register holds a priority encoder's output and is no state machine, but the FSM
# pass recodes it (26 state bits for 25 inputs) with the zero flag folded in. The selection must match exactly one
# wire, so a renamed register stops synthesis here.
select -assert-count 1 {tdp_motion*/w:length}
setattr -set fsm_encoding {"none"} {tdp_motion*/w:length}
