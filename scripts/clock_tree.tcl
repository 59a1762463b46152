proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "FAIL $message"
  puts "clock tree check $::corner: FAIL"
  exit 1
}

set results build/flow/results/ihp-sg13g2/neuquen_tdp/base
set corner [setting CLOCK_CORNER slow]
set design [setting CLOCK_DESIGN $results/6_final.odb]
set sdc [setting CLOCK_SDC flow/constraints/func.sdc]
set spef [setting CLOCK_SPEF $results/6_final.spef]
set insertion_limit [setting CLOCK_INSERTION_LIMIT 2.7]
set skew_limit [setting CLOCK_SKEW_LIMIT 0.6]
set work [setting CLOCK_WORK [pwd]]

# the limits bind clk at the slow and fast corners, and typical is reported for information
set limited_clock clk

# views
set stdcell $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memory RM_IHPSG13_1P_256x48_c2_bm_bist
set views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
  typical {typ_1p20V_25C typ_1p20V_25C}
}
if {![dict exists $views $corner]} {
  stop "unknown corner $corner, not one of [dict keys $views]"
}
lassign [dict get $views $corner] cell_view memory_view
set libraries [list $stdcell/lib/sg13g2_stdcell_$cell_view.lib $sram/lib/${memory}_$memory_view.lib]
foreach file [concat $libraries [list $design $sdc]] {
  if {![file readable $file]} {
    stop "no file $file"
  }
}
if {$spef ne "placement" && ![file readable $spef]} {
  stop "no parasitics $spef"
}

# design
foreach library $libraries {
  read_liberty $library
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $stdcell/lef/sg13g2_tech.lef
  read_lef $stdcell/lef/sg13g2_stdcell.lef
  read_lef $sram/lef/$memory.lef
  read_verilog $design
  link_design neuquen_tdp
}

# parasitics
# sign-off's copy of a flat layout's SPEF declares '|' as divider, because some names hold a slash. The
# extraction escaped the slash in other names, which are then found only with '/', so such a file is read
# from a copy that declares '/' again.
proc read_parasitics {spef} {
  if {$spef eq "placement"} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    return
  }
  set divider /
  set escaped 0
  set file [open $spef]
  while {[gets $file line] >= 0 && ![string match "*D_NET*" $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
    if {[string first "\\/" $line] >= 0} {
      set escaped 1
    }
  }
  close $file
  if {$divider eq "|" && $escaped} {
    set copy [file join $::work [file rootname [file tail $spef]]_slash.spef]
    if {![file exists $copy] || [file mtime $copy] < [file mtime $spef]} {
      exec sed {0,/^\*DIVIDER |/s//*DIVIDER \//} $spef > $copy
    }
    set spef $copy
    set divider /
  }
  sta::set_path_divider $divider
  if {[catch {read_spef $spef} message]} {
    stop "reading $spef: $message"
  }
  sta::set_path_divider /
}
read_parasitics $spef

# constraints on the built tree
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
  stop "reading $sdc: $message"
}
set_propagated_clock [all_clocks]

# once the SDC has asked for an arrival, the timer keeps each net's reduced model, which a later driver
# or load does not reach, so the parasitics are read again as sign-off does
read_parasitics $spef
if {$spef ne "placement"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "no parasitic annotation report for $spef"
  }

  # the tree builder's dummy loads drive nothing, so their outputs are left out
  set missing {}
  set floating 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) partially} $line]} {
      break
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend missing $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
        && [llength [get_ports -quiet -of_objects $net]] == 0)} {
      incr floating
    } else {
      lappend missing $name
    }
  }
  puts "parasitics $spef: $floating unannotated drivers without loads, $partial partially annotated"
  if {[llength $missing] > 0 || $partial > 0} {
    stop "$spef leaves [llength $missing] loaded drivers unannotated ([lindex $missing 0] first) and $partial partially annotated"
  }
}
sta::worst_slack_cmd max

