# memory clock pins on the register tree
# each pin joins the nearest leaf of the tree of its clock's ungated registers (the tree builder's suffix
# _regs) that still has room under the fanout limit of 8
set block [ord::get_db_block]
foreach entry $::memory_clock_pins {
  lassign $entry inst_name root_name
  set pin [[$block findInst $inst_name] findITerm A_CLK]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance 0
  foreach net [$block getNets] {
    if {![string match "clknet_leaf_*_${root_name}_regs" [$net getName]]} {
      continue
    }
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf of the $root_name tree can take the clock pin of $inst_name"
  }
  $pin connect $best
  puts [format "memory %s clocked from %s, driver %.1f um away" $inst_name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# clock nets over the fanout limit
# the tree builder leaves some branch buffers with 16 loads, so each gets a twin beside the farther half of them,
# driven from the same net
set crowded {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > 8} {
    lappend crowded [list $net $loads]
  }
}
foreach entry $crowded {
  lassign $entry net loads
  set driver [[$net getFirstOutput] getInst]
  set points {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set moved [lrange [lsort -integer -index $axis $points] [expr {[llength $points] / 2}] end]
  set twin [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_twin"]
  set twin_net [odb::dbNet_create $block "[$net getName]_twin"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  set sum_x 0
  set sum_y 0
  foreach point $moved {
    lassign $point x y iterm
    $iterm disconnect
    $iterm connect $twin_net
    incr sum_x $x
    incr sum_y $y
  }
  $twin setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $twin setPlacementStatus PLACED
  puts "clock net [$net getName] split, [llength $moved] of [llength $loads] loads to [$twin getName]"
}

# constraints on the built tree
set ::clock_tree_built 1
source $::env(IMPLEMENTATION_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# slew, capacitance and fanout
# scan_en was held constant until now, so this is where its fanout tree is built
repair_design

# setup repair
# repair_timing strings single-load rebuffers into long chains on some side paths, which then cost more than
# they save, so they are removed and the paths are sized again without new buffers
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin 0.0 -max_passes 2000
set chained {}
foreach inst [$block getInsts] {
  if {![string match *rebuffer* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 1} {
    lappend chained [$inst getName]
  }
}
puts "removing [llength $chained] single-load rebuffers"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -skip_buffering -max_passes 500

# hold repair
# hold at the memory inputs is met by delay cells on their data, since the memory clock stays on the tree
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_clock_min_period
