source [file join [file dirname [info script]] liberty_session.tcl]

set check "insertion delay"
set results build/flow/results/ihp-sg13g2/neuquen_tdp/base
set corner [setting INSERTION_CORNER slow]
set design [setting INSERTION_DESIGN $results/6_final.odb]
set sdc [setting INSERTION_SDC ""]
set spef [setting INSERTION_SPEF build/signoff/neuquen_tdp/parasitics/[corner_parasitics $corner].spef]
set model [setting INSERTION_MODEL build/views/neuquen_tdp_[corner_parasitics $corner].lib]
set figures [setting INSERTION_FIGURES build/views_work/insertion/routed_[corner_parasitics $corner].txt]
set measure [setting INSERTION_MEASURE 1]
set limit [setting INSERTION_LIMIT 0.050]
set driving_cell [setting INSERTION_DRIVING_CELL ""]
if {![file readable $sdc]} {
  stop "no constraints $sdc"
}

# derates of the SDC, which must be the same on cells and nets to apply to a whole arc of the model
set derate {}
set file [open $sdc]
while {[gets $file line] >= 0} {
  if {[regexp {^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell_delay|net_delay)\s*$} $line -> side value type]} {
    dict lappend derate $side $value
  }
}
close $file
foreach side {early late} {
  if {![dict exists $derate $side] || [llength [lsort -unique -real [dict get $derate $side]]] != 1} {
    stop "$sdc gives no single $side derate for cells and nets"
  }
  dict set derate $side [lindex [dict get $derate $side] 0]
}

# routed figures
# as scripts/clock_tree.tcl measures them: the late arrival of each register's and memory's active edge,
# less the clock edge at the port, and the earliest early arrival, once with the SDC's derates and once
# without. The clock port has no driving cell, so the figures start at the pin as the model's arcs do.
proc arrivals {vertex transition side} {
  set found {}
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
    if {![dict exists $found $clock] || ($side eq "max" ? $time > [dict get $found $clock] : $time < [dict get $found $clock])} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

proc sink_figures {} {
  sta::worst_slack_cmd max
  set late {}
  set early {}
  set counts {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set transition rise
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
    $edges finish
    set memory [expr {[[[$pin instance] cell] name] eq $::memory}]
    dict for {clock time} [arrivals $vertex $transition max] {
      dict lappend late $clock $time
      dict incr counts "$clock sinks"
      dict incr counts "$clock memories" $memory
    }
    dict for {clock time} [arrivals $vertex $transition min] {
      dict lappend early $clock $time
    }
  }
  set result {}
  dict for {clock times} $late {
    dict set result $clock [list [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}[dict get $early $clock]] \
      [dict get $counts "$clock sinks"] [dict get $counts "$clock memories"]]
  }
  return $result
}

if {$measure} {
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
  read_routed $design
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
  read_parasitics $spef
  check_annotation $spef
  set derated [sink_figures]
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr macros [expr {[[$inst getMaster] getName] eq $memory}]
  }
  if {![dict exists $derated clk] || [lindex [dict get $derated clk] 3] != $macros} {
    stop "the sinks of clk hold [lindex [dict get $derated clk] 3] of the $macros memories"
  }
  foreach side {early late} {
    foreach type {cell_delay net_delay} {
      set_timing_derate -$side -$type 1.0
    }
  }
  read_parasitics $spef
  set underated [sink_figures]

  # the SDC's driving cell on the clock ports, as scripts/clock_tree.tcl times them, for comparison only
  set driven {}
  if {$driving_cell ne ""} {
    foreach side {early late} {
      foreach type {cell_delay net_delay} {
        set_timing_derate -$side -$type [dict get $derate $side]
      }
    }
    set_driving_cell -lib_cell $driving_cell [get_ports [lmap clock [all_clocks] {get_full_name [$clock sources]}]]
    read_parasitics $spef
    set driven [sink_figures]
  }

  file mkdir [file dirname $figures]
  set file [open $figures w]
  dict for {clock values} $derated {
    puts $file [list $clock derated {*}$values]
    puts $file [list $clock underated {*}[dict get $underated $clock]]
    if {[dict exists $driven $clock]} {
      puts $file [list $clock driven {*}[dict get $driven $clock]]
    }
  }
  close $file
}

# model
# the clock pin's min_clock_tree_path and max_clock_tree_path arcs, rising edge
if {![file readable $figures] || ![file readable $model]} {
  stop "no routed figures $figures or model $model"
}
set arcs {}
set file [open $model]
set pin ""
set type ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {timing_type\s*:\s*(\w+_clock_tree_path)} $line -> type]} {
  } elseif {[regexp {^\s*cell_rise\(} $line]} {
    set table cell_rise
  } elseif {[regexp {^\s*values\("([^"]*)"\)} $line -> value] && $type ne "" && [info exists table]} {
    dict set arcs $pin $type [string trim $value]
    unset table
  }
}
close $file

set failures 0
set file [open $figures]
puts [format "%-9s %-10s %9s %9s %9s %9s %9s %9s  %s" clock figures routed_max model_max difference \
  routed_min model_min difference sinks]
set listed {}
while {[gets $file line] >= 0} {
  lassign $line clock kind latest earliest sinks memories
  dict set listed "$clock $kind" 1
  if {![dict exists $arcs $clock max_clock_tree_path] || ![dict exists $arcs $clock min_clock_tree_path]} {
    puts "FAIL $model has no clock tree arcs on $clock"
    incr failures
    continue
  }
  set late [expr {$kind eq "underated" ? 1.0 : [dict get $derate late]}]
  set early [expr {$kind eq "underated" ? 1.0 : [dict get $derate early]}]
  set model_max [expr {$late * [dict get $arcs $clock max_clock_tree_path]}]
  set model_min [expr {$early * [dict get $arcs $clock min_clock_tree_path]}]
  set high [expr {$model_max - $latest}]
  set low [expr {$model_min - $earliest}]
  puts [format "%-9s %-10s %9.3f %9.3f %+8.1fps %9.3f %9.3f %+8.1fps  %d (%d memories)" $clock $kind $latest \
    $model_max [expr {1000 * $high}] $earliest $model_min [expr {1000 * $low}] $sinks $memories]
  if {$kind ne "driven" && (abs($high) > $limit || abs($low) > $limit)} {
    puts [format "FAIL %s %s insertion of the model is %+.1f ps (latest) and %+.1f ps (earliest) from the routed figure" \
      $clock $kind [expr {1000 * $high}] [expr {1000 * $low}]]
    incr failures
  }
}
close $file

# clocks that must be judged
foreach clock {clk ring_clk} {
  foreach kind {derated underated} {
    if {![dict exists $listed "$clock $kind"]} {
      puts "FAIL $figures has no $kind figures for $clock"
      incr failures
    }
  }
}
if {$failures > 0} {
  puts "$check $corner: FAIL"
  exit 1
}
puts "$check $corner: PASS"
