# engineering change on the routed database
# flow/eco.tcl reads the finished database of the base variant and writes 6_1_fill.odb and 6_1_fill.sdc of
# the variant it runs in, from which do-6_report and do-gds make that variant's final database and GDS
export ECO_SOURCE ?= $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

# parasitics of the source database, one file for each corner
# sign-off's extraction of the same database when given. The flow's own extraction is nominal and read run
# full_04 0.66 ns better at the slow corner than sign-off (-0.95 against -1.61 ns), so it serves only as a last
# resort.
export ECO_SLOW_SPEF ?=
export ECO_FAST_SPEF ?=

# targets for the nets whose slew or capacitance misses its limit
# 80% of the kit's limits of 2.507 ns and 300 fF, because these nets are rerouted, and a net that a drive
# buffer takes over is estimated from placement until it is extracted
export ECO_TARGET_SLEW = 2.0
export ECO_TARGET_CAPACITANCE = 0.24
# a routed wire from 50 fF on, about 300 um, gets a drive buffer where a gate with no larger cell drives it on a
# failing path
export ECO_LONG_WIRE = 0.05
# the setup margin covers the nets that the stage changes, which it estimates from placement until they are
# extracted: at 0.1 ns one path read +0.106 ns here and -0.078 ns at sign-off (run eco_09); 0.25 met it (run eco_10)
export ECO_SETUP_MARGIN = 0.25
# the hold margin covers the rerouted nets in the same way: every hold path read +0.050 ns or more here at the fast
# corner, and one shift path +0.015 ns at sign-off (run full_17, window/kept_sum1[19] to window/line_store/captured[143])
export ECO_HOLD_MARGIN = 0.08
export ECO_DRIVE_BUFFER = sg13g2_buf_4
# a halo or ring input whose nearest load lies further than this many um (x plus y) from its pin gets a buffer
# beside the pin, so that the pin's load and the model's input checks do not depend on that wire
export ECO_PORT_DISTANCE = 100
# register clock pins over this slew at the slow corner get a buffer of their own: 0.18 ns there is about 142 ps at
# the typical corner, against the limit of 150 ps
export ECO_CLOCK_PIN_SLEW = 0.18
export ECO_CLOCK_BUFFER = sg13g2_buf_4
# such pins on one net share a buffer only where they lie within this many um (x plus y) of each other
export ECO_CLOCK_CLUSTER = 40
# a clock gate whose registers are reached after this many ns at the slow corner moves its clock pin to the clock
# net of another gate that arrives this much earlier and has fewer loads than the kit's fanout limit
export ECO_CLOCK_LATEST = 2.55
export ECO_GATE_GAIN = 0.15
export ECO_CLOCK_FANOUT = 8
# a failing path with this many buffers that repair_timing strung loses them
export ECO_CHAIN_BUFFERS = 8
# and the loads that it drove may lie this many um (x plus y) from the gate that drives them once it is gone
export ECO_CHAIN_SPAN = 50
