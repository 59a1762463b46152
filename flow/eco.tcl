# timing repair on the routed database
# the routed wires are extracted, the paths that miss are repaired, and only the nets of new, resized or
# moved cells are routed again

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco_routed.spef
read_spef $::env(RESULTS_DIR)/5_3_eco_routed.spef
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns

# cells before repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair
# the resizer builds new buffer trees from global routes, so the nets are routed globally once more, beside the
# detailed wires that stay in place
source $::env(FLOW_DIR)/global_route_layers.tcl
set_dont_use $::env(DONT_USE_CELLS)
global_route
global_route -start_incremental
repair_design
repair_timing_helper
detailed_placement
check_placement

# wires of every net on a new, resized or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# the router can't read back its own off-grid jogs to the memory and port pins, so those nets are routed again too
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set edge [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set edge 1
    }
  }
  if {$edge} {
    dict set touched [$net getName] $net
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets on changed cells and pins, $rerouted routed nets cleared"
global_route -end_incremental

# detailed routing of the cleared and new nets
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1