# sinks
# the insertion delay of a sink is the late arrival of its active edge, less the time of the clock edge
# at the port that launched it. The SDC's late derate is included.
proc arrivals {vertex transition side} {
  set found {}
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {1e9 * ([$path arrival] - [[sta::find_clock $clock] time $edge])}]
    if {![dict exists $found $clock] || ($side eq "max" ? $time > [dict get $found $clock] : $time < [dict get $found $clock])} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

set sinks {}
set unclocked {}
set edges {}
set memory_pins 0
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set transition ""
  set iterator [$vertex out_edge_iterator]
  while {[$iterator has_next]} {
    set edge [$iterator next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $iterator finish
  if {$transition eq ""} {
    dict incr edges "rise (no output arc)"
    set transition rise
  } else {
    dict incr edges $transition
  }
  set late [arrivals $vertex $transition max]
  set early [arrivals $vertex $transition min]
  if {![dict size $late]} {
    lappend unclocked [sta::get_full_name $pin]
    continue
  }
  set is_memory [expr {[[[$pin instance] cell] name] eq $memory}]
  incr memory_pins $is_memory
  dict for {clock time} $late {
    dict lappend sinks $clock [list $time [dict get $early $clock] $is_memory [sta::get_full_name $pin]]
  }
}
puts "active edges at the sinks: $edges"
if {[llength $unclocked] > 0} {
  stop "[llength $unclocked] register clock pins are reached by no clock, [lindex $unclocked 0] first"
}

# figures and limits
set failures 0
foreach clock [lsort [lmap clock [all_clocks] {sta::get_name $clock}]] {
  if {![dict exists $sinks $clock]} {
    puts "FAIL clock $clock reaches no sink at $corner"
    incr failures
    continue
  }
  set entries [lsort -real -index 0 [dict get $sinks $clock]]
  set late [lmap entry $entries {lindex $entry 0}]
  set count [llength $late]
  set memories [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]]
  set mean [expr {[tcl::mathop::+ {*}$late] / $count}]
  set earliest [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
  set skew [expr {[lindex $late end] - [lindex $late 0]}]
  puts [format "clock %s corner %s sinks %d memories %d insertion_ns %.3f %.3f %.3f skew_ns %.3f early_min_ns %.3f" \
    $clock $corner $count $memories [lindex $late 0] $mean [lindex $late end] $skew $earliest]
  set deciles [lmap step {0 1 2 3 4 5 6 7 8 9 10} {format %.3f [lindex $late [expr {$step * ($count - 1) / 10}]]}]
  puts "  deciles of the insertion in ns: $deciles"
  foreach entry [concat [lrange $entries 0 4] [lrange $entries end-4 end]] {
    lassign $entry time early is_memory name
    puts [format "  %.3f ns late, %.3f ns early at %s" $time $early $name]
  }
  foreach entry $entries {
    lassign $entry time early is_memory name
    if {$is_memory} {
      puts [format "  memory %.3f ns late, %.3f ns early at %s" $time $early $name]
    }
  }
  if {$clock ne $limited_clock || $corner eq "typical"} {
    continue
  }
  if {$memories == 0 || $memories != $memory_pins} {
    puts "FAIL $memories of $memory_pins memory clock pins are sinks of $clock"
    incr failures
  }
  if {[lindex $late end] > $insertion_limit} {
    puts [format "FAIL %s insertion %.3f ns at %s, over %s ns" $clock [lindex $late end] $corner $insertion_limit]
    incr failures
  }
  if {$skew > $skew_limit} {
    puts [format "FAIL %s skew %.3f ns at %s, over %s ns" $clock $skew $corner $skew_limit]
    incr failures
  }
}
if {![dict exists $sinks $limited_clock]} {
  stop "no clock $limited_clock in $sdc"
}

# the timer's own view, for comparison in the log
report_clock_latency -clock [get_clocks $limited_clock]

if {$failures > 0} {
  puts "clock tree check $corner: FAIL"
  exit 1
}
puts "clock tree check $corner: PASS"
