set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set row_height 3.78
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]

# memories by master, placed by the parity and subframe in their names
set memories [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set name [$inst getName]
  if {![regexp {gen_parity\\?\[(\d)\\?\].*gen_subframe\\?\[(\d)\\?\]} $name -> parity subframe]} {
    error "memory $name does not name its parity and subframe"
  }
  dict set memories $parity,$subframe $inst
  set macro_width [ord::dbu_to_microns [$master getWidth]]
  set macro_height [ord::dbu_to_microns [$master getHeight]]
}
if {[dict size $memories] != 4} {
  error "expected four $::env(SRAM_MASTER) macros, found [dict size $memories]"
}

# 2x2 block centred east to west
# the lower row sits on a row boundary about 70 um above the south edge
set column_gap 70.0
set channel 160.0
set lower_y [expr {$core_bottom + round((70.0 - $core_bottom) / $row_height) * $row_height}]
set upper_y [expr {$core_bottom + ceil(($lower_y + $macro_height + $channel - $core_bottom) / $row_height) * $row_height}]
set west_x [expr {round(($die_width - 2 * $macro_width - $column_gap) / 2.0 / 0.48) * 0.48}]
set east_x [expr {$west_x + $macro_width + $column_gap}]

# parity 0 below with its pins facing north, parity 1 above with its pins facing south
# subframe 0 in the west column, subframe 1 in the east column
set places [dict create \
  0,0 [list $west_x $lower_y MX] \
  0,1 [list $east_x $lower_y MX] \
  1,0 [list $west_x $upper_y R0] \
  1,1 [list $east_x $upper_y R0]]

dict for {key inst} $memories {
  lassign [dict get $places $key] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# placement keep-out around each memory
lassign $::env(MACRO_PLACE_HALO) keepout_x keepout_y
set keepout_x [ord::microns_to_dbu $keepout_x]
set keepout_y [ord::microns_to_dbu $keepout_y]
foreach inst [dict values $memories] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $keepout_x}] [expr {[$box yMin] - $keepout_y}] \
    [expr {[$box xMax] + $keepout_x}] [expr {[$box yMax] + $keepout_y}]
}

# legality of the macros alone
foreach inst [dict values $memories] {
  set box [$inst getBBox]
  puts [format "macro %s %s at %.2f %.2f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  foreach other [dict values $memories] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
        [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      error "macro [$inst getName] overlaps [$other getName]"
    }
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
}
