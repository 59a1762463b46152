set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# flow settings
set settings [dict create]
foreach file [glob flow/*.mk] {
  set config [open $file]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*[:?]?=\s*(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  close $config
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_PLACE_HALO SCAN_CHAINS TARGET_UTILIZATION} {
  if {[info exists ::env($name)]} {
    dict set settings $name $::env($name)
  }
  if {![dict exists $settings $name]} {
    fail "flow setting $name is missing"
    dict set settings $name {}
  }
}
if {[dict get $settings MIN_ROUTING_LAYER] ni {Metal1 Metal2}} {
  fail "lowest routing layer [dict get $settings MIN_ROUTING_LAYER]"
}
if {[dict get $settings MAX_ROUTING_LAYER] ne "TopMetal1"} {
  fail "top routing layer [dict get $settings MAX_ROUTING_LAYER], not TopMetal1"
}
if {[dict get $settings MACRO_PLACE_HALO] ne "10 10"} {
  fail "macro keep-out [dict get $settings MACRO_PLACE_HALO], not 10 um"
}
set chain_count [dict get $settings SCAN_CHAINS]
if {$chain_count != 8} {
  fail "$chain_count scan chains, not 8"
}

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# outline
if {abs($die_width - 1838.4) > 0.01 || abs($die_height - 1225.6) > 0.01} {
  fail "outline $die_width x $die_height um, not 1838.4 x 1225.6 um"
}

# routing layers in the database
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set routing_level [$layer getRoutingLevel]
  if {[$layer getName] eq [dict get $settings MAX_ROUTING_LAYER]} {
    set top_level $routing_level
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
          fail "supply shape of [$net getName] on [[$box getTechLayer] getName]"
          break
        }
      }
    }
  }
}

# utilisation
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilisation [expr {100.0 * $cell_area / $core_area}]
set target [dict get $settings TARGET_UTILIZATION]
puts [format "utilisation %.1f%%, target %s%%" $utilisation $target]
if {abs($utilisation - $target) > 6.0} {
  fail [format "utilisation %.1f%%, not within 6 points of %s%%" $utilisation $target]
}

# memories: 2x2 block, parity by row, subframe by column
if {[llength $macros] != 4} {
  fail "[llength $macros] macros, not 4"
}
set west_edge $die_width
set east_edge 0.0
set lower_top 0.0
set upper_bottom $die_height
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  set west_edge [expr {min($west_edge, $x)}]
  set east_edge [expr {max($east_edge, [ord::dbu_to_microns [$box xMax]])}]
  if {![regexp {gen_parity\\?\[(\d)\\?\].*gen_subframe\\?\[(\d)\\?\]} $name -> parity subframe]} {
    fail "macro $name does not name its parity and subframe"
    continue
  }
  set expected [expr {$parity == 0 ? "MX" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    fail "macro $name is [$inst getOrient], not $expected"
  }
  if {$parity == 0 && ($y < 60.0 || $y > 80.0)} {
    fail "lower macro $name at y $y um, not about 70 um"
  }
  if {$parity == 0} {
    set lower_top [expr {max($lower_top, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set upper_bottom [expr {min($upper_bottom, $y)}]
  }
  if {($subframe == 0) != ($x < $die_width / 2.0)} {
    fail "macro $name of subframe $subframe is in the wrong column"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
}
if {abs($upper_bottom - $lower_top - 160.0) > 4.0} {
  fail [format "channel between the memory rows is %.1f um, not 160 um" [expr {$upper_bottom - $lower_top}]]
}
set centre_offset [expr {($west_edge + $east_edge) / 2.0 - $die_width / 2.0}]
if {abs($centre_offset) > 1.0} {
  fail [format "memory block %.1f um off the centre" $centre_offset]
}

# keep-outs
# each memory and its keep-out lie under a hard placement blockage; cells are held to it once legalised,
# since global placement still overlaps
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_origins {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set row_origins $row_y $row_x
}
set legal 1
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock]} {
    continue
  }
  lassign [$cell getLocation] x y
  if {![dict exists $row_origins $y] || ($x - [dict get $row_origins $y]) % $site_width != 0} {
    set legal 0
    break
  }
}
lassign [dict get $settings MACRO_PLACE_HALO] keepout
set keepout [ord::microns_to_dbu $keepout]
foreach inst $macros {
  set box [$inst getBBox]
  set xlo [expr {[$box xMin] - $keepout}]
  set ylo [expr {[$box yMin] - $keepout}]
  set xhi [expr {[$box xMax] + $keepout}]
  set yhi [expr {[$box yMax] + $keepout}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $xlo && [$area yMin] <= $ylo && [$area xMax] >= $xhi && [$area yMax] >= $yhi} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no placement blockage covers the keep-out of [$inst getName]"
  }
  set inside 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || [$cell getPlacementStatus] eq "NONE"} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $xlo && [$cell_box xMin] < $xhi && [$cell_box yMax] > $ylo && [$cell_box yMin] < $yhi} {
      incr inside
    }
  }
  if {$inside > 0 && $legal} {
    fail "$inside cells inside the keep-out of [$inst getName]"
  } elseif {$inside > 0} {
    puts "$inside cells not yet legalised overlap the keep-out of [$inst getName]"
  }
}

# pin sides and layers
proc pin_place {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [[$box getTechLayer] getName] \
        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  return {}
}
set sides {
  south {clk ring_clk rst_n ring_rst_n pixel_in_* scan_*}
  north {result_*}
  west {halo_west_* ring_in_*}
  east {halo_east_* ring_out_*}
}
set layers {south Metal2 north Metal2 west Metal3 east Metal3}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set place [pin_place $bterm]
  if {$place eq {}} {
    fail "port $name is not placed"
    continue
  }
  lassign $place layer x y
  dict set pin_x $name $x
  set side none
  if {$y < 1.0} { set side south }
  if {$y > $die_height - 1.0} { set side north }
  if {$x < 1.0} { set side west }
  if {$x > $die_width - 1.0} { set side east }
  set expected none
  foreach {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $expected eq "none"} {
        set expected $edge
      }
    }
  }
  if {$side ne $expected} {
    fail "port $name on the $side edge, not $expected"
  } elseif {$layer ne [dict get $layers $side]} {
    fail "port $name on $layer, not [dict get $layers $side]"
  }
}

# south order: scan inputs, test control and resets west of clk, scan outputs east of it
set order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend order "scan_in\[$chain\]"
}
lappend order scan_en scan_mode rst_n ring_rst_n ring_clk clk pixel_in_ready
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend order "scan_out\[$chain\]"
}
set previous -1.0
foreach name $order {
  if {![dict exists $pin_x $name]} {
    fail "port $name is missing"
    continue
  }
  if {[dict get $pin_x $name] <= $previous} {
    fail "port $name is out of the south order"
  }
  set previous [dict get $pin_x $name]
}
if {abs([dict get $pin_x clk] - $die_width / 2.0) > 10.0} {
  fail "clk is not in the middle of the south edge"
}

# west and east partners
set partners {halo_west_in_ halo_east_out_ halo_west_out_ halo_east_in_ ring_in_ ring_out_}
set pairs 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach {west east} $partners {
    if {[string first $west $name] == 0} {
      set partner [$block findBTerm [string map [list $west $east] $name]]
      if {$partner eq "NULL"} {
        fail "port $name has no east partner"
        continue
      }
      set west_place [pin_place $bterm]
      set east_place [pin_place $partner]
      if {[lindex $west_place 2] != [lindex $east_place 2] || [lindex $west_place 0] ne [lindex $east_place 0]} {
        fail "port $name at $west_place, its partner [$partner getName] at $east_place"
      }
      incr pairs
    }
  }
}
puts "west and east pairs: $pairs"

# scan flops
set flops 0
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {[$inst findITerm SCD] ne "NULL"} {
    incr flops
  } elseif {[$inst findITerm D] ne "NULL"} {
    incr plain
  }
}
puts "scan flops $flops, plain flops $plain"
if {$flops == 0 || $plain > 0} {
  fail "$plain flops are not scan flops"
}

# chains, traced from scan_in to scan_out
# repair buffers and hold delay cells on a chain are followed
proc net_sink {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_out_buffer_* [[$iterm getInst] getName]]} {
      return $iterm
    }
  }
  if {$depth < 20} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set sink [net_sink [[$inst findITerm X] getNet] [expr {$depth + 1}]]
        if {$sink ne "NULL"} {
          return $sink
        }
      }
    }
  }
  return NULL
}
set stitched 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set buffer [$block findInst scan_in_buffer_$chain]
  if {$start eq "NULL" || $buffer eq "NULL" || [[$buffer findITerm A] getNet] ne [$start getNet]} {
    fail "scan_in\[$chain\] does not reach its chain"
    continue
  }
  set net [[$buffer findITerm X] getNet]
  set length 0
  set wire 0.0
  set last NULL
  while {1} {
    set sink [net_sink $net]
    if {$sink eq "NULL"} {
      fail "chain $chain breaks after $length flops"
      break
    }
    set inst [$sink getInst]
    if {[[$sink getMTerm] getName] ne "SCD"} {
      set end [[$inst findITerm X] getNet]
      if {[lsearch -exact [lmap bterm [$end getBTerms] {$bterm getName}] "scan_out\[$chain\]"] < 0} {
        fail "chain $chain ends at [$inst getName], not at scan_out\[$chain\]"
      }
      break
    }
    if {$last ne "NULL"} {
      lassign [$last getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set wire [expr {$wire + [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
    }
    set last $inst
    incr length
    set net [[$inst findITerm Q] getNet]
    if {$length > $flops} {
      fail "chain $chain loops"
      break
    }
  }
  if {$last ne "NULL" && [regexp {[./]meta[$_]} [$last getName]]} {
    fail "chain $chain ends on the synchroniser stage [$last getName]"
  }
  incr stitched $length
  lappend lengths $length
  if {$length > 1} {
    puts [format "chain %d: %d flops, %.0f um, %.1f um per link" $chain $length $wire [expr {$wire / ($length - 1)}]]
    if {$wire / ($length - 1) > 60.0} {
      fail [format "chain %d is not ordered by location (%.1f um per link)" $chain [expr {$wire / ($length - 1)}]]
    }
  }
}
if {$stitched != $flops} {
  fail "$stitched of $flops scan flops are on a chain"
}
set longest [expr {($flops + $chain_count - 1) / $chain_count}]
if {$lengths ne {} && [tcl::mathfunc::max {*}$lengths] > $longest} {
  fail "chain lengths $lengths, longer than $longest"
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
