set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend memories [$inst getName]
  }
}
if {[llength $memories] != 4} {
  error "expected four $::env(SRAM_MASTER) macros, found [llength $memories]"
}

# 2x2 block centred east to west
set macro_width 596.48
set macro_height 118.78
set column_gap 70.0
set channel 160.0
set bottom 70.0
set die_width [expr {[ord::dbu_to_microns [[$block getDieArea] dx]]}]
set west_x [expr {($die_width - 2 * $macro_width - $column_gap) / 2.0}]
set east_x [expr {$west_x + $macro_width + $column_gap}]
set upper_y [expr {$bottom + $macro_height + $channel}]

# the wrapper names carry the parity and subframe indices, so sort them
# west column holds subframe 0, lower row parity 0
set memories [lsort -dictionary $memories]
set places [list \
  [list $west_x $bottom MX] \
  [list $west_x $upper_y R0] \
  [list $east_x $bottom MX] \
  [list $east_x $upper_y R0]]

foreach name $memories place $places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
