set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

set odb build/flow/results/ihp-sg13g2/neuquen_tdp/base/6_final.odb
if {[info exists ::env(ODB)]} {
  set odb $::env(ODB)
}
if {![file readable $odb]} {
  puts "FAIL no database $odb"
  puts "utilisation check: FAIL"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
puts "database $odb"

# areas by kind
set kinds {logic tap antenna decap fill macro}
foreach kind $kinds {
  dict set count $kind 0
  dict set area $kind 0.0
}
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match sg13g2_fill_* $name]} {
    set kind fill
  } elseif {[string match sg13g2_decap_* $name]} {
    set kind decap
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {$type eq "CORE_ANTENNACELL"} {
    set kind antenna
  } else {
    set kind logic
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
foreach kind $kinds {
  puts [format "%-8s %7d cells %12.1f um2" $kind [dict get $count $kind] [dict get $area $kind]]
}
if {[llength $unplaced] > 0} {
  fail "[llength $unplaced] instances are not placed, [lindex $unplaced 0] first"
}
if {[dict get $count logic] == 0 || [dict get $count macro] == 0} {
  fail "no standard cells or no memories in $odb"
}

# utilisation
# fill and decap cells are left out, since they only take up what placement left free
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area [expr {[dict get $area logic] + [dict get $area tap] + [dict get $area antenna]}]
set utilisation [expr {100.0 * ($cell_area + [dict get $area macro]) / $core_area}]
puts [format "core %.2f x %.2f um, %.1f um2" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area]
puts [format "cells %.1f um2, macros %.1f um2, utilisation %.2f%%" $cell_area [dict get $area macro] $utilisation]

# the outline was sized from the placed area at 54%, and the clock tree (about 27,000 um2), hold buffers and
# antenna cells are added inside it later. Three points (72,000 um2) leave room for those and little else,
# and a figure that far below the target means the placed area has shrunk since the outline was fixed.
set target 54.0
set tolerance 3.0
if {abs($utilisation - $target) > $tolerance} {
  fail [format "utilisation %.2f%%, not within %.0f points of %.0f%%" $utilisation $tolerance $target]
}

# aspect ratio, east-west
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
puts [format "die %.2f x %.2f um, aspect %.4f:1" $die_width $die_height $aspect]
if {abs($aspect / 1.5 - 1.0) > 0.01} {
  fail [format "aspect %.4f:1, not within 1%% of 1.5:1 east-west" $aspect]
}

if {$failures > 0} {
  puts "utilisation check: FAIL"
  exit 1
}
puts "utilisation check: PASS"
