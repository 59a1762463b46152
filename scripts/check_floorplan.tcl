set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# flow settings
set settings [dict create]
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*[:?]?=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
if {[dict get $settings MIN_ROUTING_LAYER] ni {Metal1 Metal2}} {
  fail "lowest routing layer [dict get $settings MIN_ROUTING_LAYER]"
}
if {[dict get $settings MAX_ROUTING_LAYER] ne "TopMetal1"} {
  fail "top routing layer [dict get $settings MAX_ROUTING_LAYER], not TopMetal1"
}
if {[dict get $settings MACRO_PLACE_HALO] ne "10 10"} {
  fail "macro keep-out [dict get $settings MACRO_PLACE_HALO], not 10 um"
}
if {[dict get $settings SCAN_CHAINS] != 8} {
  fail "[dict get $settings SCAN_CHAINS] scan chains, not 8"
}

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# outline
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - 1.5) > 0.02} {
  fail "outline aspect [format %.3f $aspect], not 1.5"
}

# utilisation
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilisation [expr {100.0 * $cell_area / $core_area}]
puts [format "utilisation %.1f%%" $utilisation]
if {abs($utilisation - 54.0) > 6.0} {
  fail [format "utilisation %.1f%%, not about 54%%" $utilisation]
}

# macros
if {[llength $macros] != 4} {
  fail "[llength $macros] macros, not 4"
}
set middle [expr {$die_height / 2.0}]
foreach inst $macros {
  set box [$inst getBBox]
  set y [ord::dbu_to_microns [$box yMin]]
  set orientation [$inst getOrient]
  if {$y < $middle / 2.0 && $orientation ne "MX"} {
    fail "lower macro [$inst getName] is $orientation, not MX"
  }
  if {$y >= $middle / 2.0 && $orientation ne "R0"} {
    fail "upper macro [$inst getName] is $orientation, not R0"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "macro [$inst getName] is [$inst getPlacementStatus]"
  }
}

# keep-outs
# no standard cell may lie within 10 um of a macro
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [ord::microns_to_dbu 10.0]
  set xlo [expr {[$box xMin] - $keepout}]
  set ylo [expr {[$box yMin] - $keepout}]
  set xhi [expr {[$box xMax] + $keepout}]
  set yhi [expr {[$box yMax] + $keepout}]
  set inside 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $xlo && [$cell_box xMin] < $xhi && [$cell_box yMax] > $ylo && [$cell_box yMin] < $yhi} {
      incr inside
    }
  }
  if {$inside > 0} {
    fail "$inside cells inside the keep-out of [$inst getName]"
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
      set y [lindex [pin_place $bterm] 2]
      set partner_y [lindex [pin_place $partner] 2]
      if {$y ne $partner_y} {
        fail "port $name at $y um, its partner [$partner getName] at $partner_y um"
      }
      incr pairs
    }
  }
}
puts "west and east pairs: $pairs"

# scan chains
set flops 0
set plain 0
set unstitched 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL"} {
    if {[$inst findITerm D] ne "NULL" && [$inst findITerm CLK] ne "NULL" && [string match *df* [$master getName]]} {
      incr plain
    }
    continue
  }
  incr flops
  if {[$scan_input getNet] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL"} {
    incr unstitched
  }
}
puts "scan flops $flops, plain flops $plain, unstitched $unstitched"
if {$flops == 0 || $plain > 0 || $unstitched > 0} {
  fail "scan replacement or stitching incomplete"
}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver_found 0
  if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm SCD] ne "NULL"} {
        set driver_found 1
      }
    }
  }
  if {!$driver_found} {
    fail "scan_out\[$chain\] is not driven by a scan flop"
  }
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
