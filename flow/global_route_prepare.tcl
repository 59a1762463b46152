# routing resources by layer
# Metal2 carries most pin access and Metal3 the short horizontal hops, so both are kept well below
# capacity. That keeps detailed routing short.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# repair margins
# the slow corner's extraction adds 12% to every capacitance and coupling adds more on crowded nets, so global
# routing repairs setup and hold with margins, and slew and capacitance to half their limits as from placement on
set ::env(SETUP_SLACK_MARGIN) 0.15
set ::env(HOLD_SLACK_MARGIN) 0.1

# clock nets on the default rule
# global routing charges a net with a non-default rule 100 times its cost where no single layer can take it, as over a
# memory, and the incremental routing after repair, which has no extra iterations, then ended with overflow on two
# edges that held the tree builder's root nets (run full_12, GRT-0116)
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
